# ==============================================================================
# power_groups.py : workload power of one level by group and unit
# ==============================================================================

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

import design_reader

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
parser.add_argument("--limits", required=True, help="locked limits of the level, for macro_mw")
parser.add_argument("--clock", nargs="+", required=True,
                    help="clock sources: ports, or INSTANCE/PIN of a macro output")
parser.add_argument("--partition", nargs="*", default=[],
                    help="CELL=FOLDER: a hardened block and its own sign-off output folder")
parser.add_argument("--registers", help="register clock power table of the layout session")
parser.add_argument("--groups", type=int, default=20, help="register groups listed by name")
arguments = parser.parse_args()


def fail(message):
    print(f"power groups: FAIL ({message})")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    return path


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

instances_path = need_file(os.path.join(arguments.signoff, "power", "instances.tsv"))
activity_path = need_file(os.path.join(arguments.signoff, "activity", "activity.tcl"))
netlist_path = need_file(os.path.join(arguments.signoff, "layout", "final.v"))
report_path = need_file(os.path.join(arguments.signoff, "report.json"))

header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
instances = []
with open(instances_path) as handle:
    first = handle.readline().rstrip("\n")
    if first != header:
        fail(f"{instances_path} line 1 is not the expected header: {first[:80]}")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            powers = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{instances_path} line {number} not read: {line.strip()[:80]}")
        instances.append((fields[0], fields[1], powers))
if not instances:
    fail(f"{instances_path} lists no instances")

# Value lines come first, then the lines that apply them, from the first
# foreach on. Names join the hierarchy with dots, rates are per second.
value_line = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
activity = {}
with open(activity_path) as handle:
    applying = False
    for number, line in enumerate(handle, start=1):
        line = line.rstrip("\n")
        if applying or not line.strip():
            continue
        if line.startswith("foreach "):
            applying = True
            continue
        match = value_line.match(line)
        if match is None:
            fail(f"{activity_path} line {number} not read: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{activity_path} line {number} not read: {line[:80]}")
if not activity:
    fail(f"{activity_path} holds no activity")

try:
    netlist = design_reader.read_netlist(netlist_path)
except design_reader.CheckError as error:
    fail(str(error))

with open(need_file(arguments.limits), "rb") as handle:
    stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
if not stated:
    fail(f"{arguments.limits} has no [power] macro_mw")

with open(report_path) as handle:
    figures = json.load(handle).get("figures", {})

# A hardened block counts at the power of its own sign-off run.
partition_mw = {}
for entry in arguments.partition:
    cell, _, folder = entry.partition("=")
    path = need_file(os.path.join(folder, "report.json"))
    with open(path) as handle:
        power = json.load(handle).get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{path} has no power_mw")
    partition_mw[cell] = power

clock_table = {}
if arguments.registers:
    with open(need_file(arguments.registers)) as handle:
        first = handle.readline().rstrip("\n")
        if first != "instance\tcell\tinternal_w\tclock_w":
            fail(f"{arguments.registers} line 1 is not the expected header: {first[:80]}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 4:
                    raise ValueError
                clock_table[fields[0]] = (float(fields[2]), float(fields[3]))
            except ValueError:
                fail(f"{arguments.registers} line {number} not read: {line.strip()[:80]}")

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

kit_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$")
register_cell = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
clock_cell = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
physical_cell = re.compile(r"^(FILLER|DECAP|TAPCELL)")
clock_outputs = ("Y", "GCLK")

# Clock network: every buffer, inverter and clock gate reached from a clock
# source through buffers, inverters and clock gates. The trace stops at
# registers, macros and ports, and a logic cell on a clock net fails.
loads = defaultdict(list)
for instance in netlist.instances:
    for pin, net in instance.pins.items():
        loads[net].append((instance, pin))
aliases = defaultdict(set)
for left, right in netlist.assigns:
    aliases[right].add(left)
    aliases[left].add(right)

by_name = {instance.name: instance for instance in netlist.instances}
pending = []
for source in arguments.clock:
    if "/" in source:
        name, _, pin = source.partition("/")
        if name not in by_name or pin not in by_name[name].pins:
            fail(f"clock source {source} is not in {netlist_path}")
        pending.append(by_name[name].pins[pin])
    elif source in netlist.ports:
        pending.append(source)
    else:
        fail(f"clock source {source} is not a port of {netlist_path}")

clock_nets = set()
clock_network = set()
while pending:
    net = pending.pop()
    if net in clock_nets:
        continue
    clock_nets.add(net)
    pending.extend(aliases[net])
    for instance, pin in loads[net]:
        if pin in clock_outputs or not kit_cell.search(instance.cell):
            continue
        if register_cell.match(instance.cell):
            continue
        if not clock_cell.match(instance.cell):
            fail(f"logic cell {instance.name} ({instance.cell}) on clock net {net}")
        clock_network.add(instance.name)
        pending.extend(instance.pins[output] for output in clock_outputs if output in instance.pins)


def macro_type(cell):
    if cell in partition_mw or cell in stated:
        return cell
    if kit_cell.search(cell):
        return None
    fail(f"cell {cell} is neither a kit cell nor a macro with a stated load")


def class_of(name, cell):
    macro = macro_type(cell)
    if macro:
        return "macro"
    if name in clock_network:
        return "clock"
    if register_cell.match(cell):
        return "register"
    if physical_cell.match(cell):
        return "physical"
    return "combinational"


def counted_w(cell, powers):
    if cell in partition_mw:
        return partition_mw[cell] * 1e-3
    if cell in stated:
        return powers[3] + stated[cell] * 1e-3
    return powers[3]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(title)
    print()
    print(rule)
    print("  ".join(f"{column:<{width}}" for column, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip())
    print(rule)


def mw(watts):
    return f"{watts * 1e3:.3f}"


print(f"Power of {netlist.module} from {arguments.signoff}, at TT on the workload activity")

classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
macros = defaultdict(lambda: [0, 0.0, 0.0])
for name, cell, powers in instances:
    kind = class_of(name, cell)
    if kind == "macro":
        entry = macros[cell]
        entry[0] += 1
        entry[1] += powers[3]
        entry[2] += counted_w(cell, powers)
        continue
    entry = classes[kind]
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += powers[index]

rows = []
names = {"clock": "clock network", "register": "registers", "combinational": "combinational",
         "physical": "fill and taps"}
for kind in ("clock", "register", "combinational", "physical"):
    count, internal, switching, leakage, total = classes[kind]
    rows.append([names[kind], f"{count:,}", mw(internal), mw(switching), mw(leakage), "", mw(total)])
for cell in sorted(macros, key=lambda cell: -macros[cell][2]):
    count, liberty, counted = macros[cell]
    load = partition_mw[cell] if cell in partition_mw else stated[cell]
    rows.append([cell, f"{count:,}", "", "", "", f"{mw(liberty)} + {count} x {load:.3f}", mw(counted)])
total_w = sum(entry[4] for entry in classes.values()) + sum(entry[2] for entry in macros.values())
rows.append(["total", f"{len(instances):,}", "", "", "", "", mw(total_w)])
table("Power by group (mW). A macro counts with its Liberty figure plus its stated load each, and a "
      "hardened block with its own run's power each.",
      ["Group", "Cells", "Internal", "Switching", "Leakage", "Liberty + loads", "Total"], rows)

# Fill and taps draw nothing, and the report counts them as combinational.
sums = {"clock_power_mw": classes["clock"][4],
        "sequential_power_mw": classes["register"][4],
        "combinational_power_mw": classes["combinational"][4] + classes["physical"][4],
        "macro_power_mw": sum(entry[2] for entry in macros.values()),
        "power_mw": total_w}
rows = []
for key, watts in sums.items():
    if key not in figures:
        fail(f"{report_path} has no figure {key}")
    difference = watts * 1e3 - figures[key]
    rows.append([key, mw(watts), f"{figures[key]:.3f}", f"{difference:+.6f}"])
table("Groups against the figures of report.json (mW).",
      ["Figure", "Groups", "report.json", "Difference"], rows)

# Units go by the first part of the instance name. The cells that the layout
# added have their own prefixes, and synthesized gates have none left.
added = [("hold", "hold buffers"), ("rebuffer", "repair buffers"), ("wire", "repair buffers"),
         ("load_slew", "repair buffers"), ("max_cap", "repair buffers"), ("remap", "repair gates"),
         ("input", "port buffers"), ("output", "port buffers")]


def unit_of(name, cell):
    if name in clock_network:
        return "clock tree"
    if physical_cell.match(cell):
        return "fill and taps"
    first = name.split(".")[0]
    if first.startswith("u_") or first.startswith("g_"):
        if cell in partition_mw:
            return first
        return re.sub(r"\d+$", "*", re.sub(r"\[\d+\]", "[*]", first))
    if re.match(r"^_\d+_$", name):
        return "synthesized gates without a unit name"
    if "$" in name:
        return f"{netlist.module} registers outside units"
    for prefix, unit in added:
        if re.match(rf"^{prefix}_?\d+$", name):
            return unit
    fail(f"instance {name} fits no unit")


units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
for name, cell, powers in instances:
    entry = units[unit_of(name, cell)]
    kind = class_of(name, cell)
    entry[0] += 1
    slot = {"clock": 1, "register": 2, "combinational": 3, "physical": 3, "macro": 4}[kind]
    entry[slot] += counted_w(cell, powers)
    entry[5] += counted_w(cell, powers)
rows = []
for unit in sorted(units, key=lambda unit: -units[unit][5]):
    count, clock, register, logic, macro, total = units[unit]
    rows.append([unit, f"{count:,}", mw(clock), mw(register), mw(logic), mw(macro), mw(total),
                 f"{100.0 * total / total_w:.2f}"])
rows.append(["total", f"{len(instances):,}", "", "", "", "", mw(total_w), "100.00"])
table("Power by unit (mW), macros counted as in the groups.",
      ["Unit", "Cells", "Clock", "Registers", "Logic", "Macros", "Total", "Share (%)"], rows)

# ------------------------------------------------------------------------------
# Registers that hold their value
# ------------------------------------------------------------------------------

# A register's output changes at most once a cycle of its own clock, and its
# clock pin toggles twice a cycle, so its hold fraction is
# 1 - 2 * rate(output) / rate(clock). A group sums both rates over its bits.
if not arguments.registers:
    print()
    print("power groups: registers not measured (no register clock table)")
    sys.exit(0)

groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
bands = defaultdict(lambda: [0, 0.0])
register_clock_w = 0.0
largest_gap = 0.0
for name, cell, powers in instances:
    if class_of(name, cell) != "register":
        continue
    if name not in clock_table:
        fail(f"register {name} is not in {arguments.registers}")
    workload_w, clock_w = clock_table[name]
    largest_gap = max(largest_gap, abs(workload_w - powers[0]) / max(powers[0], 1e-15))
    clock_rate = activity.get(f"{name}.CLK")
    output_rate = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
    if clock_rate is None or output_rate is None:
        fail(f"register {name} has no clock or output activity")

    # A gated clock can stay off through the whole window, and the register
    # then keeps its value without a clock cycle to count
    if clock_rate[0] <= 0:
        if output_rate[0] > 0:
            fail(f"register {name} changes its output with its clock stopped")
        hold = None
    else:
        hold = 1.0 - 2.0 * output_rate[0] / clock_rate[0]
    group = re.sub(r"\$.*$", "", name)
    group = re.sub(r"\[\d+\]", "", group)
    group = re.sub(r"^(u_[a-z_]+?)\d+\.", r"\1*.", group)
    entry = groups[group]
    entry[0] += 1
    entry[1] += output_rate[0]
    entry[2] += clock_rate[0] / 2.0
    entry[3] += clock_w
    entry[4] += powers[3]
    band = "clock stopped" if hold is None else "at least 99%" if hold >= 0.99 else \
        "90% to 99%" if hold >= 0.9 else "50% to 90%" if hold >= 0.5 else "under 50%"
    bands[band][0] += 1
    bands[band][1] += clock_w
    register_clock_w += clock_w

clock_power_w = classes["clock"][4] + register_clock_w
print()
print(f"Clock power: network {mw(classes['clock'][4])} mW, register clock pins {mw(register_clock_w)} mW, "
      f"together {mw(clock_power_w)} mW")
print(f"Layout session against instances.tsv: largest difference of a register's internal power "
      f"{100.0 * largest_gap:.3f}%")

rows = [["clock network", f"{classes['clock'][0]:,} cells", mw(classes["clock"][4]),
         f"{100.0 * classes['clock'][4] / clock_power_w:.1f}"]]
for band in ("clock stopped", "at least 99%", "90% to 99%", "50% to 90%", "under 50%"):
    count, clock_w = bands[band]
    if band == "clock stopped" and count == 0:
        continue
    rows.append([band if band == "clock stopped" else f"hold {band}", f"{count:,}", mw(clock_w), f"{100.0 * clock_w / clock_power_w:.1f}"])
rows.append(["total", "", mw(clock_power_w), "100.0"])
table("Clock power of the network and of the register clock pins, registers by hold fraction.",
      ["Part", "Registers", "Clock (mW)", "Share of clock power (%)"], rows)

ranked = sorted(groups, key=lambda group: -groups[group][3])
rows = []
for group in ranked[:arguments.groups]:
    count, output_rate, cycles, clock_w, total = groups[group]
    hold_text = f"{100.0 * (1.0 - output_rate / cycles):.1f}" if cycles > 0 else "clock stopped"
    rows.append([group, f"{count:,}", hold_text, mw(clock_w),
                 f"{100.0 * clock_w / clock_power_w:.2f}"])
rest = ranked[arguments.groups:]
rows.append([f"{len(rest)} other groups", f"{sum(groups[group][0] for group in rest):,}", "",
             mw(sum(groups[group][3] for group in rest)),
             f"{100.0 * sum(groups[group][3] for group in rest) / clock_power_w:.2f}"])
table(f"Register groups of highest clock power ({len(groups)} groups).",
      ["Group", "Registers", "Hold (%)", "Clock (mW)", "Share of clock power (%)"], rows)
