"""Bit-exact model of the reciprocal square root unit kse_rsqrt."""

from .rsqrt_table import C0, C1, C2


def rsqrt(d_bits: int) -> int:
    """FP32 bits of rsqrt(d) as the unit returns them.

    For a positive normal d the relative error is below 2^-22. The unit checks
    nothing: the sign bit is ignored, and an exponent field of 0 or 255 is read
    like any other, as the exponent field - 127 of 1.f x 2^e. Zero and
    subnormals therefore give rsqrt(1.f x 2^-127), infinity gives 2^-64 and a
    NaN gives rsqrt(1.f x 2^128), all positive normal numbers.
    """
    exponent = (d_bits >> 23) & 0xFF
    fraction = d_bits & 0x7FFFFF

    # segment from the parity of e = exponent - 127 and the top six bits of f
    odd = 1 - (exponent & 1)
    index = (odd << 6) | (fraction >> 17)
    t = fraction & 0x1FFFF

    # c0 - c1 t + c2 t^2 in Horner form, with t truncated to 12 bits inside
    slope = C1[index] - ((C2[index] * (t >> 5)) >> 11)
    value = C0[index] - ((slope * t) >> 17)

    # value lies in [0.5, 1), or is 1.0 exactly for x = 1
    result_exponent = 190 - ((exponent + 1) >> 1)
    if value >> 27:
        return (result_exponent + 1) << 23
    return (result_exponent << 23) | ((value >> 3) & 0x7FFFFF)


def _main():
    import argparse
    import struct

    parser = argparse.ArgumentParser(description="reciprocal square root of FP32 bit patterns")
    parser.add_argument("values", nargs="+", help="FP32 bit patterns in hex")
    for text in parser.parse_args().values:
        d = int(text, 16)
        r = rsqrt(d)
        value = struct.unpack("<f", struct.pack("<I", r))[0]
        print(f"{d:08x} {r:08x} {value!r}")


if __name__ == "__main__":
    _main()
