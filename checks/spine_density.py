# ==============================================================================
# spine_density.py : placed density of the lower and upper spine
# ==============================================================================

import argparse
import os
import sys

import design_reader

# Both regions are floorplanned near 45%. Above 70% a region keeps too little
# room for the clock tree, the hold buffers of its SRAMs and the repair after
# routing (an upper region estimated at 75% once grown had to be relieved).
LIMIT = 70.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/millau_dnm/final.def")
parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_LEFS", "").split())

# Spine regions below and above the PLL keep-out. By default they follow the
# layout: the spine's x span, the notch floor at a quarter of the die height,
# the PLL's box widened by its keep-out, and the die's north edge.
parser.add_argument("--lower", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--upper", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--spine", nargs=2, type=float, default=[230.0, 322.0], metavar=("X0", "X1"))
parser.add_argument("--pll", default="u_pll")
parser.add_argument("--keepout", type=float, default=10.0)
arguments = parser.parse_args()

name = "spine density"

try:
    masters, sites = design_reader.read_lef(arguments.lef)
    layout = design_reader.read_def(arguments.def_file, sections=("COMPONENTS", "BLOCKAGES"))
    cells = []
    macros = []
    unplaced = 0
    for component in layout.components:
        master = masters.get(component.master)
        if master is None:
            raise design_reader.CheckError(f"master {component.master} is in no LEF")
        if component.status is None:
            unplaced += 1
            continue
        box = design_reader.component_box(component, masters)
        if master.is_block():
            macros.append(box)
        elif not master.is_fill():
            cells.append(box)
except design_reader.CheckError as error:
    sys.exit(design_reader.cannot_run(name, error))

if unplaced:
    sys.exit(design_reader.cannot_run(name, f"{unplaced} components are not placed"))
if arguments.lower is None or arguments.upper is None:
    plls = [component for component in layout.components if component.name == arguments.pll]
    if len(plls) != 1 or layout.die is None:
        sys.exit(design_reader.cannot_run(name, f"no die area or no placed {arguments.pll} to set the regions"))
    pll_box = design_reader.component_box(plls[0], masters)
    die_top = layout.die[3]
    spine_x0, spine_x1 = arguments.spine
    if arguments.lower is None:
        arguments.lower = [spine_x0, die_top / 4.0, spine_x1, pll_box[1] - arguments.keepout]
    if arguments.upper is None:
        arguments.upper = [spine_x0, pll_box[3] + arguments.keepout, spine_x1, die_top]
if not cells:
    sys.exit(design_reader.cannot_run(name, "the DEF holds no placed cells"))

print(f"{'Region':<8} {'Box (um)':<30} {'Free (um2)':>11} {'Cells (um2)':>12} {'Cells':>7} {'Density':>8}")
worst = 0.0
measured = 0
for label, region in (("lower", tuple(arguments.lower)), ("upper", tuple(arguments.upper))):
    if region[3] <= region[1]:
        print(f"{label:<8} none: the PLL keep-out reaches y {region[3]:g}, below the notch floor at y {region[1]:g}")
        continue
    measured += 1
    taken = [piece for piece in (design_reader.overlap(region, box) for box in macros + layout.placement_blockages)
             if piece is not None]
    region_area = (region[2] - region[0]) * (region[3] - region[1])
    free = region_area - design_reader.union_area(taken)
    used = 0.0
    count = 0
    for box in cells:
        piece = design_reader.overlap(region, box)
        if piece is not None:
            used += (piece[2] - piece[0]) * (piece[3] - piece[1])
            count += 1
    if free <= 0.0:
        sys.exit(design_reader.cannot_run(name, f"the {label} region has no free area"))
    density = 100.0 * used / free
    worst = max(worst, density)
    box_text = f"x {region[0]:g}-{region[2]:g}, y {region[1]:g}-{region[3]:g}"
    print(f"{label:<8} {box_text:<30} {free:11.1f} {used:12.1f} {count:7d} {density:7.1f}%")

print(f"Rule: cell area (taps included, fill and decap not) over the region less its macros and "
      f"blockages, at most {LIMIT:.0f}% in each region. The regions are floorplanned near 45%, and above "
      f"{LIMIT:.0f}% too little room is left for the clock tree, hold buffers and repair.")

if measured == 0:
    sys.exit(design_reader.cannot_run(name, "neither region lies in the spine"))
sys.exit(design_reader.verdict(name, worst <= LIMIT, f"worst {worst:.1f}%, limit {LIMIT:.0f}%"))
