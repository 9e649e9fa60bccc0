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

# The tree builder moves a clock gate to the middle of the registers that
# it clocks, which left each staging gate up to 80 um from its enable logic
# and failed the enables' setup once the tree stood. Every RTL gate of the
# partition, the staging and the channels' gates, keeps the place that
# placement gave it, beside its enable logic, and the tree is built from
# there.
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master && [[$inst findITerm CLK] getNet] ne "NULL"} {
    $inst setPlacementStatus FIRM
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

# The gates hang in groups of neighbours on leaf buffers of their own, so
# that their wire and clock pins load no register leaf. Eight gates on one
# register leaf slowed its registers and left a drop hot spot at its
# buffer. Each gate stands just above its SRAM's clock pin and each leaf
# buffer at the middle of its group, in the first row over the SRAM band,
# and detailed placement makes them legal.
set leaf_master [[ord::get_db] findMaster $clock_buffer]
set ordered [lsort -real -command {apply {{a b} {
  expr {[lindex [[lindex $a 0] getAvgXY] 1] < [lindex [[lindex $b 0] getAvgXY] 1] ? -1 : 1}
}}} $macro_gates]
set leaves {}
for {set first 0} {$first < [llength $ordered]} {incr first $macro_gates_per_leaf} {
  set group [lrange $ordered $first [expr {$first + $macro_gates_per_leaf - 1}]]
  set index [llength $leaves]
  set leaf_net [odb::dbNet_create $block_db clock_sram_gates_$index]
  $leaf_net setSigType CLOCK
  set x_sum 0
  foreach entry $group {
    lassign $entry iterm gate
    lassign [$iterm getAvgXY] found pin_x pin_y
    [$gate findITerm CLK] connect $leaf_net
    $gate setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 2.0]}]
    $gate setPlacementStatus PLACED
    incr x_sum $pin_x
  }
  set leaf [odb::dbInst_create $block_db $leaf_master clock_sram_leaf_$index]
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation [expr {$x_sum / [llength $group]}] [expr {$pin_y + [ord::microns_to_dbu 2.0]}]
  $leaf setPlacementStatus PLACED
  lappend leaves [list $leaf $group]
}

# Each leaf takes the tree net whose arrival, plus the leaf's and the gates'
# delays, comes closest to the aim, with each micron of wire counted as one
# picosecond. Those delays depend on the wires and the SRAM pins, which the
# estimate only guesses, so each leaf then tries its best-ranked nets in turn
# and keeps the one whose measured mean SRAM clock arrival lies closest to
# the aim at both corners.
foreach entry $leaves {
  lassign $entry leaf group
  lassign [$leaf getLocation] leaf_x leaf_y
  set ranked {}
  foreach candidate $tree_drivers {
    lassign $candidate driver arrival
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
    set cost [expr {abs($arrival + $macro_leaf_delay + $macro_gate_delay - $late_target) + $distance}]
    lappend ranked [list $cost [[$driver findITerm Y] getNet]]
  }
  set nets [lmap choice [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_gate_tries - 1}]] {lindex $choice 1}]

  set sram_pins [lmap member $group {sta::db_to_sta_pin [lindex $member 0]}]
  set leaf_input [$leaf findITerm A]
  set best_cost inf
  foreach net $nets {
    $leaf_input connect $net
    estimate_parasitics -placement
    set late [expr {[tcl::mathop::+ {*}[lmap pin $sram_pins {get_property $pin arrival_max_rise}]] / [llength $sram_pins]}]
    set early [expr {[tcl::mathop::+ {*}[lmap pin $sram_pins {get_property $pin arrival_min_rise}]] / [llength $sram_pins]}]
    set cost [expr {abs($late - $late_target) + abs($early - $early_target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $net
      set best_late $late
      set best_early $early
    }
    $leaf_input disconnect
  }
  $leaf_input connect $best_net
  utl::info FLW 40 [format "%s for %d SRAM gates from %s, %.1f ps late and %.1f ps early against %.1f and %.1f" \
    [$leaf getName] [llength $group] [$best_net getName] $best_late $best_early $late_target $early_target]
}
estimate_parasitics -placement
foreach entry $macro_gates {
  set sram_pin [sta::db_to_sta_pin [lindex $entry 0]]
  utl::info FLW 42 [format "%s clock %.1f ps late and %.1f ps early" [[[lindex $entry 0] getInst] getName] \
    [get_property $sram_pin arrival_max_rise] [get_property $sram_pin arrival_min_rise]]
}
global_connect
detailed_placement
