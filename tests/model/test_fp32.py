import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from model import fp32

ROOT = Path(__file__).resolve().parents[2]

ONE = 0x3F800000
TWO_M24 = 0x33800000


# hand-worked cases: (a, b, expected)
ADD_CASES = [
    (ONE, TWO_M24, ONE),                      # 1 + 2^-24 ties to even 1.0
    (0x3F800001, TWO_M24, 0x3F800002),        # tie rounds up to the even neighbour
    (ONE, 0x33800001, 0x3F800001),            # just above the tie
    (0x00000000, 0x80000000, 0x00000000),     # +0 + -0
    (0x80000000, 0x80000000, 0x80000000),     # -0 + -0
    (0x40490FDB, 0xC0490FDB, 0x00000000),     # x - x is +0
    (0xC0490FDB, 0x40490FDB, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),     # negative subnormal reads as -0
    (0x00000001, 0x3F800000, 0x3F800000),
    (0x00FFFFFF, 0x80800000, 0x00000000),     # exact difference below 2^-126 flushes
    (0x80FFFFFF, 0x00800000, 0x80000000),     # of the result's sign
    (0x01000000, 0x80800001, 0x00000000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),     # tie at the top rounds to infinity
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
    (0x7F800000, 0xFF800000, fp32.NAN),       # inf - inf
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800001, 0x3F800000, fp32.NAN),       # NaN is canonical
    (0xFFFFFFFF, 0x7F800000, fp32.NAN),
    (0x4B800000, 0x3F800000, 0x4B800000),     # 2^24 + 1 ties to even
    (0x4B800001, 0x3F800000, 0x4B800002),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),     # 1 - 2^-24 is exact
    (0x3F800000, 0xB3000000, 0x3F800000),     # 1 - 2^-25 ties to 1.0
]

MUL_CASES = [
    (0x3F7FFFFE, 0x00800001, 0x00800000),     # just below 2^-126 rounds up to it
    (0xBF7FFFFE, 0x00800001, 0x80800000),
    (0x3F7FFFFF, 0x00800000, 0x00000000),     # exact 2^-126 (1 - 2^-24) flushes
    (0x20000000, 0x1F800000, 0x00000000),     # 2^-63 x 2^-64
    (0x20000000, 0x20000000, 0x00800000),     # 2^-63 x 2^-63
    (0x9F800000, 0x1F800000, 0x80000000),
    (0x7F7FFFFF, 0x3F800001, 0x7F800000),     # overflow after rounding
    (0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF),
    (0x5F800000, 0x5F800000, 0x7F800000),     # 2^64 x 2^64
    (0x5F800000, 0x5F7FFFFF, 0x7F7FFFFF),
    (0x00000000, 0x7F800000, fp32.NAN),       # zero times infinity
    (0x00400000, 0xFF800000, fp32.NAN),       # subnormal reads as zero
    (0x80000000, 0x40000000, 0x80000000),
    (0x80000000, 0x80000000, 0x00000000),
    (0x807FFFFF, 0x3F800000, 0x80000000),
    (0xFF800000, 0xBF800000, 0x7F800000),
    (0x7FC00001, 0x3F800000, fp32.NAN),
    (0x3FC00000, 0x3FC00000, 0x40100000),     # 1.5 x 1.5
    (0x3F800001, 0x3F800001, 0x3F800002),     # (1 + 2^-23)^2, 2^-46 dropped
    (0x3F800003, 0x3F800003, 0x3F800006),
]

I2F_CASES = [
    (0, 0x00000000),
    (1, 0x3F800000),
    (-1, 0xBF800000),
    (2 ** 24 + 1, 0x4B800000),                # tie to even
    (2 ** 24 + 3, 0x4B800002),
    (-(2 ** 24 + 3), 0xCB800002),
    (2 ** 25 + 6, 0x4C000002),                # tie, odd kept bit rounds up
    (2 ** 39 - 1, 0x53000000),
    (-2 ** 39, 0xD3000000),
    (12345, 0x4640E400),
]


@pytest.mark.parametrize("a, b, expected", ADD_CASES)
def test_add_corners(a, b, expected):
    assert fp32.fadd(a, b) == expected
    assert fp32.fadd(b, a) == expected


def test_sub_is_add_of_negation():
    assert fp32.fsub(0x3F800000, 0x3F800000) == 0
    assert fp32.fsub(0x80000000, 0x00000000) == 0x80000000
    assert fp32.fsub(0x7F800000, 0x7F800000) == fp32.NAN
    assert fp32.fsub(0x40000000, 0x3F800000) == 0x3F800000


@pytest.mark.parametrize("a, b, expected", MUL_CASES)
def test_mul_corners(a, b, expected):
    assert fp32.fmul(a, b) == expected
    assert fp32.fmul(b, a) == expected


@pytest.mark.parametrize("value, expected", I2F_CASES)
def test_i2f_corners(value, expected):
    assert fp32.from_int(value) == expected


def _as_float(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def _normal_operands(rng, count, low=1, high=254):
    sign = rng.integers(0, 2, count, dtype=np.uint32) << 31
    exponent = rng.integers(low, high + 1, count, dtype=np.uint32) << 23
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    return sign | exponent | fraction


def _agreeing(result_bits):
    # numpy agrees with the block where its result is normal, zero or infinite
    exponent = (result_bits >> 23) & 0xFF
    fraction = result_bits & 0x7FFFFF
    subnormal = (exponent == 0) & (fraction != 0)
    not_nan = ~((exponent == 0xFF) & (fraction != 0))
    tiny = (exponent == 1) & (fraction == 0)
    return ~subnormal & not_nan & ~tiny


@pytest.mark.parametrize("op", ["add", "mul"])
def test_against_numpy(op):
    rng = np.random.default_rng(11)
    count = 40000
    a = _normal_operands(rng, count, 60, 190)
    b = _normal_operands(rng, count, 60, 190)
    # half the pairs with close exponents, for cancellation and ties
    close = rng.integers(0, 2, count).astype(bool)
    b[close] = (b[close] & 0x807FFFFF) | (a[close] & 0x7F800000)
    with np.errstate(all="ignore"):
        if op == "add":
            expected = (_as_float(a) + _as_float(b)).view(np.uint32)
        else:
            expected = (_as_float(a) * _as_float(b)).view(np.uint32)
    function = fp32.fadd if op == "add" else fp32.fmul
    keep = _agreeing(expected)
    assert keep.sum() > count * 0.9
    for x, y, z in zip(a[keep].tolist(), b[keep].tolist(), expected[keep].tolist()):
        assert function(x, y) == z, (hex(x), hex(y), hex(z))


def test_extremes_against_numpy():
    rng = np.random.default_rng(12)
    count = 20000
    a = _normal_operands(rng, count, 1, 254)
    b = _normal_operands(rng, count, 1, 254)
    with np.errstate(all="ignore"):
        sums = (_as_float(a) + _as_float(b)).view(np.uint32)
        products = (_as_float(a) * _as_float(b)).view(np.uint32)
    for x, y, s, p in zip(a.tolist(), b.tolist(), sums.tolist(), products.tolist()):
        s_keep = _agreeing(np.uint32(s))
        p_keep = _agreeing(np.uint32(p))
        if s_keep:
            assert fp32.fadd(x, y) == s
        if p_keep:
            assert fp32.fmul(x, y) == p
        # where numpy gives a subnormal the block gives a signed zero
        if (p >> 23) & 0xFF == 0:
            assert fp32.fmul(x, y) in (0, fp32.SIGN, 0x00800000, 0x80800000)


def test_i2f_against_numpy():
    rng = np.random.default_rng(13)
    values = rng.integers(-2 ** 39, 2 ** 39, 50000, dtype=np.int64)
    lengths = rng.integers(1, 40, 50000)
    values = values >> (39 - lengths)
    expected = values.astype(np.float64).astype(np.float32).view(np.uint32)
    for value, bits in zip(values.tolist(), expected.tolist()):
        assert fp32.from_int(value) == bits


@pytest.mark.parametrize("op", ["add", "mul", "i2f"])
def test_vector_command(op):
    result = subprocess.run(
        [sys.executable, "-m", "model.fp32", "vectors", "--op", op, "--n", "3000", "--seed", "5"],
        cwd=ROOT, capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    assert len(lines) == 3000
    for line in lines:
        fields = [int(field, 16) for field in line.split()]
        if op == "i2f":
            value, bits = fields
            if value >= 2 ** 39:
                value -= 2 ** 40
            assert fp32.from_int(value) == bits
        else:
            a, b, bits = fields
            function = fp32.fadd if op == "add" else fp32.fmul
            assert function(a, b) == bits


def test_vectors_reach_the_corners():
    lines = fp32.vectors("mul", 20000, 7)
    results = {int(line.split()[2], 16) for line in lines}
    assert fp32.NAN in results
    assert 0x7F800000 in results and 0xFF800000 in results
    assert 0x00800000 in results or 0x80800000 in results
    assert 0x80000000 in results
