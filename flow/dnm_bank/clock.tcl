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

# Mean register arrival, late at the slow corner and early at the fast one
set late_arrivals {}
set early_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $macro_clock_pins [get_property [$pin instance] ref_name]]} {
    lappend late_arrivals [get_property $pin arrival_max_rise]
    lappend early_arrivals [get_property $pin arrival_min_rise]
  }
}
set late_mean [expr {[tcl::mathop::+ {*}$late_arrivals] / [llength $late_arrivals]}]
set early_mean [expr {[tcl::mathop::+ {*}$early_arrivals] / [llength $early_arrivals]}]

# The SRAMs' aim lies the lead before the mean, and before the early mean in
# proportion.
set late_target [expr {$late_mean - $macro_clock_lead}]
set early_target [expr {$early_mean * $late_target / $late_mean}]

# Each micron of wire to the tap is counted as one picosecond. The tap
# buffer stands just above the SRAM's clock pin, in the first row over the
# SRAM band, and detailed placement makes it legal. The nets that rank best
# by this estimate are kept for the second pass.
set tap_master [[ord::get_db] findMaster $clock_buffer]
set tap_choices {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach candidate $tree_drivers {
    lassign $candidate driver arrival
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival + $macro_tap_delay - $late_target) + $distance}]
    lappend ranked [list $cost [[$driver findITerm Y] getNet]]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_tap_tries - 1}]]
  set best_net [lindex $ranked 0 1]

  set name [string map {. _ / _} "clktap_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
  set tap [odb::dbInst_create $block_db $tap_master $name]
  set tap_net [odb::dbNet_create $block_db ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $best_net
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  $tap setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 2.0]}]
  $tap setPlacementStatus PLACED
  lappend tap_choices [list $iterm $tap [lmap entry $ranked {lindex $entry 1}]]
}

# Second pass: the tap's own delay depends on its wire and the SRAM's pin,
# which the estimate above only guesses. Each tap tries its best-ranked nets
# in turn and keeps the one whose measured SRAM clock arrival lies closest
# to the aim at both corners.
foreach choice $tap_choices {
  lassign $choice iterm tap nets
  set sram_pin [sta::db_to_sta_pin $iterm]
  set tap_input [$tap findITerm A]
  set best_cost inf
  foreach net $nets {
    $tap_input disconnect
    $tap_input connect $net
    estimate_parasitics -placement
    set late [get_property $sram_pin arrival_max_rise]
    set early [get_property $sram_pin arrival_min_rise]
    set cost [expr {abs($late - $late_target) + abs($early - $early_target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $net
      set best_late $late
      set best_early $early
    }
  }
  $tap_input disconnect
  $tap_input connect $best_net
  utl::info FLW 40 [format "%s clocked from %s, %.1f ps late and %.1f ps early against %.1f and %.1f" \
    [[$iterm getInst] getName] [$best_net getName] $best_late $best_early $late_target $early_target]
}
global_connect
detailed_placement
