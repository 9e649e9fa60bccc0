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
parser.add_argument("--memories", nargs="+", required=True, help="memory macro types of the level")
parser.add_argument("--partition", nargs="*", default=[],
                    help="CELL=FOLDER: a hardened block and its own sign-off output folder")
parser.add_argument("--registers", help="register clock power table of the layout session")
parser.add_argument("--before", help="sign-off output folder of an earlier run, shown beside it")
parser.add_argument("--before-partition", nargs="*", default=[],
                    help="CELL=FOLDER of the earlier run's hardened blocks")
parser.add_argument("--before-registers", help="register clock power table of the earlier run")
parser.add_argument("--groups", type=int, default=20, help="register groups listed by name")
arguments = parser.parse_args()


def fail(message):
    print(f"power groups: FAIL ({message})")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    return path


if arguments.before and bool(arguments.registers) != bool(arguments.before_registers):
    fail("a register clock table is needed for both runs or for neither")

with open(need_file(arguments.limits), "rb") as handle:
    stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
if not stated:
    fail(f"{arguments.limits} has no [power] macro_mw")

# Planned access shares (%) and the enable of each clock pin
estimates = {"fakeram_256x128": "about 30", "fakeram7_2048x39": "about 15",
             "fakeregfile_64x64": "30 to 90"}
enables = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
for memory in arguments.memories:
    if memory not in stated:
        fail(f"memory {memory} has no stated load in {arguments.limits}")
    if memory not in estimates:
        fail(f"memory {memory} has no access estimate")

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

kit_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$")
register_cell = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
clock_cell = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
gate_cell = re.compile(r"^ICG")
physical_cell = re.compile(r"^(FILLER|DECAP|TAPCELL)")
clock_outputs = ("Y", "GCLK")

# Units go by the first part of the instance name. The cells that the layout
# added have their own prefixes, and synthesized gates have none left.
added = [("hold", "hold buffers"), ("rebuffer", "repair buffers"), ("wire", "repair buffers"),
         ("load_slew", "repair buffers"), ("max_cap", "repair buffers"), ("remap", "repair gates"),
         ("input", "port buffers"), ("output", "port buffers"), ("eco_cell", "ECO gates")]

bands = ("clock stopped", "at least 99%", "90% to 99%", "50% to 90%", "under 50%")


class Run:
    def __init__(self, folder, partitions, registers):
        self.folder = folder
        self.read_inputs(partitions, registers)
        self.trace_clocks()
        self.count_groups()
        self.count_units()
        self.count_memories()
        self.registers_measured = bool(registers)
        if registers:
            self.count_registers(registers)

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    def read_inputs(self, partitions, registers):
        instances_path = need_file(os.path.join(self.folder, "power", "instances.tsv"))
        activity_path = need_file(os.path.join(self.folder, "activity", "activity.tcl"))
        netlist_path = need_file(os.path.join(self.folder, "layout", "final.v"))
        self.report_path = need_file(os.path.join(self.folder, "report.json"))
        self.netlist_path = netlist_path

        header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
        self.instances = []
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
                self.instances.append((fields[0], fields[1], powers))
        if not self.instances:
            fail(f"{instances_path} lists no instances")

        # Value lines come first, then the lines that apply them, from the
        # first foreach on. Names join the hierarchy with dots, rates are per
        # second.
        value_line = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
        self.activity = {}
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
                    self.activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{activity_path} line {number} not read: {line[:80]}")
        if not self.activity:
            fail(f"{activity_path} holds no activity")

        try:
            self.netlist = design_reader.read_netlist(netlist_path)
        except design_reader.CheckError as error:
            fail(str(error))

        with open(self.report_path) as handle:
            self.figures = json.load(handle).get("figures", {})

        # A hardened block counts at the power of its own sign-off run.
        self.partition_mw = {}
        self.partition_folders = {}
        for entry in partitions:
            cell, _, folder = entry.partition("=")
            path = need_file(os.path.join(folder, "report.json"))
            with open(path) as handle:
                power = json.load(handle).get("figures", {}).get("power_mw")
            if power is None:
                fail(f"{path} has no power_mw")
            self.partition_mw[cell] = power
            self.partition_folders[cell] = folder

        self.clock_table = {}
        if registers:
            with open(need_file(registers)) as handle:
                first = handle.readline().rstrip("\n")
                if first != "instance\tcell\tinternal_w\tclock_w":
                    fail(f"{registers} line 1 is not the expected header: {first[:80]}")
                for number, line in enumerate(handle, start=2):
                    fields = line.rstrip("\n").split("\t")
                    try:
                        if len(fields) != 4:
                            raise ValueError
                        self.clock_table[fields[0]] = (float(fields[2]), float(fields[3]))
                    except ValueError:
                        fail(f"{registers} line {number} not read: {line.strip()[:80]}")

    def rate(self, name):
        if name not in self.activity:
            fail(f"pin {name} has no activity in {self.folder}")
        return self.activity[name]

    # --------------------------------------------------------------------------
    # Clock network
    # --------------------------------------------------------------------------

    # Every buffer, inverter and clock gate reached from a clock source through
    # buffers, inverters and clock gates. The trace stops at registers, macros
    # and ports, and a logic cell on a clock net fails. Each clock net keeps
    # its source and whether a clock gate stands between them.
    def trace_clocks(self):
        loads = defaultdict(list)
        for instance in self.netlist.instances:
            for pin, net in instance.pins.items():
                loads[net].append((instance, pin))
        aliases = defaultdict(set)
        for left, right in self.netlist.assigns:
            aliases[right].add(left)
            aliases[left].add(right)

        self.by_name = {instance.name: instance for instance in self.netlist.instances}
        pending = []
        for source in arguments.clock:
            if "/" in source:
                name, _, pin = source.partition("/")
                if name not in self.by_name or pin not in self.by_name[name].pins:
                    fail(f"clock source {source} is not in {self.netlist_path}")
                pending.append((self.by_name[name].pins[pin], f"{name}.{pin}", False))
            elif source in self.netlist.ports:
                pending.append((source, source, False))
            else:
                fail(f"clock source {source} is not a port of {self.netlist_path}")

        self.clock_nets = {}
        self.clock_network = set()
        self.clock_gates = set()
        while pending:
            net, source, gated = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets[net] = (source, gated)
            pending.extend((alias, source, gated) for alias in aliases[net])
            for instance, pin in loads[net]:
                if pin in clock_outputs or not kit_cell.search(instance.cell):
                    continue
                if register_cell.match(instance.cell):
                    continue
                if not clock_cell.match(instance.cell):
                    fail(f"logic cell {instance.name} ({instance.cell}) on clock net {net}")
                self.clock_network.add(instance.name)
                behind = gated
                if gate_cell.match(instance.cell):
                    self.clock_gates.add(instance.name)
                    behind = True
                pending.extend((instance.pins[output], source, behind)
                               for output in clock_outputs if output in instance.pins)

    def macro_type(self, cell):
        if cell in self.partition_mw or cell in stated:
            return cell
        if kit_cell.search(cell):
            return None
        fail(f"cell {cell} is neither a kit cell nor a macro with a stated load")

    def class_of(self, name, cell):
        if self.macro_type(cell):
            return "macro"
        if name in self.clock_network:
            return "clock"
        if register_cell.match(cell):
            return "register"
        if physical_cell.match(cell):
            return "physical"
        return "combinational"

    def counted_w(self, cell, powers):
        if cell in self.partition_mw:
            return self.partition_mw[cell] * 1e-3
        if cell in stated:
            return powers[3] + stated[cell] * 1e-3
        return powers[3]

    def unit_of(self, name, cell):
        if name in self.clock_network:
            return "clock tree"
        if physical_cell.match(cell):
            return "fill and taps"
        first = name.split(".")[0]
        if first.startswith("u_") or first.startswith("g_"):
            if cell in self.partition_mw:
                return first
            return re.sub(r"\d+$", "*", re.sub(r"\[\d+\]", "[*]", first))
        if re.match(r"^_\d+_$", name):
            return "synthesized gates without a unit name"
        if "$" in name:
            return f"{self.netlist.module} registers outside units"
        for prefix, unit in added:
            if re.match(rf"^{prefix}_?\d+$", name):
                return unit
        fail(f"instance {name} fits no unit")

    # --------------------------------------------------------------------------
    # Groups and units
    # --------------------------------------------------------------------------

    def count_groups(self):
        self.classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.macros = defaultdict(lambda: [0, 0.0, 0.0])
        self.gates = [0, 0.0]
        for name, cell, powers in self.instances:
            kind = self.class_of(name, cell)
            if kind == "macro":
                entry = self.macros[cell]
                entry[0] += 1
                entry[1] += powers[3]
                entry[2] += self.counted_w(cell, powers)
                continue
            entry = self.classes[kind]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += powers[index]
            if name in self.clock_gates:
                self.gates[0] += 1
                self.gates[1] += powers[3]
        self.total_w = sum(entry[4] for entry in self.classes.values()) + \
            sum(entry[2] for entry in self.macros.values())

        # Fill and taps draw nothing, and the report counts them as
        # combinational.
        self.sums = {"clock_power_mw": self.classes["clock"][4],
                     "sequential_power_mw": self.classes["register"][4],
                     "combinational_power_mw": self.classes["combinational"][4] + self.classes["physical"][4],
                     "macro_power_mw": sum(entry[2] for entry in self.macros.values()),
                     "power_mw": self.total_w}
        for key in self.sums:
            if key not in self.figures:
                fail(f"{self.report_path} has no figure {key}")

    def count_units(self):
        self.units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name, cell, powers in self.instances:
            entry = self.units[self.unit_of(name, cell)]
            slot = {"clock": 1, "register": 2, "combinational": 3, "physical": 3,
                    "macro": 4}[self.class_of(name, cell)]
            entry[0] += 1
            entry[slot] += self.counted_w(cell, powers)
            entry[5] += self.counted_w(cell, powers)

    # --------------------------------------------------------------------------
    # Memory clocks
    # --------------------------------------------------------------------------

    # A clock pin toggles twice in each cycle in which it is clocked, and its
    # source twice in every cycle, so the share of cycles clocked is the ratio
    # of the two rates. The enable's duty is the share of cycles accessed.
    def count_memories(self):
        self.memories = {}
        for memory in arguments.memories:
            if not any(instance.cell == memory for instance in self.netlist.instances):
                fail(f"no instance of memory {memory} in {self.netlist_path}")
        for instance in self.netlist.instances:
            if instance.cell not in arguments.memories:
                continue
            pins = [pin for pin, net in instance.pins.items() if net in self.clock_nets]
            for pin in enables:
                if pin in instance.pins and pin not in pins:
                    fail(f"clock pin {instance.name}/{pin} is not reached from a clock source")
            if not pins:
                fail(f"memory {instance.name} has no pin on a clock net")
            for pin in sorted(pins):
                if pin not in enables or enables[pin] not in instance.pins:
                    fail(f"memory {instance.name} pin {pin} is on a clock net but has no known enable")
                source, gated = self.clock_nets[instance.pins[pin]]
                source_rate = self.rate(source)[0]
                if source_rate <= 0:
                    fail(f"clock source {source} does not toggle in {self.folder}")
                clocked = self.rate(f"{instance.name}.{pin}")[0] / source_rate
                enabled = self.rate(f"{instance.name}.{enables[pin]}")[1]
                self.memories[(instance.name, pin)] = (instance.cell, gated, clocked, enabled)

    # --------------------------------------------------------------------------
    # Registers that hold their value
    # --------------------------------------------------------------------------

    # A register's output changes at most once a cycle of its own clock, and
    # its clock pin toggles twice a cycle, so its hold fraction is
    # 1 - 2 * rate(output) / rate(clock). A group sums both rates over its
    # bits. Behind a clock gate the rates are those of the gated clock.
    def count_registers(self, registers):
        self.groups = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        self.bands = defaultdict(lambda: [0, 0, 0.0])
        self.gating = {False: [0, 0.0], True: [0, 0.0]}
        self.largest_gap = 0.0
        for name, cell, powers in self.instances:
            if self.class_of(name, cell) != "register":
                continue
            if name not in self.clock_table:
                fail(f"register {name} is not in {registers}")
            workload_w, clock_w = self.clock_table[name]
            self.largest_gap = max(self.largest_gap, abs(workload_w - powers[0]) / max(powers[0], 1e-15))
            instance = self.by_name.get(name)
            if instance is None or "CLK" not in instance.pins:
                fail(f"register {name} has no clock pin in {self.netlist_path}")
            if instance.pins["CLK"] not in self.clock_nets:
                fail(f"register {name} clock net {instance.pins['CLK']} is not reached from a clock source")
            gated = self.clock_nets[instance.pins["CLK"]][1]
            clock_rate = self.rate(f"{name}.CLK")
            output_rate = self.activity.get(f"{name}.QN") or self.activity.get(f"{name}.Q")
            if output_rate is None:
                fail(f"register {name} has no output activity in {self.folder}")

            # A gated clock can stay off through the whole window, and the
            # register then keeps its value without a clock cycle to count
            if clock_rate[0] <= 0:
                if output_rate[0] > 0:
                    fail(f"register {name} changes its output with its clock stopped")
                hold = None
            else:
                hold = 1.0 - 2.0 * output_rate[0] / clock_rate[0]
            group = re.sub(r"\$.*$", "", name)
            group = re.sub(r"\[\d+\]", "", group)
            group = re.sub(r"^(u_[a-z_]+?)\d+\.", r"\1*.", group)
            entry = self.groups[group]
            entry[0] += 1
            entry[1] += gated
            entry[2] += output_rate[0]
            entry[3] += clock_rate[0] / 2.0
            entry[4] += clock_w
            band = "clock stopped" if hold is None else "at least 99%" if hold >= 0.99 else \
                "90% to 99%" if hold >= 0.9 else "50% to 90%" if hold >= 0.5 else "under 50%"
            self.bands[band][0] += 1
            self.bands[band][1] += gated
            self.bands[band][2] += clock_w
            self.gating[gated][0] += 1
            self.gating[gated][1] += clock_w
        self.register_clock_w = self.gating[False][1] + self.gating[True][1]
        self.clock_power_w = self.classes["clock"][4] + self.register_clock_w
        self.register_count = self.gating[False][0] + self.gating[True][0]

    def clock_parts(self):
        network = self.classes["clock"]
        return [("clock buffers and inverters", network[0] - self.gates[0], network[4] - self.gates[1]),
                ("clock gates", self.gates[0], self.gates[1]),
                ("ungated register clock pins", self.gating[False][0], self.gating[False][1]),
                ("gated register clock pins", self.gating[True][0], self.gating[True][1])]

    def group_hold(self, group):
        _, _, output_rate, cycles, _ = self.groups[group]
        if cycles <= 0:
            return "clock stopped"
        return f"{100.0 * (1.0 - output_rate / cycles):.1f}"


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


def signed_mw(watts):
    return f"{watts * 1e3:+.3f}"


def percent(share):
    return f"{100.0 * share:.1f}"


group_names = {"clock": "clock network", "register": "registers", "combinational": "combinational",
               "physical": "fill and taps"}


def macro_load(run, cell):
    return run.partition_mw[cell] if cell in run.partition_mw else stated[cell]


def memory_order(cell, key):
    name, pin = key
    return (arguments.memories.index(cell), [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", name)], pin)


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

def print_run(run):
    print(f"Power of {run.netlist.module} from {run.folder}, at TT on the workload activity")

    rows = []
    for kind in ("clock", "register", "combinational", "physical"):
        count, internal, switching, leakage, total = run.classes[kind]
        rows.append([group_names[kind], f"{count:,}", mw(internal), mw(switching), mw(leakage), "", mw(total)])
    for cell in sorted(run.macros, key=lambda cell: -run.macros[cell][2]):
        count, liberty, counted = run.macros[cell]
        rows.append([cell, f"{count:,}", "", "", "", f"{mw(liberty)} + {count} x {macro_load(run, cell):.3f}",
                     mw(counted)])
    rows.append(["total", f"{len(run.instances):,}", "", "", "", "", mw(run.total_w)])
    table("Power by group (mW). A macro counts with its Liberty figure plus its stated load each, and a "
          "hardened block with its own run's power each.",
          ["Group", "Cells", "Internal", "Switching", "Leakage", "Liberty + loads", "Total"], rows)

    rows = []
    for key, watts in run.sums.items():
        rows.append([key, mw(watts), f"{run.figures[key]:.3f}", f"{watts * 1e3 - run.figures[key]:+.6f}"])
    table("Groups against the figures of report.json (mW).",
          ["Figure", "Groups", "report.json", "Difference"], rows)

    rows = []
    for unit in sorted(run.units, key=lambda unit: -run.units[unit][5]):
        count, clock, register, logic, macro, total = run.units[unit]
        rows.append([unit, f"{count:,}", mw(clock), mw(register), mw(logic), mw(macro), mw(total),
                     f"{100.0 * total / run.total_w:.2f}"])
    rows.append(["total", f"{len(run.instances):,}", "", "", "", "", mw(run.total_w), "100.00"])
    table("Power by unit (mW), macros counted as in the groups.",
          ["Unit", "Cells", "Clock", "Registers", "Logic", "Macros", "Total", "Share (%)"], rows)

    rows = []
    for key in sorted(run.memories, key=lambda key: memory_order(run.memories[key][0], key)):
        cell, gated, clocked, enabled = run.memories[key]
        rows.append([key[0], key[1], cell, "yes" if gated else "no", percent(clocked), percent(enabled),
                     estimates[cell]])
    table("Memory clock pins, by the share of core cycles in which the pin is clocked and in which its "
          "enable is asserted.",
          ["Instance", "Pin", "Macro", "Gated", "Clocked (%)", "Enabled (%)", "Estimate (%)"], rows)

    if not run.registers_measured:
        print()
        print("power groups: registers not measured (no register clock table)")
        return

    print()
    print(f"Clock power: network {mw(run.classes['clock'][4])} mW, register clock pins "
          f"{mw(run.register_clock_w)} mW, together {mw(run.clock_power_w)} mW")
    print(f"Registers behind a clock gate: {run.gating[True][0]:,} of {run.register_count:,} "
          f"({percent(run.gating[True][0] / run.register_count)}%), {len(run.clock_gates)} clock gates")
    print(f"Layout session against instances.tsv: largest difference of a register's internal power "
          f"{100.0 * run.largest_gap:.3f}%")

    rows = [[part, f"{count:,}", mw(watts), percent(watts / run.clock_power_w)]
            for part, count, watts in run.clock_parts()]
    rows.append(["total", "", mw(run.clock_power_w), "100.0"])
    table("Clock power of the network and of the register clock pins, by clock gating.",
          ["Part", "Cells", "Clock (mW)", "Share of clock power (%)"], rows)

    rows = [["clock network", f"{run.classes['clock'][0]:,} cells", "", mw(run.classes["clock"][4]),
             percent(run.classes["clock"][4] / run.clock_power_w)]]
    for band in bands:
        count, gated, clock_w = run.bands[band]
        if band == "clock stopped" and count == 0:
            continue
        rows.append([band if band == "clock stopped" else f"hold {band}", f"{count:,}", f"{gated:,}",
                     mw(clock_w), percent(clock_w / run.clock_power_w)])
    rows.append(["total", "", "", mw(run.clock_power_w), "100.0"])
    table("Clock power of the network and of the register clock pins, registers by hold fraction "
          "on their own clock.",
          ["Part", "Registers", "Gated", "Clock (mW)", "Share of clock power (%)"], rows)

    ranked = sorted(run.groups, key=lambda group: -run.groups[group][4])
    rows = []
    for group in ranked[:arguments.groups]:
        count, gated, _, _, clock_w = run.groups[group]
        rows.append([group, f"{count:,}", f"{gated:,}", run.group_hold(group), mw(clock_w),
                     f"{100.0 * clock_w / run.clock_power_w:.2f}"])
    rest = ranked[arguments.groups:]
    rest_w = sum(run.groups[group][4] for group in rest)
    rows.append([f"{len(rest)} other groups", f"{sum(run.groups[group][0] for group in rest):,}",
                 f"{sum(run.groups[group][1] for group in rest):,}", "", mw(rest_w),
                 f"{100.0 * rest_w / run.clock_power_w:.2f}"])
    table(f"Register groups of highest clock power ({len(run.groups)} groups).",
          ["Group", "Registers", "Gated", "Hold (%)", "Clock (mW)", "Share of clock power (%)"], rows)


# ------------------------------------------------------------------------------
# Two runs side by side
# ------------------------------------------------------------------------------

def print_comparison(before, after):
    print(f"Power of {after.netlist.module} at TT on the workload activity, before and after")
    print(f"  before: {before.folder}")
    print(f"  after:  {after.folder}")
    for cell in sorted(set(before.partition_mw) | set(after.partition_mw)):
        figures = [f"{run.partition_mw[cell]:.3f} mW from {run.partition_folders[cell]}"
                   if cell in run.partition_mw else "not counted" for run in (before, after)]
        print(f"  {cell} each: before {figures[0]}, after {figures[1]}")

    rows = []
    for key in after.sums:
        rows.append([key, mw(before.sums[key]), f"{before.figures[key]:.3f}",
                     mw(after.sums[key]), f"{after.figures[key]:.3f}"])
    table("Groups against the figures of each run's report.json (mW).",
          ["Figure", "Groups before", "Report before", "Groups after", "Report after"], rows)

    def group_rows(run):
        rows = {}
        for kind in ("clock", "register", "combinational", "physical"):
            rows[group_names[kind]] = (run.classes[kind][0], run.classes[kind][4])
        for cell, (count, _, counted) in run.macros.items():
            rows[cell] = (count, counted)
        return rows

    old = group_rows(before)
    new = group_rows(after)
    order = [group_names[kind] for kind in ("clock", "register", "combinational", "physical")]
    order += sorted((set(old) | set(new)) - set(order),
                    key=lambda name: (-max(old.get(name, (0, 0.0))[1], new.get(name, (0, 0.0))[1]), name))
    rows = []
    for name in order:
        count_old, watts_old = old.get(name, (0, 0.0))
        count_new, watts_new = new.get(name, (0, 0.0))
        rows.append([name, f"{count_old:,}", f"{count_new:,}", mw(watts_old), mw(watts_new),
                     signed_mw(watts_new - watts_old)])
    rows.append(["total", f"{len(before.instances):,}", f"{len(after.instances):,}", mw(before.total_w),
                 mw(after.total_w), signed_mw(after.total_w - before.total_w)])
    table("Power by group (mW), macros and hardened blocks counted as in each run's own table.",
          ["Group", "Cells before", "Cells after", "Before", "After", "Difference"], rows)

    names = sorted(set(before.units) | set(after.units),
                   key=lambda unit: (-max(before.units[unit][5] if unit in before.units else 0.0,
                                          after.units[unit][5] if unit in after.units else 0.0), unit))
    rows = []
    for unit in names:
        old_entry = before.units[unit] if unit in before.units else [0, 0.0, 0.0, 0.0, 0.0, 0.0]
        new_entry = after.units[unit] if unit in after.units else [0, 0.0, 0.0, 0.0, 0.0, 0.0]
        rows.append([unit, f"{old_entry[0]:,}", f"{new_entry[0]:,}", mw(old_entry[5]), mw(new_entry[5]),
                     signed_mw(new_entry[5] - old_entry[5])])
    rows.append(["total", f"{len(before.instances):,}", f"{len(after.instances):,}", mw(before.total_w),
                 mw(after.total_w), signed_mw(after.total_w - before.total_w)])
    table("Power by unit (mW).",
          ["Unit", "Cells before", "Cells after", "Before", "After", "Difference"], rows)

    rows = []
    types = {key: entry[0] for run in (before, after) for key, entry in run.memories.items()}
    for key in sorted(types, key=lambda key: memory_order(types[key], key)):
        entries = [run.memories.get(key) for run in (before, after)]
        cell = types[key]
        rows.append([key[0], key[1]] +
                    [("yes" if entry[1] else "no") if entry else "" for entry in entries] +
                    [percent(entry[2]) if entry else "" for entry in entries] +
                    [percent(entry[3]) if entry else "" for entry in entries] + [estimates[cell]])
    table("Memory clock pins, by the share of core cycles in which the pin is clocked and in which its "
          "enable is asserted (%).",
          ["Instance", "Pin", "Gated before", "Gated after", "Clocked before", "Clocked after",
           "Enabled before", "Enabled after", "Estimate"], rows)

    if not after.registers_measured:
        print()
        print("power groups: registers not measured (no register clock table)")
        return

    rows = []
    for (part, count_old, watts_old), (_, count_new, watts_new) in zip(before.clock_parts(), after.clock_parts()):
        rows.append([part, f"{count_old:,}", f"{count_new:,}", mw(watts_old), mw(watts_new),
                     signed_mw(watts_new - watts_old)])
    rows.append(["total", "", "", mw(before.clock_power_w), mw(after.clock_power_w),
                 signed_mw(after.clock_power_w - before.clock_power_w)])
    rows.append(["share of registers gated (%)", "", "", percent(before.gating[True][0] / before.register_count),
                 percent(after.gating[True][0] / after.register_count), ""])
    table("Clock power of the network and of the register clock pins (mW).",
          ["Part", "Cells before", "Cells after", "Before", "After", "Difference"], rows)

    rows = [["clock network", "", "", mw(before.classes["clock"][4]), mw(after.classes["clock"][4])]]
    for band in bands:
        if before.bands[band][0] == 0 and after.bands[band][0] == 0 and band == "clock stopped":
            continue
        rows.append([band if band == "clock stopped" else f"hold {band}", f"{before.bands[band][0]:,}",
                     f"{after.bands[band][0]:,}", mw(before.bands[band][2]), mw(after.bands[band][2])])
    rows.append(["total", f"{before.register_count:,}", f"{after.register_count:,}",
                 mw(before.clock_power_w), mw(after.clock_power_w)])
    table("Clock power by hold fraction, each register's cycles counted on its own clock (mW).",
          ["Part", "Registers before", "Registers after", "Before", "After"], rows)

    ranked = sorted(set(before.groups) | set(after.groups),
                    key=lambda group: (-(before.groups[group][4] if group in before.groups else 0.0), group))
    rows = []
    for group in ranked[:arguments.groups]:
        cells = []
        for run in (before, after):
            if group in run.groups:
                count, gated, _, _, clock_w = run.groups[group]
                cells.append((f"{count:,}", f"{gated:,}", run.group_hold(group), mw(clock_w)))
            else:
                cells.append(("", "", "", ""))
        rows.append([group, cells[0][0], cells[1][0], cells[1][1], cells[0][2], cells[1][2], cells[0][3],
                     cells[1][3]])
    rest = ranked[arguments.groups:]
    sums = [[sum(run.groups[group][index] for group in rest if group in run.groups) for index in (0, 1, 4)]
            for run in (before, after)]
    rows.append([f"{len(rest)} other groups", f"{sums[0][0]:,}", f"{sums[1][0]:,}", f"{sums[1][1]:,}", "", "",
                 mw(sums[0][2]), mw(sums[1][2])])
    table(f"Register groups of highest clock power before ({len(before.groups)} groups before, "
          f"{len(after.groups)} after).",
          ["Group", "Registers before", "Registers after", "Gated after", "Hold before (%)", "Hold after (%)",
           "Clock before (mW)", "Clock after (mW)"], rows)


after = Run(arguments.signoff, arguments.partition, arguments.registers)
if arguments.before:
    before = Run(arguments.before, arguments.before_partition, arguments.before_registers)
    print_comparison(before, after)
else:
    print_run(after)
