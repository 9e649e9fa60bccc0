# ==============================================================================
# dnm_bank_shift.sdc : bank partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Lookup channels and table bus
# ------------------------------------------------------------------------------

# The station registers shift on the same clock, so the functional budgets stand.
set station [at_mean_arrival scan_clk]

set requests [get_ports {l*_req_* tbl_valid tbl_we tbl_addr[*] tbl_wdata[*]}]
set_input_delay {*}$station -max 350 $requests
set_input_delay {*}$station -min 0   $requests

set responses [get_ports {l*_rsp_* tbl_rvalid tbl_rdata[*]}]
set_output_delay {*}$station -max 350 $responses
set_output_delay {*}$station -min 0   $responses

# ------------------------------------------------------------------------------
# Scan ports and reset
# ------------------------------------------------------------------------------

# These come straight from the top's pins: the tester's 2500 ps plus up to
# 500 ps across the top.
set top_pins_in [get_ports {scan_in[*] rst_n}]
set_input_delay {*}$station -max 3000 $top_pins_in
set_input_delay {*}$station -min 0    $top_pins_in

set_output_delay {*}$station -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$station -min 0    [get_ports {scan_out[*]}]
