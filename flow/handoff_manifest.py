#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder: each file, what it is, its corner or mode, its sha256.

  handoff_manifest.py HANDOFF_DIR LAYOUT_DB RTL_INPUTS > MANIFEST.rst

RTL_INPUTS holds a line "path sha256" for each RTL file that synthesis read. Fails on a listed
file that is missing or empty, on a file in the folder that is not listed, and on an empty
RTL_INPUTS.
"""
import hashlib
import pathlib
import subprocess
import sys

TOP = "kse"

FILES = [
    (f"{TOP}.gds", "layout, the cells' and SRAMs' layouts merged in", "all"),
    (f"{TOP}.lef", "abstract: pins, Metal1 to TopMetal1 closed, keep-out open below TopMetal1", "all"),
    (f"{TOP}.v", "netlist without supply pins, fill cells and antenna diodes left out", "all"),
    (f"{TOP}_pg.v", "netlist with supply pins, antenna diodes kept, fill cells left out", "all"),
    (f"{TOP}_slow.lib", "timing view, functional mode", "slow: 1.08 V, 125 C, max RC"),
    (f"{TOP}_fast.lib", "timing view, functional mode", "fast: 1.32 V, -40 C, min RC"),
    (f"{TOP}_slow.spef", "parasitics, capacitance x 1.12 of the kit's nominal rules", "slow, max RC"),
    (f"{TOP}_fast.spef", "parasitics, capacitance x 0.88 of the kit's nominal rules", "fast, min RC"),
    (f"{TOP}_func_slow.sdc", "constraints, standalone: port delays resolved from this layout's clock arrival", "functional mode, slow"),
    (f"{TOP}_func_fast.sdc", "constraints, standalone: port delays resolved from this layout's clock arrival", "functional mode, fast"),
    (f"{TOP}_shift_slow.sdc", "constraints, standalone: port delays resolved from this layout's clock arrival", "scan shift mode, slow"),
    (f"{TOP}_shift_fast.sdc", "constraints, standalone: port delays resolved from this layout's clock arrival", "scan shift mode, fast"),
    (f"{TOP}_func_views_slow.sdc", "functional constraints without set_driving_cell, as the slow timing view was written", "functional mode, slow"),
    (f"{TOP}_func_views_fast.sdc", "functional constraints without set_driving_cell, as the fast timing view was written", "functional mode, fast"),
]
OWN = {"MANIFEST.rst", "MANIFEST.rst.part", "log"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def rtl_commit(inputs):
    """The newest commit whose RTL files all have the contents that synthesis read, or None."""
    for commit in git("log", "-100", "--format=%h", "--", "rtl").split():
        for path, digest in inputs:
            shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
            if shown.returncode or hashlib.sha256(shown.stdout).hexdigest() != digest:
                break
        else:
            return commit
    return None


def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        kind, name, value = line.split()
        found.setdefault(kind, {})[name] = float(value)
    return found


def main(folder, database, rtl_inputs):
    problems = []
    inputs = [line.split() for line in rtl_inputs.read_text().splitlines() if line.strip()]
    if not inputs or any(len(entry) != 2 for entry in inputs):
        problems.append(f"no RTL inputs of synthesis in {rtl_inputs}")
    rows = []
    for name, what, scope in FILES:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{name} is missing or empty")
            continue
        rows.append((name, what, scope, sha256(path)))
    for path in sorted(folder.iterdir()):
        if path.name not in OWN and path.name not in [name for name, _, _ in FILES]:
            problems.append(f"{path.name} is no file of the hand-off")
    views = {}
    for corner in ("slow", "fast"):
        path = folder / "log" / f"liberty_{corner}.txt"
        if not path.is_file():
            problems.append(f"no figures of the {corner} view's read-back ({path})")
            continue
        views[corner] = figures(path)
    if problems:
        for problem in problems:
            print(f"FAIL handoff manifest: {problem}", file=sys.stderr)
        return 1

    commit = rtl_commit(inputs)
    changed = [path for path, digest in inputs
               if not pathlib.Path(path).is_file() or sha256(path) != digest]
    if commit is None:
        rtl = "RTL found in no commit (synthesized from uncommitted changes)"
    else:
        rtl = f"RTL {commit}"
    if changed:
        rtl += f"; the checkout's RTL differs in {len(changed)} files"
    lines = [
        "KSE hand-off",
        "============",
        "",
        f"Written by flow/handoff_manifest.py from ``{database}`` (sha256 {sha256(database)[:16]}),"
        f" {rtl}, repository {git('rev-parse', '--short', 'HEAD')}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - contents",
        "     - corner or mode",
        "     - sha256",
    ]
    for name, what, scope, digest in rows:
        lines += [f"   * - ``{name}``", f"     - {what}", f"     - {scope}", f"     - ``{digest}``"]

    lines += ["", "Figures of the timing views, read back in the static timer (ns):", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - corner", "     - clk minimum period", "     - ring_clk minimum period",
              "     - clock to output", "     - input setup", "     - input hold"]
    for corner, found in views.items():
        outputs = found.get("output", {}).values()
        setups = found.get("setup", {}).values()
        holds = found.get("hold", {}).values()
        periods = found.get("period", {})
        lines += [f"   * - {corner}",
                  f"     - {periods.get('clk', float('nan')):.3f}",
                  f"     - {periods.get('ring_clk', float('nan')):.3f}",
                  f"     - {min(outputs):.3f} to {max(outputs):.3f}",
                  f"     - {min(setups):.3f} to {max(setups):.3f}",
                  f"     - {min(holds):.3f} to {max(holds):.3f}"]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*(pathlib.Path(argument) for argument in sys.argv[1:])))
