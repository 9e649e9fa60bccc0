# ==============================================================================
# route.tcl : detailed routing stage
# ==============================================================================

source flow/common/corners.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set drc_report $reports/route_drc.rpt
source flow/common/detail_route.tcl

write_db $build/route.odb
