#!/usr/bin/env python3
"""A LEF with one pin's shapes moved along y, as a bad input for the slot check.

usage: slot_move_pin.py LEF PIN MICRONS > MOVED.lef
"""
import re
import sys

path, pin, step = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
block = re.search(rf"^(\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\s*$)", text, re.M | re.S)
if not block:
    sys.exit(f"slot_move_pin: no pin {pin} in {path}")


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    return f"{match.group(1)}{x1:g} {y1 + step:g} {x2:g} {y2 + step:g}"


body, count = re.subn(r"(RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", moved, block.group(1))
if count == 0:
    sys.exit(f"slot_move_pin: pin {pin} has no RECT")
sys.stdout.write(text[:block.start(1)] + body + text[block.end(1):])
