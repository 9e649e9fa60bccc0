# ==============================================================================
# millau_dnm_shift.sdc : top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Scan clock
# The tester drives ref_clk, and the PLL passes it to clk_out through its
# bypass arc, so every core register shifts on this clock.
create_clock -name scan_clk -period 10000 [get_ports ref_clk]

# Forwarded clocks
# In this mode the two output pins carry the scan clock.
create_generated_clock -name name_clk -source [get_ports ref_clk] -master_clock scan_clk -divide_by 1 [get_ports name_clk]
create_generated_clock -name res_clk  -source [get_ports ref_clk] -master_clock scan_clk -divide_by 1 [get_ports res_clk]

# Register-domain chain
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds both test controls high. test_mode also holds the PLL in
# reset and bypass, and opens every clock gate through scan_en.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# test_mode holds the PLL in reset, and a PLL in reset keeps lock low, so the
# lock pin is no launch point while the chains shift.
set_case_analysis 0 [get_pins u_pll/lock]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories with a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# The edge SRAMs are present only when the partitions are read flat.
set edge_srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $edge_srams] > 0} {
  set_timing_derate -early 0.90 -cell_delay $edge_srams
  set_timing_derate -late  1.10 -cell_delay $edge_srams
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core-domain ports, scan_clk
# ------------------------------------------------------------------------------

set tester [at_mean_arrival scan_clk]

# Core-domain chains
set core_scan_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}

set_input_delay {*}$tester -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$tester -min 0    [get_ports $core_scan_in]
set_output_delay {*}$tester -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$tester -min 0    [get_ports $core_scan_out]

# The header parser and the flow action engine still run on the two forwarded
# clocks, so their ports count from the output pins as in the functional mode.
set name_inputs [get_ports {name_valid name_first name_last name_bytes[*] name_data[*] name_tag[*]}]
set_input_delay  -clock name_clk -max 2500 $name_inputs
set_input_delay  -clock name_clk -min 0    $name_inputs
set_output_delay -clock name_clk -max 2500 [get_ports name_ready]
set_output_delay -clock name_clk -min 0    [get_ports name_ready]

set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay -clock res_clk -max 2500 $result_outputs
set_output_delay -clock res_clk -min 0    $result_outputs
set_input_delay  -clock res_clk -max 2500 [get_ports res_ready]
set_input_delay  -clock res_clk -min 0    [get_ports res_ready]

# ------------------------------------------------------------------------------
# Register-domain ports, reg_clk
# ------------------------------------------------------------------------------

set register_tester [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[11]}]
set_input_delay {*}$register_tester -max 2500 $register_inputs
set_input_delay {*}$register_tester -min 0    $register_inputs

set register_outputs [get_ports {reg_ack reg_err reg_rdata[*] scan_out[11]}]
set_output_delay {*}$register_tester -max 2500 $register_outputs
set_output_delay {*}$register_tester -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The tester holds both resets steady while it shifts. The reset synchronizers
# are bypassed in test mode and each reset reaches both domains, so the raw
# trees are bounded by the shift budget and not timed against either clock.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 2500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Through the bypassed synchronizers a reset also reaches the gates of the
# three handshake outputs. That path runs from tester to tester like any
# other port-to-port path, so it gets the period less the input budget, and
# the output budget is taken off in turn.
set_max_delay 7500 -ignore_clock_latency -from $resets -to [get_ports {name_ready res_valid reg_ack}]

# ------------------------------------------------------------------------------
# Crossings between scan_clk and reg_clk
# ------------------------------------------------------------------------------

# No chain crosses between the two domains. The functional crossings still
# end on synchronizers, so they keep the functional mode's bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks scan_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]
