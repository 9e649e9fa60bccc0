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
# Release 4.1 is laid out from RTL on release 4.0's outline and pins
# ------------------------------------------------------------------------------
[frozen]
start = "build/release_4.0/src/build/millau_dnm/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload's activity is counted from its first name, after the divider
# sequence to 11 and the table load
[power]
from_ns = "traffic_start_ns"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
# Arms that the clock gates rule out in mission mode. Each register group
# below is clocked only through its own gate, whose enable is the group's
# reset or load condition, so the gated clock never rises in a cycle that
# takes the arm. Every bench run holds scan_en at 0. An exclusion leaves out
# every point of the source line it matches, so an arm whose line text is
# repeated elsewhere in its module stays in the count.
[[coverage.exclude]]
module = "dnm_complete"
text   = ["if (queue_push != 2'd0) begin"]
reason = "u_queue_gate opens on complete_valid[0] || complete_valid[1] (line 96), which is queue_push != 0, so the queue entries are never clocked without a push"

[[coverage.exclude]]
module = "dnm_round_robin"
text   = ["end else if (advance && grant_valid) begin"]
reason = "u_above_gate opens on !rst_n || (advance && grant_valid) (line 49), the two arms of the pointer register"

[[coverage.exclude]]
module = "dnm_sched"
text   = ["if (lane_rowop) begin"]
reason = "u_issue_rowop_gate opens on lane_rowop (line 358), the condition of the row operation fields' only arm at line 364"

[[coverage.exclude]]
module = "dnm_sched"
text   = ["if (|lookup_uncorrected) begin"]
reason = "u_edge_error_gate opens on lookup_uncorrected[0] || lookup_uncorrected[1] (line 800), the condition of the error location's only arm at line 806"

[[coverage.exclude]]
module = "dnm_table"
text   = ["end else if (!creq_valid) begin"]
reason = "u_response_gate opens on !rst_n || respond (line 249), and respond requires !creq_valid, so the response fields are never clocked out of reset with creq_valid high"

[[coverage.exclude]]
module = "dnm_table"
text   = ["end else if (write_hash_seed) begin", "end else if (write_edge0_lo) begin", "end else if (write_edge0_hi) begin", "end else if (write_edge1_lo) begin", "end else if (write_edge1_hi) begin"]
reason = "u_hash_seed_gate and u_edge*_gate open on !rst_n or the register's own write (lines 305 to 344), the two arms of each register"

[[coverage.exclude]]
module = "dnm_table"
text   = ["end else if (write_action_data) begin"]
reason = "u_action_data_gate opens on !rst_n || write_action_data || action_load (line 382), the three arms of ACTION_DATA"

[[coverage.exclude]]
module = "dnm_table"
text   = ["end else if (row_load) begin"]
reason = "u_row_data_gate opens on !rst_n || row_load (line 410), the two arms of the ROW_DATA words"

[[coverage.exclude]]
module = "dnm_table"
text   = ["end else if (command_start && !command_now && (access_sel == SEL_ROW_CMD)) begin"]
reason = "u_rowop_key_gate opens on rowop_key_load (line 623), whose only terms in OP_IDLE out of reset are sweep_busy and a row command start, the two arms at lines 639 and 641"

[[coverage.exclude]]
module = "dnm_table"
text   = ["end else if (action_start) begin"]
reason = "u_action_request_gate opens on !rst_n || action_start (line 659), the two arms of the action request"

[[coverage.exclude]]
module = "dnm_table"
text   = ["if (command_start && (access_sel == SEL_ACTION_CMD)) begin"]
reason = "u_action_wdata_gate opens on action_start (line 677), which is command_start && (access_sel == SEL_ACTION_CMD), the only arm at line 683"

[[coverage.exclude]]
module = "dnm_table"
text   = ["if (op_state == OP_STAGE_WRITE) begin"]
reason = "u_row_wdata_gate opens on op_state == OP_STAGE_WRITE (line 690), the only arm at line 696"

[[coverage.exclude]]
module = "dnm_table"
text   = ["end else if (edge_err_valid) begin"]
reason = "u_ecc_last_gate opens on !rst_n || edge_err_valid (line 854), the two arms of ECC_LAST"

[[coverage.exclude]]
module = "dnm_regs"
text   = ["end else if (response_answer) begin"]
reason = "u_response_gate opens on response_abandon || response_answer (line 375), the two arms of the response fields, so they are never clocked with both false"
