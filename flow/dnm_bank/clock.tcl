# ==============================================================================
# clock.tcl : bank partition clock tree and SRAM clock taps
# ==============================================================================

set block_db [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# SRAM clock pins off the tree
set macro_pins {}
foreach inst [$block_db getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_clock_pins $master_name]} {
    foreach pin_name [dict get $macro_clock_pins $master_name] {
      set iterm [$inst findITerm $pin_name]
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Arrivals on the new tree
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Tree nets that reach the clock port through tree buffers alone, so that no
# clock gate lies between the port and the tap
set clock_net [[$block_db findBTerm $clock_port] getNet]
set tree_drivers {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} {
    continue
  }
  set driver $inst
  while {$driver ne "NULL" && [[$driver getMaster] getName] eq $clock_buffer} {
    set net [[$driver findITerm A] getNet]
    if {$net eq $clock_net} {
      break
    }
    set output [$net getFirstOutput]
    set driver [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
  }
  if {$driver ne "NULL" && [[$driver getMaster] getName] eq $clock_buffer} {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend tree_drivers [list $inst $arrival]
  }
}

# Mean register arrival
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $macro_clock_pins [get_property [$pin instance] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Each micron of wire to the tap is counted as one picosecond. The tap
# buffer stands just above the SRAM's clock pin, in the first row over the
# SRAM band, and detailed placement makes it legal.
set tap_master [[ord::get_db] findMaster $clock_buffer]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_cost inf
  foreach candidate $tree_drivers {
    lassign $candidate driver arrival
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival + $macro_tap_delay - $target) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net [[$driver findITerm Y] getNet]
    }
  }

  set name [string map {. _ / _} "clktap_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  set tap [odb::dbInst_create $block_db $tap_master $name]
  set tap_net [odb::dbNet_create $block_db ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $best_net
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  $tap setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 2.0]}]
  $tap setPlacementStatus PLACED
  utl::info FLW 40 "[[$iterm getInst] getName] clocked from [$best_net getName]"
}
global_connect
detailed_placement
