#!/usr/bin/env python3
"""Writes the design description of the 1,125 MHz grade from design.json: clk_core at that
grade's period, so that every bench run of the grade's sign-off is clocked at it, and the
grade's functional constraints as the flow's.

usage: scripts/grade_design.py design.json OUTPUT
"""
import json
import sys

PERIOD_NS = 0.888889
CONSTRAINTS = "constraints/func_1125mhz.sdc"

if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[-1])
design = json.load(open(sys.argv[1]))
core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1:
    sys.exit(f"grade_design: {sys.argv[1]} has {len(core)} entries for clk_core, not one")
core[0]["period_ns"] = PERIOD_NS
core[0]["target_ns"] = PERIOD_NS
design["flow"]["sdc"] = [CONSTRAINTS]
with open(sys.argv[2], "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
