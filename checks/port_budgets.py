# ==============================================================================
# port_budgets.py : partition port budgets in all four placements
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys

import design_reader

# ------------------------------------------------------------------------------
# Budgets and delay figures (slow corner, SS 0.63 V 100 C)
# ------------------------------------------------------------------------------

# Port groups of the partition's constraints, which set the budgets
REQUESTS = ("l?_req_*", "tbl_valid", "tbl_we", "tbl_addr*", "tbl_wdata*")
RESPONSES = ("l?_rsp_*", "tbl_rvalid", "tbl_rdata*")

# Station register SDFHx1 with about 3 fF of load and 20 to 40 ps of clock slew
CLOCK_TO_OUTPUT = 95.0
SETUP           = 55.0

# Each cell on the path costs the intrinsic delay of a BUFx4 into about 3 fF.
CELL_DELAY      = 40.0

# A wire with repeaters about 120 um apart costs 0.62 ps/um. The driver's
# 1.6 ps/fF on 0.173 fF/um gives 0.28 ps/um, and the distributed RC of a
# 120 um segment (32.3 ohm/um, 0.173 fF/um) gives 0.34 ps/um.
WIRE_DELAY      = 0.62

# On-chip variation on every delay. The skew between the station and the
# partition clock pin is an allowance until the top's clock tree is measured.
DERATE          = 1.05
SKEW            = 50.0

# Cells a walk passes before it gives up
MAX_CELLS       = 6

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/millau_dnm/final.def")
parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_LEFS", "").split())
parser.add_argument("--partition", default="dnm_bank")
parser.add_argument("--skew", type=float, default=SKEW)
parser.add_argument("--count", type=int, default=4)
parser.add_argument("--sdc", default="sdc/dnm_bank_func.sdc")
arguments = parser.parse_args()

name = "partition port budgets"

# The budgets are the partition's own -max delays at the station, so that the
# check holds the top to what the partition is signed off against.
try:
    with open(arguments.sdc) as handle:
        constraints = handle.read()
except OSError as error:
    sys.exit(design_reader.cannot_run(name, f"cannot read {arguments.sdc}: {error}"))
found = {}
for command, group in (("set_input_delay", "requests"), ("set_output_delay", "responses")):
    match = re.search(command + r"\s+\{\*\}\$station\s+-max\s+([0-9.]+)\s+\$" + group + r"\b", constraints)
    if match is None:
        sys.exit(design_reader.cannot_run(name, f"no {command} -max for ${group} in {arguments.sdc}"))
    found[group] = float(match.group(1))
BUDGETS = tuple((pattern, "input", found["requests"]) for pattern in REQUESTS) + \
    tuple((pattern, "output", found["responses"]) for pattern in RESPONSES)

try:
    masters, sites = design_reader.read_lef(arguments.lef)
    layout = design_reader.read_def(arguments.def_file, sections=("COMPONENTS", "NETS"))
except design_reader.CheckError as error:
    sys.exit(design_reader.cannot_run(name, error))

partition = masters.get(arguments.partition)
if partition is None:
    sys.exit(design_reader.cannot_run(name, f"no LEF of {arguments.partition}"))
if not layout.nets:
    sys.exit(design_reader.cannot_run(name, "the DEF has no NETS section"))

components = {component.name: component for component in layout.components}
instances = [component for component in layout.components if component.master == arguments.partition]
if len(instances) != arguments.count:
    sys.exit(design_reader.cannot_run(name, f"{len(instances)} {arguments.partition} instances, "
                                            f"{arguments.count} expected"))

net_of = {}
for net, connections in layout.nets.items():
    for connection in connections:
        net_of[connection] = net


def center(component):
    box = design_reader.component_box(component, masters)
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def direction(instance, pin):
    if instance == "PIN":
        return "PORT"
    master = masters[components[instance].master]
    return master.directions.get(pin, "INPUT")


def is_register(instance):
    if instance == "PIN":
        return True
    master = masters[components[instance].master]
    return "CLK" in master.pins or "clk" in master.pins or master.is_block()


# ------------------------------------------------------------------------------
# Paths between a partition pin and the registers of the top
# ------------------------------------------------------------------------------

# Walk from a net toward the registers: backward to the drivers for an input
# port, forward to the loads for an output port. Each path is the list of
# instances passed, ending at a register, or at a tie cell with no inputs.
def paths_from(net, toward, depth, passed):
    found = []
    for instance, pin in layout.nets.get(net, []):
        if instance in passed:
            continue
        kind = direction(instance, pin)
        if toward == "driver" and kind not in ("OUTPUT", "PORT"):
            continue
        if toward == "load" and kind not in ("INPUT", "PORT"):
            continue
        if is_register(instance):
            found.append(passed + [instance])
            continue
        if depth >= MAX_CELLS:
            found.append(passed + [instance, None])
            continue
        master = masters[components[instance].master]
        wanted = "INPUT" if toward == "driver" else "OUTPUT"
        next_pins = [name for name, way in master.directions.items() if way == wanted]
        if toward == "driver" and not next_pins:
            found.append(passed + [instance, "tie"])
            continue
        for next_pin in next_pins:
            next_net = net_of.get((instance, next_pin))
            if next_net is not None:
                found.extend(paths_from(next_net, toward, depth + 1, passed + [instance]))
    return found


def budget_of(pin):
    for pattern, way, budget in BUDGETS:
        if fnmatch.fnmatchcase(pin, pattern):
            return way, budget
    return None, None


# ------------------------------------------------------------------------------
# Every budgeted port of every placement
# ------------------------------------------------------------------------------

rows = []
problems = []
unloaded = []
for instance in sorted(instances, key=lambda component: component.name):
    number = re.search(r"(\d+)$", instance.name)
    station = f"u_station{number.group(1) if number else ''}."
    for pin in sorted(partition.pins):
        way, budget = budget_of(pin)
        if way is None:
            continue
        if partition.directions.get(pin, "").lower() != way:
            problems.append(f"{instance.name}/{pin} is not an {way}")
            continue
        layer, rect = partition.pins[pin][0]
        start = design_reader.place_point(partition, instance.x, instance.y, instance.orient,
                                          (rect[0] + rect[2]) / 2.0, (rect[1] + rect[3]) / 2.0)
        net = net_of.get((instance.name, pin))
        if net is None:
            problems.append(f"{instance.name}/{pin} is on no net")
            continue
        paths = [path[1:] for path in paths_from(net, "driver" if way == "input" else "load", 0, [instance.name])]
        if not paths and way == "output":
            unloaded.append(f"{instance.name}/{pin}")
            continue
        if not paths:
            problems.append(f"{instance.name}/{pin} has no driver")
            continue
        worst = None
        for path in paths:
            if path[-1] == "tie":
                continue
            if path[-1] is None:
                problems.append(f"{instance.name}/{pin} reaches no register within {MAX_CELLS} cells")
                continue
            if path[-1] == "PIN":
                problems.append(f"{instance.name}/{pin} reaches a top port")
                continue
            length = 0.0
            point = start
            for step in path:
                here = center(components[step])
                length += abs(here[0] - point[0]) + abs(here[1] - point[1])
                point = here
            register = path[-1]
            fixed = CLOCK_TO_OUTPUT if way == "input" else SETUP
            delay = DERATE * (fixed + CELL_DELAY * (len(path) - 1) + WIRE_DELAY * length) + arguments.skew
            if worst is None or delay > worst[0]:
                worst = (delay, length, len(path) - 1, path)
        if worst is None:
            continue
        delay, length, cells, path = worst
        if not path[-1].startswith(station):
            problems.append(f"{instance.name}/{pin} meets {path[-1]}, outside {station[:-1]}")
        rows.append((instance.name, pin, way, budget, length, cells, delay, path))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

print("Method: each budgeted partition pin is placed from the partition's LEF and its instance's")
print("orientation, and the top's netlist in the DEF is walked from the pin to the first registers.")
print(f"Outside delay = {DERATE} x (register {CLOCK_TO_OUTPUT:.0f} ps clock to output, or {SETUP:.0f} ps setup,")
print(f"+ {CELL_DELAY:.0f} ps a cell + {WIRE_DELAY} ps/um of Manhattan path) + {arguments.skew:.0f} ps skew allowance.")
print()
print(f"{'Placement':<10} {'Direction':<10} {'Ports':>6} {'Budget':>7} {'Worst port':<22} {'um':>7} "
      f"{'Cells':>6} {'Delay':>7} {'Slack':>7}")
failed = []
for instance in sorted({row[0] for row in rows}):
    for way in ("input", "output"):
        group = [row for row in rows if row[0] == instance and row[2] == way]
        if not group:
            continue
        worst = max(group, key=lambda row: row[6] - row[3])
        slack = worst[3] - worst[6]
        late = [row for row in group if row[6] > row[3]]
        failed.extend(late)
        print(f"{instance:<10} {way:<10} {len(group):6d} {worst[3]:7.0f} {worst[1]:<22} {worst[4]:7.1f} "
              f"{worst[5]:6d} {worst[6]:7.1f} {slack:7.1f}")

if rows:
    worst = max(rows, key=lambda row: row[6] - row[3])
    print()
    print(f"Worst path: {worst[0]}/{worst[1]}, {worst[4]:.1f} um, {worst[6]:.1f} ps against {worst[3]:.0f} ps")
    for step in worst[7]:
        component = components[step]
        print(f"  {step:<48} {component.master:<24} ({component.x:.1f}, {component.y:.1f})")
if unloaded:
    print(f"Unloaded outputs, no budget: {len(unloaded)} (first {unloaded[0]})")
for problem in problems[:10]:
    print(f"  {problem}")
if len(problems) > 10:
    print(f"  ... {len(problems) - 10} more")

expected = sum(1 for pin in partition.pins if budget_of(pin)[0]) * len(instances) - len(unloaded)
print(f"Rule: the estimated delay outside the partition fits the port's budget "
      f"(inputs {found['requests']:.0f} ps, outputs {found['responses']:.0f} ps, from {arguments.sdc}) "
      f"in every placement")

if not rows or len(rows) != expected:
    sys.exit(design_reader.verdict(name, False, f"{len(rows)} of {expected} ports measured"))
worst = min(row[3] - row[6] for row in rows)
sys.exit(design_reader.verdict(name, not failed and not problems,
                               f"{len(rows)} ports, worst slack {worst:.1f} ps, {len(failed)} over budget, "
                               f"{len(problems)} unmatched"))
