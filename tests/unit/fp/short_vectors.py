"""FP32 vectors whose significands end in long runs of zeros.

The multiplier finds its sticky bit from the trailing zeros of its operands
and the adder aligns over up to 27 places, so these vectors put the total of
trailing zeros and the exponent distance around those limits, where random
significands almost never fall.

    python3 tests/unit/fp/short_vectors.py add|mul COUNT SEED
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.fp32 import fadd, fmul  # noqa: E402


def short_operand(rng, exponent):
    zeros = rng.randrange(0, 24)
    fraction = (rng.getrandbits(23) >> zeros << zeros) | (1 << zeros if zeros < 23 else 0)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def main():
    op, count, seed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    rng = random.Random(seed)
    for _ in range(count):
        exponent_a = rng.randrange(60, 190)
        a = short_operand(rng, exponent_a)
        if op == "mul":
            b = short_operand(rng, rng.randrange(60, 190))
            print("%08x %08x %08x" % (a, b, fmul(a, b)))
        else:
            distance = rng.randrange(0, 32)
            b = short_operand(rng, max(1, exponent_a - distance))
            if rng.getrandbits(1):
                a, b = b, a
            print("%08x %08x %08x" % (a, b, fadd(a, b)))


if __name__ == "__main__":
    main()
