# ==============================================================================
# clock_gates_netlist.py : clock gate probes of the routed netlists
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import design_reader

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/millau_dnm/final.v")
parser.add_argument("--partition-netlist", default="build/dnm_bank/final.v")
parser.add_argument("--partition", default="dnm_bank")
parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/verilog/stdcell"))
parser.add_argument("--harness", default="tests/clock_gates_netlist_tb.sv")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

name = "clock gates on the netlists"

# ------------------------------------------------------------------------------
# Gates of the RTL run, in its order
# ------------------------------------------------------------------------------

# (gate instance, memory instance, memory enable pin) below the top; the edge
# SRAM gates below each partition copy
COPIES = 4
EDGE_SRAMS = 8
top_memories = [("u_complete.u_act0.u_clock_gate", "u_complete.u_act0.u_macro", "ce_in"),
                ("u_complete.u_act1.u_clock_gate", "u_complete.u_act1.u_macro", "ce_in")]
for ram in ("u_walk", "u_ctx0", "u_ctx1", "u_ctx2", "u_ctx3"):
    top_memories.append((f"u_sched.{ram}.u_write_gate", f"u_sched.{ram}.u_macro", "wen_in"))
    top_memories.append((f"u_sched.{ram}.u_read_gate", f"u_sched.{ram}.u_macro", "ren_in"))

register_gates = [
    "u_complete.u_queue_gate", "u_front.u_queue.u_entries.g_entry_gate.u_entry_gate",
    "u_front.u_window.u_tag_gate", "u_regs.u_request_gate", "u_regs.u_response_gate",
    "u_sched.u_depth_gate", "u_sched.u_ready_gate", "u_sched.u_issue_rowop_gate",
    "u_sched.u_edge_error_gate", "u_sched.u_launch.g_entry_gate.u_entry_gate",
    "u_sched.u_pick.u_above_gate", "u_table.u_row_data_gate", "u_table.u_fence_gate",
    "u_table.u_action_wdata_gate", "u_table.u_action_request_gate", "u_table.u_rowop_key_gate",
    "u_table.u_row_wdata_gate", "u_table.u_rowop_outstanding_gate", "u_table.u_hash_seed_gate",
    "u_table.u_edge0_lo_gate", "u_table.u_edge0_hi_gate", "u_table.u_edge1_lo_gate",
    "u_table.u_edge1_hi_gate", "u_table.u_action_data_gate", "u_table.u_response_gate",
    "u_table.u_names_in_gate", "u_table.u_results_out_gate", "u_table.u_ecc_corrected_gate",
    "u_table.u_ecc_uncorrected_gate", "u_table.u_ecc_last_gate"]

# Register gates whose stated enable holds the core reset
reset_term_gates = [
    "u_sched.u_ready_gate", "u_sched.u_pick.u_above_gate", "u_table.u_row_data_gate", "u_table.u_fence_gate",
    "u_table.u_action_request_gate", "u_table.u_rowop_key_gate", "u_table.u_rowop_outstanding_gate",
    "u_table.u_hash_seed_gate", "u_table.u_edge0_lo_gate", "u_table.u_edge0_hi_gate", "u_table.u_edge1_lo_gate",
    "u_table.u_edge1_hi_gate", "u_table.u_action_data_gate", "u_table.u_response_gate", "u_table.u_names_in_gate",
    "u_table.u_results_out_gate", "u_table.u_ecc_corrected_gate", "u_table.u_ecc_uncorrected_gate",
    "u_table.u_ecc_last_gate"]

# Gates named by the harness's own stated enables
named_gates = {"WALK_WRITE_GATE": "u_sched.u_walk.u_write_gate", "WALK_READ_GATE": "u_sched.u_walk.u_read_gate",
               "DEPTH_GATE": "u_sched.u_depth_gate", "READY_GATE": "u_sched.u_ready_gate",
               "QUEUE_GATE": "u_complete.u_queue_gate", "FENCE_GATE": "u_table.u_fence_gate",
               "ROW_WDATA_GATE": "u_table.u_row_wdata_gate", "HASH_SEED_GATE": "u_table.u_hash_seed_gate",
               "EDGE0_LO_GATE": "u_table.u_edge0_lo_gate", "EDGE0_HI_GATE": "u_table.u_edge0_hi_gate",
               "EDGE1_LO_GATE": "u_table.u_edge1_lo_gate", "EDGE1_HI_GATE": "u_table.u_edge1_hi_gate",
               "ACTION_DATA_GATE": "u_table.u_action_data_gate", "NAMES_IN_GATE": "u_table.u_names_in_gate",
               "RESULTS_OUT_GATE": "u_table.u_results_out_gate", "CORRECTED_GATE": "u_table.u_ecc_corrected_gate",
               "UNCORRECTED_GATE": "u_table.u_ecc_uncorrected_gate", "ECC_LAST_GATE": "u_table.u_ecc_last_gate"}

# Registers kept by name that those enables read: (wire, register, width)
kept_registers = [
    ("table_access_pending", "u_table.access_pending", 1), ("table_access_sel", "u_table.access_sel", 5),
    ("table_op_state", "u_table.op_state", 4), ("regs_creq_we", "u_regs.creq_we", 1),
    ("sched_complete_valid", "u_sched.complete_valid_q", 2), ("sched_edge_corrected", "u_sched.edge_corrected_q", 2),
    ("sched_edge_uncorrected", "u_sched.edge_uncorrected_q", 2),
    ("sched_edge_err_valid", "u_sched.edge_err_valid_q", 1), ("front_name_accepted", "u_front.name_accepted", 1),
    ("complete_result_sent", "u_complete.result_sent_q", 1),
    ("complete_act_corrected", "u_complete.act_corrected_q", 1),
    ("complete_act_uncorrected", "u_complete.act_uncorrected_q", 1),
    ("complete_act_rvalid", "u_complete.act_rvalid_q", 1)]

gate_cell = re.compile(r"^ICG")


def escaped(path):
    return "\\" + path + " "


def gate_of(netlist, gate):
    for instance in netlist.instances:
        if instance.name == gate + ".u_icg":
            if not gate_cell.match(instance.cell):
                raise design_reader.CheckError(f"{gate}.u_icg is a {instance.cell}, not a clock gate cell")
            for pin in ("CLK", "ENA", "SE", "GCLK"):
                if pin not in instance.pins:
                    raise design_reader.CheckError(f"{gate}.u_icg has no {pin} pin")
            return instance
    raise design_reader.CheckError(f"{netlist.module} has no gate {gate}.u_icg")


# The output of a register bit, named register$CELL_TYPE by synthesis, with
# QN taken back to the register's own polarity
def register_output(netlist, register):
    for instance in netlist.instances:
        if instance.name.startswith(register + "$"):
            if "Q" in instance.pins:
                return f"dut.{escaped(instance.name)}.Q"
            if "QN" in instance.pins:
                return f"!dut.{escaped(instance.name)}.QN"
            raise design_reader.CheckError(f"register {instance.name} has no Q or QN pin")
    raise design_reader.CheckError(f"{netlist.module} has no register {register}")


def memory_of(netlist, memory, pin):
    for instance in netlist.instances:
        if instance.name == memory:
            if pin not in instance.pins:
                raise design_reader.CheckError(f"{memory} has no pin {pin}")
            return instance
    raise design_reader.CheckError(f"{netlist.module} has no memory {memory}")


try:
    top = design_reader.read_netlist(arguments.netlist)
    partition = design_reader.read_netlist(arguments.partition_netlist, arguments.partition)
    copies = sorted(instance.name for instance in top.instances if instance.cell == arguments.partition)
    if copies != [f"u_bank{p}" for p in range(COPIES)]:
        raise design_reader.CheckError(f"{top.module} places {', '.join(copies) or 'no'} {arguments.partition}")

    # (label, scope, gate, memory instance or None, memory pin, stated enable index or -1)
    gates = []
    for p in range(COPIES):
        for ram in range(EDGE_SRAMS):
            gate = f"u_ram{ram}.u_clock_gate"
            gate_of(partition, gate)
            memory_of(partition, f"u_ram{ram}.u_macro", "ce_in")
            gates.append((f"u_bank{p}.{gate}", f"dut.u_bank{p}.", gate, f"u_ram{ram}.u_macro", "ce_in",
                          len(gates)))
    for gate, memory, pin in top_memories:
        gate_of(top, gate)
        memory_of(top, memory, pin)
        gates.append((gate, "dut.", gate, memory, pin, -1))
    for gate in register_gates:
        gate_of(top, gate)
        gates.append((gate, "dut.", gate, None, None, -1))

    # the partition's own register gates, which the RTL run leaves out
    named = {gate for label, scope, gate, memory, pin, stated in gates if scope != "dut."}
    extra = sorted(instance.name[:-len(".u_icg")] for instance in partition.instances
                   if gate_cell.match(instance.cell) and instance.name.endswith(".u_icg")
                   and instance.name[:-len(".u_icg")] not in named)
    for p in range(COPIES):
        for gate in extra:
            gates.append((f"u_bank{p}.{gate}", f"dut.u_bank{p}.", gate, None, None, -1))
    unnamed = [instance.name for instance in top.instances + partition.instances
               if gate_cell.match(instance.cell) and not instance.name.endswith(".u_icg")]
    if unnamed:
        raise design_reader.CheckError(f"clock gate cells outside a gate wrapper: {', '.join(unnamed[:5])}")

    outputs = []
    for wire, register, width in kept_registers:
        for bit in range(width):
            outputs.append((wire, width, bit, register_output(top, register if width == 1 else f"{register}[{bit}]")))

    models = sorted(glob.glob(os.path.join(arguments.models, "asap7sc7p5t_*_RVT_*.v")))
    if not models:
        raise design_reader.CheckError(f"no cell models in {arguments.models}")
    for path in (arguments.harness, "tests/dnm_harness.svh"):
        if not os.path.isfile(path):
            raise design_reader.CheckError(f"no harness file {path}")
except design_reader.CheckError as error:
    sys.exit(design_reader.cannot_run(name, error))

# ------------------------------------------------------------------------------
# Simulation inputs
# ------------------------------------------------------------------------------

os.makedirs(arguments.out, exist_ok=True)
copies = []
for number, source in enumerate([arguments.netlist, arguments.partition_netlist]):
    target = os.path.join(arguments.out, f"netlist{number}.v")
    design_reader.rvt_copy(source, target)
    copies.append(target)

port_gates = sum(1 for gate in gates if gate[5] >= 0)
memory_gates = sum(1 for gate in gates if gate[3] is not None)
with open(os.path.join(arguments.out, "gate_probes.svh"), "w") as handle:
    handle.write(f"localparam int GATES = {len(gates)};\n")
    handle.write(f"localparam int PORT_GATES = {port_gates};\n")
    handle.write(f"localparam int MEMORY_GATES = {memory_gates};\n")
    labels = [gate[0] for gate in gates]
    for constant, gate in named_gates.items():
        handle.write(f"localparam int {constant} = {labels.index(gate)};\n")
    mask = "".join("1" if label in reset_term_gates else "0" for label in reversed(labels))
    handle.write(f"localparam bit [GATES-1:0] RESET_TERM = {len(labels)}'b{mask};\n\n")
    for signal in ("gate_clock", "gate_enable", "gate_test", "gated_clock", "memory_enable"):
        handle.write(f"wire [GATES-1:0] {signal};\n")
    handle.write("string gate_name [GATES];\n\n")
    for wire, width, bit, output in outputs:
        if bit == 0:
            handle.write(f"wire [{width - 1}:0] {wire};\n" if width > 1 else f"wire {wire};\n")
        handle.write(f"assign {wire}{f'[{bit}]' if width > 1 else ''} = {output};\n")
    handle.write("\n")
    for index, (label, scope, gate, memory, pin, stated) in enumerate(gates):
        cell = scope + escaped(gate + ".u_icg")
        handle.write(f"initial gate_name[{index}] = \"{label}\";\n")
        for signal, cell_pin in (("gate_clock", "CLK"), ("gate_enable", "ENA"), ("gate_test", "SE"),
                                 ("gated_clock", "GCLK")):
            handle.write(f"assign {signal}[{index}] = {cell}.{cell_pin};\n")
        if memory is None:
            handle.write(f"assign memory_enable[{index}] = 1'b0;\n")
        else:
            handle.write(f"assign memory_enable[{index}] = {scope}{escaped(memory)}.{pin};\n")
    handle.write("\n")

macro_models = sorted(glob.glob("macros/*.sv"))
with open(os.path.join(arguments.out, "clock_gates_netlist.f"), "w") as handle:
    handle.write(f"+incdir+{arguments.out}\n+incdir+tb\n+incdir+tests\n")
    for path in models + macro_models + copies + [arguments.harness]:
        handle.write(path + "\n")

print(f"Netlists {top.module} and {partition.module}: {len(gates)} clock gates probed, {port_gates} with stated "
      f"enables from the partition ports, {memory_gates} with a memory enable pin, {len(reset_term_gates)} with a "
      f"reset term, {len(extra) * COPIES} partition register gates beyond the RTL run")
