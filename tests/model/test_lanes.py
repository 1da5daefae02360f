import numpy as np
import pytest

from model import kse_model as km
from model.gen_cases import kspace


@pytest.fixture(scope="module")
def triple():
    re, im = kspace(1, 18)
    return [(re[:, n, :], im[:, n, :]) for n in (10, 11, 12)]


def test_exact_normal_matrix_is_independent_of_lanes(triple):
    totals = []
    for lanes in (8, 12, 14):
        sums_re, sums_im = km.group_sums(*triple, lanes)
        assert sums_re.shape == (km.groups(lanes), km.STORE_WORDS)
        totals.append((sums_re.sum(axis=0), sums_im.sum(axis=0)))
    for re, im in totals[1:]:
        assert np.array_equal(re, totals[0][0])
        assert np.array_equal(im, totals[0][1])


def test_exact_sums_fit_forty_bits(triple):
    sums_re, sums_im = km.group_sums(*triple, 14)
    assert max(np.abs(sums_re).max(), np.abs(sums_im).max()) < 2 ** 39


def test_weights_agree_across_lanes(triple):
    weights = []
    for lanes in (8, 12, 14):
        store = ([0] * km.STORE_WORDS, [0] * km.STORE_WORDS)
        km.accumulate_triple(store, *triple, lanes, True)
        result = km.solve(store, km.TIKHONOV_RESET, km.PIVOT_FLOOR_RESET)
        parts = np.array([km.weight_parts(word) for word in result.weights], dtype=float)
        values = (parts[:, 0] + 1j * parts[:, 1]).reshape(8, 48)
        weights.append(values / 2.0 ** np.array(result.shifts)[:, None])
    for other in weights[1:]:
        assert np.linalg.norm(other - weights[0]) / np.linalg.norm(weights[0]) < 1e-3
