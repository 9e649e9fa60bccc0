# ==============================================================================
# views.tcl : abstract and slow-corner timing view of a placed block
# ==============================================================================

source flow/common/libraries.tcl

read_db $build/place.odb

# The constraints leave the clock port undriven for views, because the view
# writer adds the driver's delay to every arc.
set ::writing_timing_views 1
source flow/common/constraints.tcl

# The views rest on placement and estimated wires until the block is routed.
estimate_parasitics -placement
write_timing_model -library_name ${top}_ss $build/${top}_ss.lib
write_abstract_lef -bloat_occupied_layers $build/$top.lef
