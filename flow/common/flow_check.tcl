# ==============================================================================
# flow_check.tcl : constraint, macro and supply checks of a stage
# ==============================================================================

source flow/common/libraries.tcl

set stage $::env(FLOW_CHECK_STAGE)
read_db $build/$stage.odb
source flow/common/constraints.tcl

source flow/common/checks.tcl
check_constraints $reports/${stage}_constraints.rpt
check_macros
check_supplies -floorplanning
