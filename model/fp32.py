"""FP32 arithmetic of the KSE on bit patterns, in exact integer arithmetic.

Inputs with a zero exponent field read as zero, results are rounded to 24 bits
with round to nearest even and an unbounded exponent, then flushed to zero
below 2^-126 or taken to infinity at 2^128 and above. Every NaN is 0x7FC00000.
"""

import argparse
import math
import random
import sys

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
MIN_NORMAL = 0x00800000


def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x007FFFFF) != 0


def is_inf(a):
    return (a & 0x7FFFFFFF) == 0x7F800000


def is_zero(a):
    # zero exponent field: zero or flushed subnormal
    return (a & 0x7F800000) == 0


def neg(a):
    return a ^ SIGN


def _unpack(a):
    # finite nonzero input: (sign, significand, exponent), value = m * 2^e
    exponent = (a >> 23) & 0xFF
    return a >> 31, (a & 0x7FFFFF) | 0x800000, exponent - 150


def round_pack(sign, mantissa, exponent):
    """Round sign * mantissa * 2^exponent (mantissa > 0) to FP32."""
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        mantissa = kept
        exponent += shift
    else:
        mantissa <<= 24 - length
        exponent -= 24 - length

    # value = mantissa * 2^exponent, mantissa in [2^23, 2^24)
    biased = exponent + 23 + 127
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def fadd(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a):
        if is_inf(b) and (a ^ b) & SIGN:
            return NAN
        return a
    if is_inf(b):
        return b

    if is_zero(a) and is_zero(b):
        return SIGN if (a & b) & SIGN else 0
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    sign_a, mant_a, exp_a = _unpack(a)
    sign_b, mant_b, exp_b = _unpack(b)
    low = min(exp_a, exp_b)
    value_a = mant_a << (exp_a - low)
    value_b = mant_b << (exp_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    if total < 0:
        return round_pack(1, -total, low)
    return round_pack(0, total, low)


def fsub(a, b):
    return fadd(a, b ^ SIGN)


def fmul(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    sign = (a ^ b) >> 31
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        return (sign << 31) | POS_INF
    if is_zero(a) or is_zero(b):
        return sign << 31

    _, mant_a, exp_a = _unpack(a)
    _, mant_b, exp_b = _unpack(b)
    return round_pack(sign, mant_a * mant_b, exp_a + exp_b)


def from_int(value):
    """Signed integer to FP32, round to nearest even."""
    if value == 0:
        return 0
    if value < 0:
        return round_pack(1, -value, 0)
    return round_pack(0, value, 0)


def to_float(a):
    """Value of a bit pattern as a Python float, after the input flush."""
    if is_nan(a):
        return float("nan")
    if is_inf(a):
        return float("-inf") if a & SIGN else float("inf")
    if is_zero(a):
        return -0.0 if a & SIGN else 0.0
    sign, mantissa, exponent = _unpack(a)
    value = mantissa * 2.0 ** exponent
    return -value if sign else value


def from_float(value):
    """Nearest FP32 of a Python float (exact for any float that is one)."""
    if value != value:
        return NAN
    if value in (float("inf"), float("-inf")):
        return NEG_INF if value < 0 else POS_INF
    if value == 0:
        return SIGN if math.copysign(1.0, value) < 0 else 0
    sign = 1 if value < 0 else 0
    numerator, denominator = abs(value).as_integer_ratio()
    # denominator is a power of two
    return round_pack(sign, numerator, -(denominator.bit_length() - 1))


def compare_ge(a, b):
    """a >= b as real values after the input flush; False if either is NaN."""
    if is_nan(a) or is_nan(b):
        return False
    return to_float(a) >= to_float(b)


# test vectors

CORNER_VALUES = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FFFFFFF,
    0x40000000, 0x4B000000, 0x4B800000, 0x33800000, 0x34000000,
    0x1F800000, 0x20000000, 0x5F800000, 0x60000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF,
]


def _random_operand(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.choice(CORNER_VALUES)
    if kind == 1:
        return rng.getrandbits(32)
    if kind == 2:
        # near the underflow boundary
        exponent = rng.randrange(0, 30)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if kind == 3:
        # near the overflow boundary
        exponent = rng.randrange(225, 256)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    exponent = rng.randrange(100, 155)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def _add_pair(rng):
    kind = rng.randrange(6)
    a = _random_operand(rng)
    if kind == 0:
        # cancellation: nearby magnitude, opposite sign
        delta = rng.randrange(-4, 5) << 23 if rng.getrandbits(1) else rng.randrange(-300, 300)
        b = (a ^ SIGN) + delta
        return a, b & 0xFFFFFFFF
    if kind == 1:
        # exponent distance around the guard bits, ties
        distance = rng.randrange(0, 30)
        exponent = (a >> 23) & 0xFF
        if exponent > distance:
            b = (rng.getrandbits(1) << 31) | ((exponent - distance) << 23) | rng.choice(
                [0, 1, 0x400000, 0x7FFFFF, rng.getrandbits(23)])
            return a, b
    return a, _random_operand(rng)


def _mul_pair(rng):
    kind = rng.randrange(5)
    a = _random_operand(rng)
    if kind == 0:
        # products around 2^-126 and 2^128
        exponent_a = (a >> 23) & 0xFF
        target = rng.choice([0, 1, 2, 254, 255, 256])
        exponent_b = target + 127 - exponent_a + rng.randrange(-1, 2)
        if 1 <= exponent_b <= 254:
            b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | rng.getrandbits(23)
            return a, b
    return a, _random_operand(rng)


def _int40(rng):
    kind = rng.randrange(6)
    if kind == 0:
        value = rng.choice([0, 1, -1, 2 ** 39 - 1, -2 ** 39, 2 ** 24, 2 ** 24 + 1,
                            2 ** 24 + 3, -(2 ** 24 + 1), 2 ** 25 + 2, 2 ** 25 + 6,
                            2 ** 34 - 1, -(2 ** 34)])
    elif kind == 1:
        # ties: 25 to 40 significant bits, half an ulp left over
        length = rng.randrange(25, 40)
        shift = length - 24
        value = (rng.getrandbits(24) | (1 << 23)) << shift | (1 << (shift - 1))
        if rng.getrandbits(1):
            value = -value
    else:
        length = rng.randrange(1, 41)
        value = rng.getrandbits(length) - (1 << (length - 1)) if length > 1 else rng.randrange(-1, 1)
    return max(-2 ** 39, min(2 ** 39 - 1, value))


def vectors(op, count, seed):
    rng = random.Random(seed)
    lines = []
    if op in ("add", "mul"):
        function = fadd if op == "add" else fmul
        for a in CORNER_VALUES:
            for b in CORNER_VALUES:
                lines.append((a, b, function(a, b)))
        while len(lines) < count:
            a, b = _add_pair(rng) if op == "add" else _mul_pair(rng)
            lines.append((a, b, function(a, b)))
        return ["%08x %08x %08x" % line for line in lines[:count]]

    while len(lines) < count:
        value = _int40(rng)
        lines.append((value & (2 ** 40 - 1), from_int(value)))
    return ["%010x %08x" % line for line in lines]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.fp32")
    commands = parser.add_subparsers(dest="command", required=True)
    vector_parser = commands.add_parser(
        "vectors",
        help="test vectors, one per line: 'a b result' for add and mul, "
             "'a result' for i2f with a as a 40-bit two's complement integer")
    vector_parser.add_argument("--op", choices=["add", "mul", "i2f"], required=True)
    vector_parser.add_argument("--n", type=int, default=100000)
    vector_parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    out = sys.stdout
    for line in vectors(arguments.op, arguments.n, arguments.seed):
        out.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
