#!/usr/bin/env python3
"""Inputs and the model's results for the comparison with kse_rsqrt, one "d r" hex pair a line."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.kse_rsqrt import rsqrt  # noqa: E402


def inputs(count, seed):
    generator = random.Random(seed)
    values = []

    # every segment at both ends, at every parity
    for odd in (0, 1):
        field = 126 + odd
        for segment in range(64):
            for t in (0, 1, 0x1FFFE, 0x1FFFF):
                values.append((field << 23) | (segment << 17) | t)

    # powers of two over the whole exponent range, x = 1 among them
    values += [field << 23 for field in range(256)]
    values += [(field << 23) | 0x7FFFFF for field in range(256)]

    # any bit pattern, including zero, subnormals, infinity, NaN and negative numbers
    while len(values) < count // 4:
        values.append(generator.getrandbits(32))

    # positive normal numbers, the inputs that the solver gives
    while len(values) < count:
        values.append((generator.randrange(1, 255) << 23) | generator.getrandbits(23))
    return values[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=1 << 18)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    lines = [f"{d:08x} {rsqrt(d):08x}" for d in inputs(args.count, args.seed)]
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
