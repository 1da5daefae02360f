#!/usr/bin/env python3
"""Manifest of the hand-off folder of an ECO release, whose RTL is a commit's with the ECO's patches.

  handoff_eco_manifest.py --release NAME --run-record RUN_JSON --source PATCHED_COPY HANDOFF_DIR LAYOUT_DB PATCH... > MANIFEST.rst

The file table and the figures of the timing views are written by flow/handoff_manifest.py. Fails
as that script does, and also when a patch does not apply to the commit, or when an RTL input of
the synthesis run differs from the patched copy or from the commit with the patches applied.
"""
import argparse
import contextlib
import importlib.util
import io
import json
import os
import pathlib
import subprocess
import sys
import tempfile

FROZEN = pathlib.Path(__file__).resolve().parent.parent / "flow" / "handoff_manifest.py"
NETLIST_CONTENTS = "netlist without supply pins, fill cells left out, antenna diodes kept"


def load_frozen():
    spec = importlib.util.spec_from_file_location("handoff_manifest", FROZEN)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def shown(path):
    """The path as the manifest names it, relative to the checkout when it lies inside."""
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def rtl_inputs(run_record, source):
    """Path inside the patched copy and sha256 of each RTL file that synthesis read."""
    inputs = []
    for entry in json.loads(run_record.read_text()).get("inputs", []):
        if entry.get("role") != "rtl":
            continue
        path = pathlib.Path(entry["path"])
        if path.is_absolute():
            path = path.resolve().relative_to(source.resolve())
        inputs.append((path, entry["sha256"]))
    return inputs


def apply_patches(commit, patches, folder):
    """The commit's tree with the patches applied, in folder; a problem or None."""
    archive = subprocess.run(["git", "archive", commit], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
    for patch in patches:
        with open(patch, "rb") as stream:
            done = subprocess.run(["patch", "-d", str(folder), "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-"],
                                  stdin=stream, capture_output=True, text=True)
        if done.returncode:
            return f"{patch} does not apply to {commit}: " + " | ".join(done.stdout.strip().splitlines()[-3:])
    return None


def differing(frozen, inputs, folder):
    return [str(path) for path, digest in inputs
            if not (folder / path).is_file() or frozen.sha256(folder / path) != digest]


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[1].strip())
    parser.add_argument("--release", required=True)
    parser.add_argument("--run-record", required=True, type=pathlib.Path)
    parser.add_argument("--source", required=True, type=pathlib.Path)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("patches", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    frozen = load_frozen()
    commit = git("rev-parse", "--short", "HEAD")

    # Synthesis inputs against the patched copy and against the commit with the patches
    problems = []
    try:
        inputs = rtl_inputs(arguments.run_record, arguments.source)
    except ValueError as error:
        inputs = []
        problems.append(f"an RTL input of {arguments.run_record} lies outside {arguments.source}: {error}")
    if not inputs and not problems:
        problems.append(f"no RTL inputs in {arguments.run_record}")
    problems += [f"{path} of {arguments.run_record} differs from {arguments.source / path}"
                 for path in differing(frozen, inputs, arguments.source)]
    with tempfile.TemporaryDirectory() as scratch:
        tree = pathlib.Path(scratch) / "tree"
        tree.mkdir()
        problem = apply_patches(commit, arguments.patches, tree)
        if problem:
            problems.append(problem)
        else:
            problems += [f"{path} of {arguments.run_record} differs from {commit}:{path} with the patches applied"
                         for path in differing(frozen, inputs, tree)]

        # File table and view figures as the frozen script writes them
        listing = pathlib.Path(scratch) / "rtl_inputs.txt"
        listing.write_text("".join(f"{path} {digest}\n" for path, digest in inputs))
        frozen.FILES = [(name, NETLIST_CONTENTS if name == f"{frozen.TOP}.v" else what, scope)
                        for name, what, scope in frozen.FILES]
        # Its search of the log for the RTL commit cannot find patched RTL; its line is replaced below.
        frozen.rtl_commit = lambda inputs: None
        written = io.StringIO()
        with contextlib.redirect_stdout(written):
            status = frozen.main(arguments.folder, arguments.database, listing)

    for problem in problems:
        print(f"FAIL handoff manifest: {problem}", file=sys.stderr)
    if status or problems:
        return 1

    lines = written.getvalue().splitlines()
    origin = [index for index, line in enumerate(lines) if line.startswith("Written by flow/handoff_manifest.py")]
    if len(origin) != 1:
        print("FAIL handoff manifest: no line of origin in flow/handoff_manifest.py's output", file=sys.stderr)
        return 1

    # Origin, commit and patches
    header = [
        f"Release {arguments.release}, written by scripts/handoff_eco_manifest.py from ``{shown(arguments.database)}``"
        f" (sha256 {frozen.sha256(arguments.database)[:16]}), repository {commit}.",
        "",
        f"The RTL is ``rtl/`` of commit {commit} with the patches below applied in this order, as in the patched"
        f" copy ``{shown(arguments.source)}``. Synthesis (``{shown(arguments.run_record)}``) read {len(inputs)} RTL"
        f" files, and each has the sha256 of the same file in that copy and in the commit with the patches applied.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - patch",
        "     - sha256",
    ]
    for patch in arguments.patches:
        header += [f"   * - ``{shown(patch)}``", f"     - ``{frozen.sha256(patch)}``"]
    uncommitted = [str(patch) for patch in arguments.patches if git("status", "--porcelain", "--", str(patch))]
    if uncommitted:
        header += ["", f"Not committed as listed: {', '.join(uncommitted)}."]
    lines[origin[0]:origin[0] + 1] = header
    print("\n".join(lines))
    print(f"handoff: RTL of {commit} with {' '.join(map(str, arguments.patches))}; {len(inputs)} RTL inputs of synthesis"
          f" equal to {shown(arguments.source)} and to the patched commit", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
