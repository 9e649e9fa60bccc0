# ==============================================================================
# final.tcl : final checks, database, netlist, parasitics and reports
# ==============================================================================

source flow/common/checks.tcl
check_placement -verbose
check_macros
check_supplies
check_names

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the antenna check finds
# nothing here. It runs so that the flow stays the same on other kits.
check_antennas -report_file $reports/final_antenna.rpt
drt::check_drc -output_file $reports/final_drc.rpt

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $build/final.v
write_sdc $build/final.sdc

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_design_area > $reports/final_summary.rpt
foreach corner $corners {
  set summary [open $reports/final_summary.rpt a]
  puts $summary "\nCorner $corner\n"
  close $summary
  report_clock_latency -corner $corner >> $reports/final_summary.rpt
  report_clock_skew -corner $corner >> $reports/final_summary.rpt
  report_checks -path_delay min_max -corner $corner -format slack_only >> $reports/final_summary.rpt
}
report_tns -max >> $reports/final_summary.rpt
report_tns -min >> $reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.rpt

report_checks -path_delay max -group_path_count 10 -format end > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/final_paths.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} >> $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout} >> $reports/final_paths.rpt
