#!/usr/bin/env python3
"""Takes the rerouted nets' wiring from the routing session's DEF into the placed DEF.

usage: eco_splice.py PLACED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF
"""
import re
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match and start is None:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = name = None
    return entries


def main():
    placed_path, routed_path, list_path, output_path = sys.argv[1:5]
    names = [line.strip() for line in open(list_path) if line.strip()]
    placed = open(placed_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    placed_entries = net_entries(placed)
    routed_entries = net_entries(routed)

    # DEF escapes some characters of a name; both files come from the same writer.
    def def_name(name):
        return re.sub(r"([\[\]/])", r"\\\1", name) if name not in placed_entries else name

    replacements = {}
    unrouted = []
    for name in names:
        key = name if name in placed_entries else def_name(name)
        if key not in placed_entries or key not in routed_entries:
            raise SystemExit(f"FAIL: net {name} is missing from {'the placed' if key not in placed_entries else 'the routed'} DEF")
        start, end = routed_entries[key]
        entry = routed[start:end + 1]
        if not any("ROUTED" in line for line in entry):
            unrouted.append(name)
        replacements[placed_entries[key][0]] = (placed_entries[key][1], entry)
    if unrouted:
        raise SystemExit(f"FAIL: {len(unrouted)} nets have no wiring in the routed DEF: {unrouted[:10]}")

    output = []
    number = 0
    while number < len(placed):
        if number in replacements:
            end, entry = replacements[number]
            output.extend(entry)
            number = end + 1
        else:
            output.append(placed[number])
            number += 1
    open(output_path, "w").write("\n".join(output))
    print(f"eco1: wiring of {len(replacements)} nets spliced into {output_path}")


if __name__ == "__main__":
    main()
