# ==============================================================================
# millau_dnm_func.sdc : top constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Reference, loads only the PLL
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# Core clock
# The core clock starts at the PLL output pin, 50 ps after the reference edge,
# so the reference does not propagate through the PLL's bypass arc in this mode.
# 1.1 GHz speed grade: the 100 MHz reference times the divider 11
set core_period 909
create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
set_clock_latency -source 50 [get_clocks core_clk]

# Forwarded clocks
# The header parser and the flow action engine run on these, so the name and
# result budgets count from the two output pins.
create_generated_clock -name name_clk -source [get_pins u_pll/clk_out] -master_clock core_clk -divide_by 1 [get_ports name_clk]
create_generated_clock -name res_clk  -source [get_pins u_pll/clk_out] -master_clock core_clk -divide_by 1 [get_ports res_clk]

# Register port
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# Uncertainty, with 15 ps of PLL jitter in the setup figure
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Names in, name_clk
# ------------------------------------------------------------------------------

set name_inputs [get_ports {name_valid name_first name_last name_bytes[*] name_data[*] name_tag[*]}]
set_input_delay  -clock name_clk -max 400 $name_inputs
set_input_delay  -clock name_clk -min 0   $name_inputs
set_output_delay -clock name_clk -max 400 [get_ports name_ready]
set_output_delay -clock name_clk -min 0   [get_ports name_ready]

# ------------------------------------------------------------------------------
# Results out, res_clk
# ------------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay -clock res_clk -max 350 $result_outputs
set_output_delay -clock res_clk -min 0   $result_outputs
set_input_delay  -clock res_clk -max 350 [get_ports res_ready]
set_input_delay  -clock res_clk -min 0   [get_ports res_ready]

# ------------------------------------------------------------------------------
# Register port, reg_clk
# ------------------------------------------------------------------------------

# The host sends reg_clk with its data, so these count from the clock pin.
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay  -clock reg_clk -max 2500 $register_inputs
set_input_delay  -clock reg_clk -min 0    $register_inputs
set_output_delay -clock reg_clk -max 2500 $register_outputs
set_output_delay -clock reg_clk -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ------------------------------------------------------------------------------

# Both directions pass a synchronized handshake. The data it qualifies must
# settle within one core period, so the bound ignores the two trees.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Crossings from ref_clk
# ------------------------------------------------------------------------------

# The PLL's lock detector runs on the reference clock, and lock is synchronized
# into both domains.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks {core_clk reg_clk}]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {core_clk reg_clk}]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Resets are asynchronous at the pins and enter through reset synchronizers.
# The zero input delays only give the synchronizers' inputs a clock, and the
# bound replaces them. Both delays are added, so that the file can be read
# again once the clock tree stands.
set resets [get_ports {rst_n reg_rst_n}]
set_input_delay -clock core_clk 0 -add_delay $resets
set_input_delay -clock reg_clk 0 -add_delay $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# A power-on reset also clears the synchronizers at once, and the clear
# reaches reg_ack through the port gate. That path gets the budget of a
# register-driven output, one reg_clk period less the output delay.
set_max_delay 5000 -ignore_clock_latency -from $resets -to $register_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Scan data moves only while scan_en is high, which the shift mode times
# against the tester. Here the scan ports are static, so the shift budget of
# 2.5 ns bounds them in place of a setup budget. The delays count from the
# mean register arrival, so that the hold checks they keep are real.
set core_scan_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}
set core_tester     [at_mean_arrival core_clk]
set register_tester [at_mean_arrival reg_clk]
set_input_delay  {*}$core_tester     0 [get_ports $core_scan_in]
set_input_delay  {*}$register_tester 0 [get_ports {scan_in[11]}]
set_output_delay {*}$core_tester     0 [get_ports $core_scan_out]
set_output_delay {*}$register_tester 0 [get_ports {scan_out[11]}]
set_max_delay 2500 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 2500 -ignore_clock_latency -to [get_ports {scan_out[*]}]
