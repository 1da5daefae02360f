#!/usr/bin/env python3
"""Drop-in check of a grade's hand-off LEF against the LEF of the release whose slot it fills:
the outline, every pin (name, direction, use, layer and shapes), the supply pins and the
obstructions around the keep-out must be equal.

usage: slot_check.py RELEASED.lef GRADE.lef [KEEPOUT_X1 Y1 X2 Y2 in um, default 0 0 280 280]
Prints one line per rule and exits 1 when any differs or a LEF lacks a section.
"""
import re
import sys


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL  lef            no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin_body),
        }
    obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "name": macro.group(1),
        "size": tuple(float(value) for value in size.groups()) if size else None,
        "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": shapes(obstructions.group(1)) if obstructions else None,
    }


def shapes(text):
    """Sorted (layer, x1, y1, x2, y2) of every RECT, in nanometres."""
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [w for w in words[1:] if w != "MASK"]
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in numbers[-4:])
            found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return sorted(found)


def near(rect, box, distance):
    """Whether a shape touches the box grown by distance on every side."""
    _, x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    return not (x2 < bx1 - distance or x1 > bx2 + distance or y2 < by1 - distance or y1 > by2 + distance)


failures = 0


def verdict(rule, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':5} {rule:14} {detail}")
    if not ok:
        failures += 1


released_path, grade_path = sys.argv[1], sys.argv[2]
keepout = [round(float(value) * 1000) for value in (sys.argv[3:7] or ["0", "0", "280", "280"])]
released = read_lef(released_path)
grade = read_lef(grade_path)

verdict("macro", released["name"] == grade["name"], f"{grade['name']} for {released['name']}")
verdict("outline", released["size"] is not None and released["size"] == grade["size"]
        and released["origin"] == grade["origin"],
        f"{grade['size']} at {grade['origin']} for {released['size']} at {released['origin']}")

missing = sorted(set(released["pins"]) - set(grade["pins"]))
extra = sorted(set(grade["pins"]) - set(released["pins"]))
verdict("pin_names", not missing and not extra,
        f"{len(grade['pins'])} pins; missing {missing[:5]}, extra {extra[:5]}")

signal_moved = []
supply_moved = []
for name in sorted(set(released["pins"]) & set(grade["pins"])):
    old, new = released["pins"][name], grade["pins"][name]
    if old != new:
        (supply_moved if old["use"] in ("POWER", "GROUND") else signal_moved).append(name)
signals = [name for name, pin in released["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
supplies = [name for name, pin in released["pins"].items() if pin["use"] in ("POWER", "GROUND")]
verdict("signal_pins", len(signals) > 0 and not signal_moved,
        f"{len(signals) - len(signal_moved)} of {len(signals)} equal in direction, layer and shapes; differ: {signal_moved[:5]}")
layers = {shape[0] for name in supplies for shape in released["pins"][name]["shapes"]}
verdict("supply_pins", len(supplies) > 0 and not supply_moved and layers == {"TopMetal1"},
        f"{len(supplies) - len(supply_moved)} of {len(supplies)} equal, on {sorted(layers)}; differ: {supply_moved}")

if released["obstructions"] is None or grade["obstructions"] is None:
    verdict("keepout", False, "no OBS section")
else:
    # Shapes within 1 um of the keep-out, which the abstract cuts around it
    old = [shape for shape in released["obstructions"] if near(shape, keepout, 1000)]
    new = [shape for shape in grade["obstructions"] if near(shape, keepout, 1000)]
    inside = [shape for shape in new if shape[0] != "TopMetal1" and shape[1] < keepout[2] and shape[2] < keepout[3]
              and shape[3] > keepout[0] and shape[4] > keepout[1]]
    verdict("keepout", len(old) > 0 and old == new and not inside,
            f"{len(new)} obstruction shapes at the keep-out, {len(old)} in the released LEF, {len(inside)} inside it below TopMetal1")

if failures:
    print(f"SLOT CHECK FAIL ({failures} rules)")
    sys.exit(1)
print("SLOT CHECK PASS")
