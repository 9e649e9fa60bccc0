# ==============================================================================
# groute.tcl : global routing and timing repair stage
# ==============================================================================

source flow/common/corners.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $reports/groute_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

# As in the clock tree stage, repair for slew and load sees the scan enable
# as a switching net.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
source flow/common/constraints.tcl
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}[setup_repair_options]
repair_timing -hold -hold_margin $route_hold_margin

# Further modes and margins of a block's own
if {[file exists flow/$block/repair.tcl]} {
  source flow/$block/repair.tcl
}
detailed_placement
global_route -end_incremental

source flow/common/checks.tcl
check_placement -verbose
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Reports with global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area > $reports/groute_summary.rpt
report_clock_latency >> $reports/groute_summary.rpt
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only >> $reports/groute_summary.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/groute_summary.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/groute_paths.rpt

write_db $build/groute.odb
