# ==============================================================================
# dnm_bank_func.sdc : bank partition constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# 1.1 GHz speed grade
set core_period 909
create_clock -name core_clk -period $core_period [get_ports clk]

# Uncertainty, with 15 ps of PLL jitter in the setup figure
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Edge SRAMs, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set data_inputs [get_ports {rst_n scan_en scan_in[*] l*_req_* tbl_valid tbl_we tbl_addr[*] tbl_wdata[*]}]

# Leave the ports undriven while the timing views are written, because the
# view writer adds the driver's delay to every arc.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# An output crosses the action SRAM and, in the lower copies, the PLL
# keep-out before the top can buffer it: about 50 um of wire.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Lookup channels and table bus
# ------------------------------------------------------------------------------

# Budgets against the station registers at the top. One set holds in all four
# placements (lower and upper, R0 and MY).
#
#   Worst route: a lower copy's request input at the foot of its span to
#   its station above the PLL keep-out, across the action SRAM. The top's
#   layout at 0.909 ns measured 316 ps there (u_bank3 l0_req_op[0]: station
#   clock to output 95 ps, three cells of 40 ps, 62 um of wire at 0.62 ps/um,
#   the 5% derate and 50 ps of skew between the station clock and the
#   partition's mean arrival), and 187 ps on its worst output route.
#   Inputs get 340 ps, which keeps 24 ps over the worst route and leaves
#   569 ps inside for the fan-out to four SRAMs (50 ps setup and their hold
#   buffers). Outputs get 300 ps, which leaves 609 ps inside for a response
#   register at each output.
#   Hold: -min 0 both ways. Station clock to output at FF is 35 ps, which
#   covers the 30 ps of skew allowed at port registers.
set station [at_mean_arrival core_clk]

set requests [get_ports {l*_req_* tbl_valid tbl_we tbl_addr[*] tbl_wdata[*]}]
set_input_delay {*}$station -max 340 $requests
set_input_delay {*}$station -min 0   $requests

set responses [get_ports {l*_rsp_* tbl_rvalid tbl_rdata[*]}]
set_output_delay {*}$station -max 300 $responses
set_output_delay {*}$station -min 0   $responses

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# The top's core reset synchronizer reaches all four partitions through its
# own buffer tree, so the reset gets a larger share of the cycle. Its worst
# route came to 380 ps after the partition's mean register arrival at SS in
# release 3.1's top and to 329 ps in release 4.0's, both to u_bank2, so
# 400 ps keeps 20 ps over the worst of them. The reset enters the SRAM chip enables and the staging
# gates' enables at the edge that samples it (interface specification,
# section 9.5), so every picosecond of the budget comes off those paths.
set_input_delay {*}$station -max 400 [get_ports rst_n]
set_input_delay {*}$station -min 0   [get_ports rst_n]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Scan data moves only while scan_en is high, which the shift mode times
# against the top's pins. Here the scan ports are static, so a bound replaces
# their setup budget, and the zero delays keep their hold checks.
set_input_delay  -clock core_clk 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk 0 [get_ports {scan_out[*]}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
