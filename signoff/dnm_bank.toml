# ==============================================================================
# dnm_bank.toml : sign-off configuration of the bank partition
# ==============================================================================

include = "signoff/dnm_bank.limits.toml"
design  = "designs/dnm_bank.json"

[files]
synth = "build/dnm_bank/synth.v"
def   = "build/dnm_bank/final.def"
gds   = "build/dnm_bank/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/dnm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/dnm_bank_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# The top's macros, for the top-level testbench that tests the partition
# where it stands
[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "pll_1g"
lef   = "macros/pll_1g.lef"
lib   = { slow = "macros/pll_1g_ss.lib", typical = "macros/pll_1g_tt.lib", fast = "macros/pll_1g_ff.lib" }
model = ["macros/pll_1g.sv"]

# ------------------------------------------------------------------------------
# Port budgets, one set for all four placements (plan, partition port budgets):
# the outside of each input takes 340 ps and of each output 300 ps of the
# 909 ps cycle, and of the reset 400 ps
# ------------------------------------------------------------------------------
[[timing.port]]
name     = ["l*_req_*", "tbl_valid", "tbl_we", "tbl_addr", "tbl_wdata"]
input_ns = [0.0, 0.34]

[[timing.port]]
name      = ["l*_rsp_*", "tbl_rvalid", "tbl_rdata"]
output_ns = [0.0, 0.30]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["rst_n", "scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Release 4.1 keeps release 4.0's partition, rebuilt from the same inputs,
# and holds it, as release 4.0 did, to release 3.1's ports, pins and outline
# ------------------------------------------------------------------------------
[frozen]
start = "build/release_3.1/src/build/dnm_bank/final.def"
keep  = ["ports", "pins", "outline"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload's activity is counted from its first name, after the divider
# sequence to 11 and the table load
[power]
from_ns = "traffic_start_ns"
