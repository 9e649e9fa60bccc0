# ==============================================================================
# route.tcl : detailed routing stage
# ==============================================================================

source flow/common/corners.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

write_db $build/route.odb
