#!/usr/bin/env python3
"""Times every standalone hand-off SDC in plain OpenSTA and compares its worst slacks with sign-off's.

  handoff_sdc_check.py REPORT DEF HANDOFF_DIR LOG_DIR [SDC_PREFIX]

REPORT is sign-off's report.json of the layout in DEF, signed off with SDC_PREFIX_func.sdc and
SDC_PREFIX_shift.sdc (constraints/kse by default). Each SDC is read with the hand-off netlist,
the corner's SPEF and the kit's Liberty in a session that has no path to sign-off's helper. Fails on
a file that refers to the helper, on a report of another layout or other constraints, on a figure
missing from the report, on a session that does not finish, and on a slack more than TOLERANCE_NS
away from sign-off's.
"""
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

TOP = "kse"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
TOLERANCE_NS = 0.001
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "-reference_pin")
TIME_OUT_S = 1800


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def helper_lines(path):
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"\s*source\s", line) or any(word in line for word in HELPER_WORDS):
            found.append(f"{path.name}:{number}: {line.strip()}")
    return found


def session(folder, log_dir, mode, corner):
    """Worst setup and hold slack of one mode at one corner, with the sign-off corner's name."""
    # Nothing of the session may lead to the helper: not the variables, not the search path.
    environment = {name: value for name, value in os.environ.items() if "/opt/signoff" not in value}
    environment.update(CORNER=corner, NETLIST=str(folder / f"{TOP}.v"), SPEF_FILE=str(folder / f"{TOP}_{corner}.spef"),
                       SDC_FILE=str(folder / f"{TOP}_{mode}_{corner}.sdc"), DESIGN_NAME=TOP)
    log = log_dir / f"sdc_check_{mode}_{corner}.log"
    with open(log, "w") as stream:
        try:
            done = subprocess.run(["sta", "-no_splash", "-exit", "flow/handoff_sdc_check.tcl"], env=environment,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_OUT_S)
        except subprocess.TimeoutExpired:
            return None, f"no answer after {TIME_OUT_S} s ({log})"
    text = log.read_text()
    named = re.search(r"^handoff: corner (\S+)$", text, re.M)
    figures = re.search(r"^handoff: setup (\S+) hold (\S+)$", text, re.M)
    if done.returncode or not named or not figures:
        return None, f"the session failed ({log}): " + " | ".join(text.strip().splitlines()[-3:])
    return (named.group(1), float(figures.group(1)), float(figures.group(2))), None


def main(report_path, def_path, folder, log_dir, sdc_prefix):
    if not report_path.is_file():
        print(f"FAIL handoff sdc: no sign-off report {report_path} (SIGNOFF_REPORT)")
        return 1
    problems = []
    report = json.loads(report_path.read_text())
    inputs = set(report.get("inputs", {}).values())
    if sha256(def_path) not in inputs:
        problems.append(f"{report_path} is sign-off of another layout than {def_path}")
    for mode in MODES:
        constraints = pathlib.Path(f"{sdc_prefix}_{mode}.sdc")
        if sha256(constraints) not in inputs:
            problems.append(f"{report_path} was signed off with other {constraints} than the checkout's")
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{TOP}_{mode}_{corner}.sdc"
            if not path.is_file():
                problems.append(f"no {path}")
                continue
            problems += [f"{line} leans on sign-off's helper" for line in helper_lines(path)]
    if problems:
        for problem in problems:
            print(f"FAIL handoff sdc: {problem}")
        return 1

    log_dir.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(4, int(os.environ.get("NUM_CORES", "4"))))
    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        answers = dict(zip(cases, pool.map(lambda case: session(folder, log_dir, *case), cases)))

    figures = report.get("figures", {})
    rows = []
    failed = 0
    for (mode, corner), (found, problem) in answers.items():
        if problem:
            print(f"FAIL handoff sdc: {mode} {corner}: {problem}")
            failed += 2
            continue
        name, setup, hold = found
        for check, slack in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{name}_ns"
            if key not in figures:
                print(f"FAIL handoff sdc: no {key} in {report_path}")
                failed += 1
                continue
            gap = slack - figures[key]
            verdict = "PASS" if abs(gap) <= TOLERANCE_NS else "FAIL"
            failed += verdict == "FAIL"
            rows.append(f"{verdict} {mode:5} {name:15} {check:5} sign-off {figures[key]:9.6f}  standalone {slack:9.6f}"
                        f"  gap {gap * 1000:+.3f} ps")
    print("\n".join(rows))
    print(f"handoff sdc: {len(rows) - sum(row.startswith('FAIL') for row in rows)} passed, {failed} failed"
          f" (tolerance {TOLERANCE_NS * 1000:.0f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    arguments = sys.argv[1:5]
    sys.exit(main(*(pathlib.Path(argument) for argument in arguments),
                  sys.argv[5] if len(sys.argv) == 6 else "constraints/kse"))
