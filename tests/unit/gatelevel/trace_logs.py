#!/usr/bin/env python3
"""Writes small bench logs for the trace comparison's own test: reference.log and one log a case.

  trace_logs.py DIRECTORY

Case same must compare equal to the reference; differ, moved, short, no_trace, bench_fail and
no_verdict must not.
"""
import os
import sys

EVENTS = [
    "TRACE core 0 ready 0",
    "TRACE core 0 irq 0",
    "TRACE ring 0 byte 0 00",
    "TRACE core 40 ready 1",
    "TRACE core 52 beat 00000000c0ffee00 0a001 0",
    "TRACE core 53 beat 00000000c0ffee01 0a002 1",
    "TRACE ring 14 byte 1 00",
]


def log(path, events, tail):
    with open(path, "w") as output:
        output.write("[0.000 ns] case trial: 2 beats in, 2 out, 1 lines\n")
        output.write("".join(line + "\n" for line in events))
        output.write("".join(line + "\n" for line in tail))


def main(directory):
    os.makedirs(directory, exist_ok=True)
    passing = ["FIGURE cycles 60", "BENCH PASS"]
    log(os.path.join(directory, "reference.log"), EVENTS, passing)
    log(os.path.join(directory, "same.log"), EVENTS, passing)
    changed = list(EVENTS)
    changed[5] = changed[5].replace("c0ffee01", "c0ffee03")
    log(os.path.join(directory, "differ.log"), changed, passing)
    late = list(EVENTS)
    late[5] = late[5].replace("core 53 ", "core 54 ")
    log(os.path.join(directory, "moved.log"), late, passing)
    log(os.path.join(directory, "short.log"), EVENTS[:-1], passing)
    log(os.path.join(directory, "no_trace.log"), [], passing)
    log(os.path.join(directory, "bench_fail.log"), EVENTS, ["BENCH FAIL (1 mismatches)"])
    log(os.path.join(directory, "no_verdict.log"), EVENTS, [])


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__.strip())
        sys.exit(2)
    main(sys.argv[1])
