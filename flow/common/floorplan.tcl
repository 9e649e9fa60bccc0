# ==============================================================================
# floorplan.tcl : floorplan stage driver
# ==============================================================================

source flow/common/libraries.tcl

read_verilog $build/synth.v
link_design $top
source flow/common/constraints.tcl

# Outline, macros, pins and taps, then the grid
source flow/$block/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$block/pdn.tcl

# Scan flops replace the plain ones before placement sizes anything
source flow/scan/scan_swap.tcl
global_connect

source flow/common/checks.tcl
check_macros
check_supplies -floorplanning

write_db $build/floorplan.odb
write_def $build/floorplan.def
