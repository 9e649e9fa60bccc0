# ==============================================================================
# place.tcl : repair and detailed placement stage
# ==============================================================================

source flow/common/libraries.tcl

read_db $build/gplace.odb
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
detailed_placement

# Legalization moves the cells that global placement left over the SRAM band
# by up to the SRAM height, so their nets are repaired a second time.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

source flow/common/checks.tcl
check_placement -verbose
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Reports at the slow corner with estimated wires
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
  >> $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/place_paths.rpt

report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
report_design_area > $reports/place_area.rpt

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells $tap_master $build/place.v
