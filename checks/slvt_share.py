# ==============================================================================
# slvt_share.py : share of SLVT cells at each level
# ==============================================================================

import argparse
import re
import sys

import design_reader

LIMIT = 25.0

parser = argparse.ArgumentParser()
parser.add_argument("designs", nargs="*", default=["build/dnm_bank/final.v", "build/millau_dnm/final.v"],
                    help="final netlist (.v) or DEF of each level")
arguments = parser.parse_args()

name = "SLVT share"

# Kit cells end in _ASAP7_75t_ and their flavour: R (RVT), L (LVT), SL (SLVT).
# Macros and partitions carry no such suffix and are left out, as are fill,
# decap and taps, which serve no logic.
kit_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def masters_of(path):
    if path.endswith(".def"):
        layout = design_reader.read_def(path, sections=("COMPONENTS",))
        return layout.design, [component.master for component in layout.components]
    netlist = design_reader.read_netlist(path)
    return netlist.module, [instance.cell for instance in netlist.instances]


print(f"{'Level':<12} {'Cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}")
worst = 0.0
failed = []
for path in arguments.designs:
    try:
        level, cells = masters_of(path)
    except design_reader.CheckError as error:
        print(f"{'?':<12} cannot run: {error}")
        failed.append(path)
        continue
    flavours = {"R": 0, "L": 0, "SL": 0}
    for cell in cells:
        match = kit_cell.search(cell)
        if match is None or physical.match(cell):
            continue
        flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        print(f"{level:<12} no kit cells in {path}")
        failed.append(path)
        continue
    share = 100.0 * flavours["SL"] / total
    worst = max(worst, share)
    print(f"{level:<12} {total:8d} {flavours['R']:8d} {flavours['L']:8d} {flavours['SL']:8d} {share:8.2f}")
    if share > LIMIT:
        failed.append(path)

print(f"Rule: SLVT cells at most {LIMIT:.0f}% of the cells of each level, fill, decap and taps excluded")

if failed:
    sys.exit(design_reader.verdict(name, False, f"worst {worst:.2f}%, limit {LIMIT:.0f}%, failing: "
                                   + ", ".join(failed)))
sys.exit(design_reader.verdict(name, True, f"worst {worst:.2f}%, limit {LIMIT:.0f}%"))
