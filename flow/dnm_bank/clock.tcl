# ==============================================================================
# clock.tcl : bank partition clock tree and SRAM clock taps
# ==============================================================================

set block_db [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Each SRAM clock pin is driven by its own clock gate, whose clock input
# stays off the tree builder. The builder would otherwise give the gates a
# tree of their own, clocked well before the registers.
set macro_gates {}
foreach inst [$block_db getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_clock_pins $master_name]} {
    foreach pin_name [dict get $macro_clock_pins $master_name] {
      set iterm [$inst findITerm $pin_name]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_gate_master} {
        utl::error FLW 41 "[$inst getName]/$pin_name is not driven by a clock gate"
      }
      set gate [$driver getInst]
      [$gate findITerm CLK] disconnect
      $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
      lappend macro_gates [list $iterm $gate]
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer

# ------------------------------------------------------------------------------
# SRAM clock gates on the tree
# ------------------------------------------------------------------------------

# Arrivals on the new tree
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Tree nets that reach the clock port through tree buffers alone, so that no
# other clock gate lies between the port and an SRAM's gate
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

# Each micron of wire to the gate is counted as one picosecond. The gate
# stands just above the SRAM's clock pin, in the first row over the SRAM
# band, and detailed placement makes it legal. The nets that rank best by
# this estimate are kept for the second pass.
set gate_choices {}
foreach entry $macro_gates {
  lassign $entry iterm gate
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach candidate $tree_drivers {
    lassign $candidate driver arrival
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival + $macro_gate_delay - $late_target) + $distance}]
    lappend ranked [list $cost [[$driver findITerm Y] getNet]]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_gate_tries - 1}]]
  set best_net [lindex $ranked 0 1]

  [$gate findITerm CLK] connect $best_net
  $gate setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 2.0]}]
  $gate setPlacementStatus PLACED
  lappend gate_choices [list $iterm $gate [lmap entry $ranked {lindex $entry 1}]]
}

# Second pass: the gate's own delay depends on its wire and the SRAM's pin,
# which the estimate above only guesses. Each gate tries its best-ranked
# nets in turn and keeps the one whose measured SRAM clock arrival lies
# closest to the aim at both corners.
foreach choice $gate_choices {
  lassign $choice iterm gate nets
  set sram_pin [sta::db_to_sta_pin $iterm]
  set gate_input [$gate findITerm CLK]
  set best_cost inf
  foreach net $nets {
    $gate_input disconnect
    $gate_input connect $net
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
  $gate_input disconnect
  $gate_input connect $best_net
  utl::info FLW 40 [format "%s gated from %s, %.1f ps late and %.1f ps early against %.1f and %.1f" \
    [[$iterm getInst] getName] [$best_net getName] $best_late $best_early $late_target $early_target]
}
global_connect
detailed_placement
