# ==============================================================================
# partition_utilization.py : utilization of the routed partition
# ==============================================================================

import argparse
import os
import re
import sys

import design_reader

# The target and band are read from the floorplan check, so that the placed
# and the routed partition are held to the same numbers.
FLOORPLAN_CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_check.tcl")


def utilization_target(path):
    values = {}
    try:
        with open(path) as script:
            for line in script:
                match = re.match(r"set\s+(target_utilization|utilization_band)\s+([0-9.]+)\s*$", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise design_reader.CheckError(f"{path}: {error.strerror}")
    if len(values) != 2:
        raise design_reader.CheckError(f"{path} sets no utilization target and band")
    return values["target_utilization"], values["utilization_band"]


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/dnm_bank/final.def")
parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_LEFS", "").split())
arguments = parser.parse_args()

name = "partition utilization"

try:
    target, band = utilization_target(FLOORPLAN_CHECK)
    masters, sites = design_reader.read_lef(arguments.lef)
    layout = design_reader.read_def(arguments.def_file, sections=("COMPONENTS",))
    core = design_reader.core_box(layout, sites)
except design_reader.CheckError as error:
    sys.exit(design_reader.cannot_run(name, error))

# Cells, taps and macros count, fill and decap do not
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
counts = dict.fromkeys(areas, 0)
unplaced = 0
for component in layout.components:
    master = masters.get(component.master)
    if master is None:
        sys.exit(design_reader.cannot_run(name, f"master {component.master} is in no LEF"))
    if component.status is None:
        unplaced += 1
    if master.is_fill():
        group = "fill"
    elif master.is_tap():
        group = "taps"
    elif master.is_block():
        group = "macros"
    else:
        group = "cells"
    areas[group] += master.width * master.height
    counts[group] += 1

if unplaced:
    sys.exit(design_reader.cannot_run(name, f"{unplaced} components are not placed"))
if counts["cells"] == 0:
    sys.exit(design_reader.cannot_run(name, "the DEF holds no cells"))

core_area = (core[2] - core[0]) * (core[3] - core[1])
used = areas["cells"] + areas["taps"] + areas["macros"]
utilization = 100.0 * used / core_area

print(f"Design      {layout.design} ({arguments.def_file})")
print(f"Core        {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:10.1f} um2")
for group in ("cells", "taps", "macros", "fill"):
    note = "  (not counted)" if group == "fill" else ""
    print(f"{group.capitalize():<11} {counts[group]:7d}      {areas[group]:10.1f} um2{note}")
print(f"Rule        cells, taps and macros over the core within {band:.1f} points of {target:.1f}%")

passed = abs(utilization - target) <= band
sys.exit(design_reader.verdict(name, passed, f"{utilization:.2f}%, target {target:.1f}% within {band:.1f} points"))
