#!/usr/bin/env python3
"""Run the mutant proofs and their controls with SymbiYosys and print a verdict for each."""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import time

# sby file, task, what it shows. The longest job goes first.
JOBS = [
    ("out", "control", "control 29, bit 1 of pending_next set on every load, steady stream"),
    ("fp_add", "proof_3", "proof 9, kse_fp_add at 3 stages equals its mutant"),
    ("fp_add", "proof_4", "proof 9, kse_fp_add at 4 stages equals its mutant"),
    ("fp_add", "control_3", "control 9, smaller operand's significand changed, 3 stages"),
    ("fp_add", "control_4", "control 9, smaller operand's significand changed, 4 stages"),
    ("axis_in", "proof", "proof 13, kse_axis_in equals its mutant"),
    ("axis_in", "control", "control 13, line_end dropped from the same condition"),
    ("out", "proof", "proof 29, kse_sched with kse_out equals them with its mutant"),
    ("seq", "proof", "proof 104, kse_seq equals its mutant"),
    ("seq", "control", "control 104, loading without reset"),
    ("sched", "proof", "proof 111, kse_sched equals its mutant"),
    ("sched", "control", "control 111, stage_pair_check held through the reset"),
    ("lane_round", "proof", "proof 14, kse_lane_round equals its mutant within the bound"),
    ("lane_round", "control", "control 14, bit 36 stuck at 1 instead of bit 37"),
    ("line_rules", "proof", "proof of the line rules in the top"),
    ("line_rules", "control_grant", "control of the grant rule, line_req inverted"),
    ("line_rules", "control_end", "control of the line end rule, beat_final on every beat but 511"),
]

# Each sby job runs a base case and an induction solver, so two jobs fill four threads.
PARALLEL = 2
WALL_LIMIT = 600

# The .sby files name the mutants where the default build writes them. The runner
# gives sby a copy that names the mutants of its own build folder instead.
MUTANTS_IN_SBY = "build/formal/mutants/"


def copy_sby(script, build):
    text = pathlib.Path(f"tests/formal/{script}.sby").read_text()
    copy = build / f"{script}.sby"
    copy.write_text(text.replace(MUTANTS_IN_SBY, f"{(build / 'mutants').resolve()}/"))
    return copy


def run(job, build):
    script, task, title = job
    prefix = build / script
    workdir = pathlib.Path(f"{prefix}_{task}")
    start = time.monotonic()
    try:
        subprocess.run(["sby", "-f", "--prefix", str(prefix), str(build / f"{script}.sby"), task],
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=WALL_LIMIT)
    except subprocess.TimeoutExpired:
        return job, False, f"no answer after {WALL_LIMIT} s", time.monotonic() - start
    except OSError as error:
        return job, False, f"sby did not start: {error}", time.monotonic() - start
    seconds = time.monotonic() - start

    status_file = workdir / "status"
    log_file = workdir / "logfile.txt"
    if not status_file.exists() or not log_file.exists():
        return job, False, "no status from sby", seconds
    status = status_file.read_text().split()[0]
    log = log_file.read_text()

    if task.startswith("proof"):
        return job, status == "PASS", status, seconds

    # A control passes only on a trace from reset that breaks the goal, which sby reports as FAIL.
    found = status == "FAIL" and "failed assertion formal_check.goal" in log
    return job, found, f"{status}, goal broken" if found else status, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    for script in sorted({job[0] for job in JOBS}):
        copy_sby(script, args.build)

    start = time.monotonic()
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        for job, passed, detail, seconds in pool.map(lambda job: run(job, args.build), JOBS):
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {job[2]} ({job[0]}.sby {job[1]}: {detail}, {seconds:.1f} s)",
                  flush=True)

    print(f"{len(JOBS) - failed} passed, {failed} failed")
    print(f"mutant proofs took {time.monotonic() - start:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
