#!/usr/bin/env python3
"""Compares the output traces of one testbench run on several builds of kse.

  trace_compare.py RUN NAME=LOG [NAME=LOG ...]

The first log is the reference. Each must hold the trace monitor's TRACE lines and end its bench
run with BENCH PASS; every trace must equal the reference line for line.
"""
import sys


def read(path):
    events = []
    verdicts = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("TRACE "):
                events.append(line[6:])
            elif line.startswith("BENCH "):
                verdicts.append(line)
    return events, verdicts


def summary(events):
    beats = sum(1 for event in events if " beat " in event)
    ring = sum(1 for event in events if event.startswith("ring "))
    return f"{len(events)} events, {beats} output beats, {ring} ring byte changes"


def main(run, builds):
    problems = []
    traces = {}
    for name, path in builds:
        try:
            events, verdicts = read(path)
        except OSError as error:
            problems.append(f"{name}: {error}")
            continue
        if not events:
            problems.append(f"{name}: no trace in {path}")
        if verdicts[-1:] != ["BENCH PASS"]:
            problems.append(f"{name}: the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'})")
        traces[name] = events

    reference_name = builds[0][0]
    reference = traces.get(reference_name)
    if reference is not None:
        for name, _ in builds[1:]:
            events = traces.get(name)
            if events is None or events == reference:
                continue
            index = next((i for i, (a, b) in enumerate(zip(reference, events)) if a != b),
                         min(len(reference), len(events)))
            seen = events[index] if index < len(events) else "end of trace"
            expected = reference[index] if index < len(reference) else "end of trace"
            problems.append(f"{name}: event {index + 1} is '{seen}', {reference_name} has '{expected}'")

    names = ", ".join(name for name, _ in builds)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL trace-compare {run}: {names}")
        return 1
    print(f"PASS trace-compare {run}: {summary(reference)}, identical in {names}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4 or not all("=" in arg for arg in sys.argv[2:]):
        print(__doc__.strip())
        sys.exit(2)
    sys.exit(main(sys.argv[1], [tuple(arg.split("=", 1)) for arg in sys.argv[2:]]))
