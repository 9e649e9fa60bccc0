# ==============================================================================
# channels.py : width of the channels between partitions
# ==============================================================================

import argparse
import itertools
import os
import sys

import design_reader

LIMIT = 10.0

# Runs shorter than this between the top's rows, blockages and macros come
# from the row grid, not from the floorplan, and count as covered.
GRID_SLACK = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/millau_dnm/final.def")
parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_LEFS", "").split())
parser.add_argument("--partition", default="dnm_bank")
parser.add_argument("--count", type=int, default=4)
arguments = parser.parse_args()

name = "channels between partitions"

try:
    masters, sites = design_reader.read_lef(arguments.lef)
    layout = design_reader.read_def(arguments.def_file, sections=("COMPONENTS", "BLOCKAGES"))
    partitions = {}
    obstacles = []
    for component in layout.components:
        master = masters.get(component.master)
        if component.master == arguments.partition:
            partitions[component.name] = design_reader.component_box(component, masters)
        elif master is not None and master.is_block():
            obstacles.append(design_reader.component_box(component, masters))
except design_reader.CheckError as error:
    sys.exit(design_reader.cannot_run(name, error))

if len(partitions) != arguments.count:
    sys.exit(design_reader.cannot_run(name, f"{len(partitions)} {arguments.partition} instances, "
                                            f"{arguments.count} expected"))

# What stands between two partitions: the top's rows (spine), its placement
# blockages (notch, keep-outs), its macros and the other partitions
for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
    if site not in sites:
        sys.exit(design_reader.cannot_run(name, f"site {site} is in no LEF"))
    width, height = sites[site]
    obstacles.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
obstacles.extend(layout.placement_blockages)


def open_runs(strip, along, blockers):
    low, high = (strip[1], strip[3]) if along == "y" else (strip[0], strip[2])
    cuts = {low, high}
    inside = []
    for box in blockers:
        piece = design_reader.overlap(strip, box)
        if piece is None:
            continue
        inside.append(piece)
        cuts.update((piece[1], piece[3]) if along == "y" else (piece[0], piece[2]))
    cuts = sorted(value for value in cuts if low <= value <= high)
    runs = []
    for start, stop in zip(cuts, cuts[1:]):
        covered = any((piece[1] < stop and piece[3] > start) if along == "y" else
                      (piece[0] < stop and piece[2] > start) for piece in inside)
        if covered:
            continue
        if runs and abs(runs[-1][1] - start) < 1e-6:
            runs[-1] = (runs[-1][0], stop)
        else:
            runs.append((start, stop))
    return [run for run in runs if run[1] - run[0] >= GRID_SLACK]


print(f"{'Pair':<18} {'Side':<11} {'Gap (um)':>9} {'Facing (um)':>12} {'Open (um)':>10}  Result")
channels = []
overlaps = []
for (name_a, box_a), (name_b, box_b) in itertools.combinations(sorted(partitions.items()), 2):
    others = obstacles + [box for key, box in partitions.items() if key not in (name_a, name_b)]
    for axis in ("x", "y"):
        if axis == "x":
            left, right = (box_a, box_b) if box_a[0] <= box_b[0] else (box_b, box_a)
            low = max(box_a[1], box_b[1])
            high = min(box_a[3], box_b[3])
            gap = right[0] - left[2]
            strip = (left[2], low, right[0], high)
            along = "y"
            side = "east-west"
        else:
            below, above = (box_a, box_b) if box_a[1] <= box_b[1] else (box_b, box_a)
            low = max(box_a[0], box_b[0])
            high = min(box_a[2], box_b[2])
            gap = above[1] - below[3]
            strip = (low, below[3], high, above[1])
            along = "x"
            side = "north-south"
        if high <= low:
            continue
        if gap < 0:
            overlaps.append(f"{name_a} and {name_b}")
            continue
        if gap == 0:
            runs = [(low, high)]
        else:
            runs = open_runs(strip, along, others)
        facing = high - low
        open_length = sum(stop - start for start, stop in runs)
        if runs:
            result = "channel" if gap <= LIMIT else "too wide"
            channels.append((gap, f"{name_a}/{name_b}", side))
        else:
            result = "top area between (not a channel)"
        print(f"{name_a + '/' + name_b:<18} {side:<11} {gap:9.3f} {facing:12.3f} {open_length:10.3f}  {result}")

print(f"Rule: where two partitions face each other across open space, the channel is at most {LIMIT:.0f} um "
      f"wide. Spine rows, blockages and macros between them make no channel.")

if overlaps:
    sys.exit(design_reader.verdict(name, False, "partitions overlap: " + ", ".join(overlaps)))
if not channels:
    sys.exit(design_reader.verdict(name, False, "no two partitions face each other across a channel"))
widest = max(channels)
sys.exit(design_reader.verdict(name, widest[0] <= LIMIT,
                               f"widest {widest[0]:.3f} um ({widest[1]}, {widest[2]}), limit {LIMIT:.0f} um"))
