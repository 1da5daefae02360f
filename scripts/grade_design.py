#!/usr/bin/env python3
"""Design description of a grade: the patched copy's, with the grade's core period and constraints.

usage: grade_design.py DESIGN.json PERIOD_NS SDC
"""
import json
import sys

design_path, period, sdc = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(design_path))
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    sys.exit("grade_design: no single clock on port clk")
core[0]["period_ns"] = period
core[0]["target_ns"] = period
design["flow"]["sdc"] = [sdc]
json.dump(design, sys.stdout, indent=2)
print()
