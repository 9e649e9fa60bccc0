# ==============================================================================
# millau_dnm.toml : sign-off configuration of the top
# ==============================================================================

include = "signoff/millau_dnm.limits.toml"
design  = "design.json"

[files]
synth = "build/millau_dnm/synth.v"
def   = "build/millau_dnm/final.def"
gds   = "build/millau_dnm/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/millau_dnm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/millau_dnm_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "pll_1g"
lef   = "macros/pll_1g.lef"
lib   = { slow = "macros/pll_1g_ss.lib", typical = "macros/pll_1g_tt.lib", fast = "macros/pll_1g_ff.lib" }
model = ["macros/pll_1g.sv"]

[[macro]]
name = "dnm_bank"
lef  = "build/dnm_bank/dnm_bank.lef"
gds  = "build/dnm_bank/final.gds"
lib  = { slow = "build/dnm_bank/dnm_bank_ss.lib", typical = "build/dnm_bank/dnm_bank_tt.lib", fast = "build/dnm_bank/dnm_bank_ff.lib" }

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
to     = ["u_resets.u_core_sync.meta", "u_resets.u_core_sync.stable", "u_resets.u_reg_sync.meta", "u_resets.u_reg_sync.stable", "u_resets.u_por_sync.meta", "u_resets.u_por_sync.stable"]
modes  = ["func"]
reason = "the reset pins reach only the three reset synchronizers, as their data and as the power-on clear"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.pll_state"]
to       = ["u_resets.u_core_sync.meta"]
gated_by = ["u_pll.lock"]
reason   = "stop request (PLL control state bit 0) into the core reset synchronizer, joined with the lock; the lock falls only while the request is high and rises only while it is low, so the join cannot pulse high"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_pll.lock"]
to       = ["u_resets.u_core_sync.meta"]
gated_by = ["u_regs.pll_state"]
reason   = "lock into the core reset synchronizer, joined with the stop request as above"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_seq", "u_regs.realign_ack", "u_regs.answer_seq", "u_resets.u_core_sync.stable", "u_pll.lock", "u_regs.align_state", "u_resets.por_state"]
reason = "request and answer toggles, realign handshake, core reset, lock and power-on request, each a single register bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cross_we", "u_regs.cross_addr", "u_regs.cross_wdata"]
reason = "request word held from the toggle of request_seq until its answer returns"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_err", "u_regs.response_rdata"]
reason = "response word held from the toggle of answer_seq until the next request"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs, read only in shift mode; scan_en is 0 in func"

# ------------------------------------------------------------------------------
# Release 3.1 is release 3.0's layout through the ECO stage
# ------------------------------------------------------------------------------
[frozen]
start  = "build/release_3.0/src/build/millau_dnm/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_25248_", "_24747_"]
reason = "the two cells of the released cones of u_regs.align_state[0] and u_regs.reg_rdata[0] that the ECO's new cones leave without a load, which the stage removes"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload's activity is counted from its first name, after the divider
# sequence to 11 and the table load
[power]
from_ns = "traffic_start_ns"
