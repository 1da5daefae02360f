import subprocess
import sys
from pathlib import Path

from model import kse_model as km

ROOT = Path(__file__).resolve().parents[2]


def test_counts_at_twelve_lanes():
    counts = km.cycle_counts(12)
    assert counts["synthesis group"] == 384
    assert counts["missing line"] == 8448
    assert counts["calibration group"] == 1632
    assert counts["calibration updates"] == 1560
    assert counts["calibration triple"] == 35904


def test_counts_at_eight_lanes():
    counts = km.cycle_counts(8)
    assert counts["missing line"] == 12288
    assert counts["calibration triple"] == 32 * 1632


def test_solve_count_matches_the_rtl():
    # the solver unit test: start pulse to done, with the set free, and to the aborts at
    # columns 0 and 19 of its case
    assert km.solve_cycles() == 52282
    assert km.solve_cycles(0) == 326
    assert km.solve_cycles(19) == 9812
    assert all(km.cycle_counts(lanes)["solve"] == 52282 for lanes in (4, 8, 12, 14))


def test_solve_count_by_step():
    # the steps as the solver unit test counts them: Tikhonov term 300, Cholesky 28,540,
    # forward 11,075, back 11,471, weights 894
    revolutions = sum(km.column_groups(k) * (k + 2) for k in range(km.SOURCES))
    assert revolutions == 3164
    assert km.RING * (revolutions + 7) + 1 == 28540
    assert 1 + 300 + 28540 + 11075 + 11471 + 1 + 894 == km.solve_cycles()
    # aborts come in order, each before the full solve
    aborts = [km.solve_cycles(k) for k in range(km.SOURCES)]
    assert aborts == sorted(aborts) and aborts[-1] < km.solve_cycles()


def test_counts_follow_lanes():
    assert km.cycle_counts(14)["missing line"] == 8 * 19 * 48
    assert km.cycle_counts(4)["calibration triple"] == 64 * 1632


def test_counts_command():
    result = subprocess.run([sys.executable, "-m", "model.kse_model", "--counts", "--lanes", "12"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    assert "missing line" in result.stdout and "8448" in result.stdout
    result = subprocess.run([sys.executable, "-m", "model.kse_model", "--counts"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    assert "LANES 8" in result.stdout and "12288" in result.stdout and "52282" in result.stdout


def test_store_map_is_one_to_one():
    places = [km.store_place(word) for word in range(km.STORE_WORDS)]
    places += [(k % 4, 400 + (k >> 2)) for k in range(48)]
    assert len(set(places)) == len(places)
    assert all(row < 512 for _, row in places)
    fullest = max(sum(1 for bank, row in places if bank == b and row < 400) for b in range(4))
    assert fullest == 396


def test_calibration_alternates_bank_parity():
    # every update of a group goes to a bank whose low bit is the row parity,
    # which alternates every cycle
    for cycle, word in enumerate(km.calibration_group_schedule()):
        if word is not None:
            assert km.store_place(word)[0] & 1 == cycle & 1
