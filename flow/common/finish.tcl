# ==============================================================================
# finish.tcl : fill, checks, final views and sign-off reports
# ==============================================================================

source flow/common/corners.tcl

read_db $build/route.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

filler_placement $fill_cells
global_connect

source flow/common/final.tcl
