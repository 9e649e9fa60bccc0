# ==============================================================================
# views.tcl : abstract or timing view of a routed block
# ==============================================================================

# One corner a session, since a session with several gives every view the
# slow corner's clock to output.
source flow/common/corners.tcl

read_db $build/final.odb

# The constraints leave the clock port undriven for views, because the view
# writer adds the driver's delay to every arc.
set ::writing_timing_views 1
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_spef $build/final.spef

set corner [lindex $corners 0]
if {$::env(FLOW_VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
} else {
  write_timing_model -library_name ${top}_$corner $build/${top}_$corner.lib
}
