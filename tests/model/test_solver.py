import numpy as np
import pytest

from model import fp32
from model import kse_model as km


def random_line(rng, amplitude=3000):
    re = np.rint(rng.normal(0, amplitude, (8, 256))).astype(np.int64)
    im = np.rint(rng.normal(0, amplitude, (8, 256))).astype(np.int64)
    return re, im


def kernel_line(lower, upper, kernel):
    """Targets of a known complex kernel (48 sources x 8 targets), rounded."""
    x_re, x_im = km.sources(lower, upper)
    y = (x_re + 1j * x_im) @ kernel
    return np.rint(y.real.T).astype(np.int64), np.rint(y.imag.T).astype(np.int64)


def dequantized(result):
    parts = np.array([km.weight_parts(word) for word in result.weights], dtype=float)
    weights = (parts[:, 0] + 1j * parts[:, 1]).reshape(8, 48).T
    return weights / 2.0 ** np.array(result.shifts)


@pytest.fixture(scope="module")
def known_kernel():
    rng = np.random.default_rng(21)
    kernel = (rng.normal(0, 0.08, (48, 8)) + 1j * rng.normal(0, 0.08, (48, 8)))
    store = ([0] * km.STORE_WORDS, [0] * km.STORE_WORDS)
    for triple in range(2):
        lower, upper = random_line(rng), random_line(rng)
        middle = kernel_line(lower, upper, kernel)
        km.accumulate_triple(store, lower, middle, upper, 12, triple == 0)
    tikhonov = fp32.from_float(1e-7)
    return rng, kernel, km.solve(store, tikhonov, km.PIVOT_FLOOR_RESET)


def test_solver_recovers_a_known_kernel(known_kernel):
    _, kernel, result = known_kernel
    assert result.abort_column is None
    error = np.linalg.norm(dequantized(result) - kernel) / np.linalg.norm(kernel)
    assert error < 2e-3


def test_synthesis_with_solved_weights(known_kernel):
    rng, kernel, result = known_kernel
    lower, upper = random_line(rng), random_line(rng)
    truth = kernel_line(lower, upper, kernel)
    out_re, out_im = km.synthesize(lower, upper, result.weights, result.shifts)
    error = np.hypot(out_re - truth[0], out_im - truth[1])
    assert np.sqrt(np.mean(error ** 2)) / np.sqrt(np.mean(truth[0] ** 2 + truth[1] ** 2)) < 2e-3


def test_solver_matches_float_least_squares():
    rng = np.random.default_rng(5)
    lower, middle, upper = random_line(rng), random_line(rng), random_line(rng)
    store = ([0] * km.STORE_WORDS, [0] * km.STORE_WORDS)
    km.accumulate_triple(store, lower, middle, upper, 12, True)
    result = km.solve(store, km.TIKHONOV_RESET, km.PIVOT_FLOOR_RESET)

    x_re, x_im = km.sources(lower, upper)
    x = x_re + 1j * x_im
    y = (middle[0] + 1j * middle[1]).T
    normal = x.conj().T @ x
    normal += 0.001 * np.trace(normal).real / 48 * np.eye(48)
    expected = np.linalg.solve(normal, x.conj().T @ y)
    error = np.linalg.norm(dequantized(result) - expected) / np.linalg.norm(expected)
    assert error < 1e-3


def test_block_floating_point_uses_the_range():
    rng = np.random.default_rng(7)
    lower, middle, upper = random_line(rng), random_line(rng), random_line(rng)
    store = ([0] * km.STORE_WORDS, [0] * km.STORE_WORDS)
    km.accumulate_triple(store, lower, middle, upper, 12, True)
    result = km.solve(store, km.TIKHONOV_RESET, km.PIVOT_FLOOR_RESET)
    parts = np.array([km.weight_parts(word) for word in result.weights]).reshape(8, 96)
    largest = np.abs(parts).max(axis=1)
    assert np.all(largest >= 8192) and np.all(largest <= 32767)


def test_pivot_floor_aborts():
    rng = np.random.default_rng(9)
    lower, middle, upper = random_line(rng), random_line(rng), random_line(rng)
    store = ([0] * km.STORE_WORDS, [0] * km.STORE_WORDS)
    km.accumulate_triple(store, lower, middle, upper, 12, True)
    assert km.solve(store, km.TIKHONOV_RESET, 0x7F000000).abort_column == 0
    result = km.solve(store, km.TIKHONOV_RESET, km.PIVOT_FLOOR_RESET)
    pivots = result.pivots
    # a floor just above a pivot that is below all earlier ones stops there
    column = next(k for k in range(10, 48) if all(pivots[k] < p for p in pivots[:k]))
    assert km.solve(store, km.TIKHONOV_RESET, pivots[column] + 1).abort_column == column
    assert km.solve(store, km.TIKHONOV_RESET, pivots[column]).abort_column != column


def test_scaled_mantissa_rounding():
    # 1.5 x 2^0 at shift 0 ties to 2; 2.5 ties to 2; -2.5 to -2; 3.5 to 4
    assert km._scaled_mantissa(0x3FC00000, 0) == 2
    assert km._scaled_mantissa(0x40200000, 0) == 2
    assert km._scaled_mantissa(0xC0200000, 0) == -2
    assert km._scaled_mantissa(0x40600000, 0) == 4
    assert km._scaled_mantissa(0x3F800000, 15) == 32767
    assert km._scaled_mantissa(0xBF800000, 15) == -32768
    assert km._scaled_mantissa(0x00400000, 47) == 0
