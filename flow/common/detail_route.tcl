# ==============================================================================
# detail_route.tcl : detailed routing on the signal layers
# ==============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $drc_report \
  -verbose 1
