# ==============================================================================
# repair.tcl : top hold repair in both modes on global routes
# ==============================================================================

proc mode_parasitics {} {
  estimate_parasitics -global_routing
}
source flow/common/modes.tcl

mode_parasitics
repair_timing -hold -hold_margin $route_hold_margin

# Reports of the stage name the first mode's corners.
set_mode $first_mode
