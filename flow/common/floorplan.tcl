# ==============================================================================
# floorplan.tcl : floorplan stage driver
# ==============================================================================

source flow/common/libraries.tcl

read_verilog $build/synth.v
link_design $top
source flow/common/constraints.tcl

# Pins where a pin map of a released layout has them, one place_pin each.
# Returns 0 when the block has no map.
proc place_mapped_pins {pin_map} {
  if {![file exists $pin_map]} {
    return 0
  }
  set handle [open $pin_map]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
      continue
    }
    lassign [split $line ,] name layer x y width depth
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $depth]
  }
  close $handle
  return 1
}

# Every signal port has a place
proc check_pins_placed {} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
      utl::error FLW 44 "pin [$port getName] has no place"
    }
  }
}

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
