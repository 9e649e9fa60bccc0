# ==============================================================================
# scan_shift.py : scan chains of a routed netlist, traced and shifted
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import design_reader

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

prepare = commands.add_parser("prepare", help="trace the chains and write the simulation inputs")
prepare.add_argument("--netlist", default="build/dnm_bank/final.v")
prepare.add_argument("--partition-netlist", default="build/dnm_bank/final.v",
                     help="netlist of the partition that a top instantiates")
prepare.add_argument("--partition", default="dnm_bank")
prepare.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
prepare.add_argument("--harness", default="tests/scan_shift_tb.sv")
prepare.add_argument("--out", required=True)

judge = commands.add_parser("judge", help="read the simulation log")
judge.add_argument("--log", required=True)
judge.add_argument("--status", type=int, required=True)

arguments = parser.parse_args()

name = "scan shift"

# ------------------------------------------------------------------------------
# Verdict of a finished simulation
# ------------------------------------------------------------------------------

if arguments.command == "judge":
    if not os.path.isfile(arguments.log):
        sys.exit(design_reader.cannot_run(name, f"no log {arguments.log}"))
    with open(arguments.log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(line)
    summary = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if not summary:
        sys.exit(design_reader.cannot_run(name, f"the simulation ended without a result, status "
                                                f"{arguments.status}, see {arguments.log}"))
    passed = summary[-1].startswith("SCAN PASS") and arguments.status == 0
    figure = summary[-1].split(":", 1)[1].strip()
    sys.exit(design_reader.verdict(name, passed, f"{figure}, simulator status {arguments.status}"))

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# A chain passes scan flops (SI in, QN or Q out), buffers and inverters, and
# at the top the partitions' own chains.
buffer_cell = re.compile(r"^(BUF|HB)")
inverter_cell = re.compile(r"^INV")
scan_cell = re.compile(r"^SDF")


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        self.aliases = {}
        for instance in netlist.instances:
            for pin, net in instance.pins.items():
                self.loads.setdefault(net, []).append((instance, pin))
        for left, right in netlist.assigns:
            self.aliases.setdefault(right, []).append(left)

    # Every chain element that a net reaches through buffers and inverters:
    # (kind, instance or port, pin, inversions on the way)
    def reach(self, net, inversions, partition):
        found = []
        for name in [net] + self.aliases.get(net, []):
            if name.startswith("scan_out[") and self.netlist.ports.get(name) == "output":
                found.append(("port", name, None, inversions))
            for instance, pin in self.loads.get(name, []):
                if scan_cell.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, pin, inversions))
                elif buffer_cell.match(instance.cell) and pin == "A":
                    found.extend(self.reach(instance.pins.get("Y"), inversions, partition))
                elif inverter_cell.match(instance.cell) and pin == "A":
                    found.extend(self.reach(instance.pins.get("Y"), inversions + 1, partition))
                elif instance.cell == partition and pin.startswith("scan_in["):
                    found.append(("partition", instance, pin, inversions))
        return found

    def trace(self, index, partition, partition_chains):
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        length = 0
        inversions = 0
        flops = []
        while True:
            found = self.reach(net, 0, partition)
            if len(found) != 1:
                where = flops[-1] if flops else net
                targets = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, pin, way in found)
                raise design_reader.CheckError(f"chain {index} forks or stops after {where}: "
                                               f"{targets or 'nothing'}")
            kind, item, pin, passed = found[0]
            inversions += passed
            if kind == "port":
                if item != end:
                    raise design_reader.CheckError(f"chain {index} ends at {item}, not {end}")
                return length, inversions % 2, flops
            if kind == "flop":
                length += 1
                flops.append(item.name)
                if "QN" in item.pins:
                    inversions += 1
                    net = item.pins["QN"]
                else:
                    net = item.pins["Q"]
            else:
                bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_length, inner_inversions = partition_chains[bit]
                length += inner_length
                inversions += inner_inversions
                flops.append(f"{item.name} chain {bit}")
                net = item.pins[f"scan_out[{bit}]"]
            if length > 1000000:
                raise design_reader.CheckError(f"chain {index} does not end")


def chains_of(design, partition, partition_chains):
    count = sum(1 for port, way in design.netlist.ports.items() if port.startswith("scan_in[") and way == "input")
    if count == 0:
        raise design_reader.CheckError(f"{design.netlist.module} has no scan_in port")
    return [design.trace(index, partition, partition_chains)[:2] for index in range(count)]


def scan_flops(netlist):
    return sum(1 for instance in netlist.instances if scan_cell.match(instance.cell))


try:
    os.makedirs(arguments.out, exist_ok=True)
    netlist = design_reader.read_netlist(arguments.netlist)
    design = Design(netlist)
    sources = [arguments.netlist]
    partition_chains = []
    top_level = any(instance.cell == arguments.partition for instance in netlist.instances)
    if top_level:
        inner = design_reader.read_netlist(arguments.partition_netlist, arguments.partition)
        partition_chains = chains_of(Design(inner), arguments.partition, [])
        sources.append(arguments.partition_netlist)
    chains = chains_of(design, arguments.partition, partition_chains)
    models = sorted(glob.glob(os.path.join(arguments.models, "asap7sc7p5t_*_RVT_*.v")))
    if not models:
        raise design_reader.CheckError(f"no cell models in {arguments.models}")
    if not os.path.isfile(arguments.harness):
        raise design_reader.CheckError(f"no harness {arguments.harness}")
except design_reader.CheckError as error:
    sys.exit(design_reader.cannot_run(name, error))

# ------------------------------------------------------------------------------
# Simulation inputs
# ------------------------------------------------------------------------------

copies = []
for number, source in enumerate(sources):
    target = os.path.join(arguments.out, f"netlist{number}.v")
    design_reader.rvt_copy(source, target)
    copies.append(target)

with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as handle:
    handle.write(f"localparam int CHAINS = {len(chains)};\n")
    handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, parity in chains) + "};\n")
    handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(parity) for length, parity in chains) + "};\n")

macro_models = sorted(glob.glob("macros/*.sv"))
with open(os.path.join(arguments.out, "scan_shift.f"), "w") as handle:
    handle.write(f"+incdir+{arguments.out}\n")
    if top_level:
        handle.write("+define+SCAN_TOP\n")
    for path in models + macro_models + copies + [arguments.harness]:
        handle.write(path + "\n")

flops = scan_flops(netlist)
if top_level:
    copies_placed = sum(1 for instance in netlist.instances if instance.cell == arguments.partition)
    flops += copies_placed * scan_flops(inner)
on_chains = sum(length for length, parity in chains)
print(f"Design {netlist.module}: {len(chains)} chains, {on_chains} flops on chains of {flops} scan flops")
for index, (length, parity) in enumerate(chains):
    print(f"  chain {index:2d}: {length:5d} flops, output {'inverted' if parity else 'not inverted'}")
