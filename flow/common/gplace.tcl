# ==============================================================================
# gplace.tcl : global placement and scan stitch stage
# ==============================================================================

source flow/common/libraries.tcl

read_db $build/floorplan.odb
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[file exists flow/$block/regions.tcl]} {
  source flow/$block/regions.tcl
}
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Chains follow the placement
source flow/scan/scan_stitch.tcl

source flow/common/checks.tcl
check_macros
check_supplies -floorplanning

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $reports/gplace_paths.rpt
report_wns > $reports/gplace_slack.rpt
report_tns >> $reports/gplace_slack.rpt

write_db $build/gplace.odb
write_def $build/gplace.def
write_verilog -remove_cells $tap_master $build/gplace.v
