# ==============================================================================
# partition_utilization.py : utilization of the routed partition
# ==============================================================================

import argparse
import os
import sys

import design_reader

LIMIT = 52.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/dnm_bank/final.def")
parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_LEFS", "").split())
arguments = parser.parse_args()

name = "partition utilization"

try:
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
print(f"Rule        cells, taps and macros over the core at most {LIMIT:.0f}%")

sys.exit(design_reader.verdict(name, utilization <= LIMIT, f"{utilization:.2f}%, limit {LIMIT:.0f}%"))
