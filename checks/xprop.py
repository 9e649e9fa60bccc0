# ==============================================================================
# xprop.py : four-state reset simulation of the top, inputs and verdict
# ==============================================================================

import argparse
import glob
import json
import os
import sys

import design_reader

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

files = commands.add_parser("files", help="write the file list of the run")
files.add_argument("--design", default="design.json")
files.add_argument("--harness", default="tests/xprop_tb.sv")
files.add_argument("--gate-model", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell",
                                                        "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
                   help="kit model file holding the clock gate cell")
files.add_argument("--out", required=True)

judge = commands.add_parser("judge", help="read the simulation log")
judge.add_argument("--log", required=True)
judge.add_argument("--status", type=int, required=True)

arguments = parser.parse_args()

name = "four-state reset"

# ------------------------------------------------------------------------------
# File list: RTL of the top, macro models, the kit's clock gate, harness
# ------------------------------------------------------------------------------

if arguments.command == "files":
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(design_reader.cannot_run(name, f"{arguments.design}: {error}"))
    paths = list(design.get("files", [])) + sorted(glob.glob("macros/*.sv"))
    paths += [arguments.gate_model, arguments.harness]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or not design.get("files"):
        sys.exit(design_reader.cannot_run(name, "missing " + (", ".join(missing) or "RTL file list")))
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(paths) + "\n")
    sys.exit(0)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if not os.path.isfile(arguments.log):
    sys.exit(design_reader.cannot_run(name, f"no log {arguments.log}"))
with open(arguments.log) as handle:
    lines = handle.read().splitlines()

errors = [line for line in lines if "xprop:" in line]
for line in errors[:10]:
    print(line)
summary = [line for line in lines if line.startswith(("XPROP PASS", "XPROP FAIL"))]
if not summary:
    sys.exit(design_reader.cannot_run(name, f"the simulation ended without a result, status "
                                            f"{arguments.status}, see {arguments.log}"))

print("Rule: name_ready, res_valid, reg_ack, reg_err, name_clk, res_clk and scan_out are never X or Z")
print("once their domain's reset has taken effect (3 reg_clk edges after power-on for the register")
print("side, the forwarded clocks and scan_out, 2 core_clk edges after the PLL starts for the core side).")
print("No gated register group with a reset value is X or Z when name_ready rises and at the end, and")
print("each of their gates gives a rising edge from a known 0 to a known 1 while the core is in reset.")

passed = summary[-1].startswith("XPROP PASS") and arguments.status == 0 and not errors
figure = summary[-1].split(":", 1)[1].strip()
sys.exit(design_reader.verdict(name, passed, f"{figure}, simulator status {arguments.status}"))
