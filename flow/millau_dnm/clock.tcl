# ==============================================================================
# clock.tcl : top clock root, partition trunk and trees
# ==============================================================================

set block_db [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_buffer]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A cell on the nearest row to a point, given in database units
proc place_on_row {inst x y status} {
  set best "NULL"
  set best_distance inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 50 "no row under [$inst getName]"
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set half_width [expr {[[$inst getMaster] getWidth] / 2.0}]
  set sites [expr {round(($x - $half_width - [$box xMin]) / double($site_width))}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + $sites * $site_width}] [$box yMin]
  $inst setPlacementStatus $status
}

# A clock buffer on the nearest row to a point
proc clock_buffer_at {name input output x y status} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_on_row $inst $x $y $status
  return $inst
}

proc pin_arrival {inst pin} {
  return [get_property [sta::db_to_sta_pin [$inst findITerm $pin]] arrival_max_rise]
}

# ------------------------------------------------------------------------------
# Root, the PLL's one load
# ------------------------------------------------------------------------------

# The root stands north of the PLL as its one load. The partition clock pins
# of the two rows are therefore not equally far from it, and the trunk's
# arrivals are reported after the tree is built.
set pll [lindex [instances_of $pll_master] 0]
set pll_output [$pll findITerm clk_out]
lassign [$pll_output getAvgXY] found pll_x pll_y
set root_y [expr {$pll_y + [ord::microns_to_dbu $root_distance]}]

set partition_pins {}
foreach partition [instances_of $partition_master] {
  lappend partition_pins [$partition findITerm clk]
}

# Synthesis names the PLL's net after a forwarded port, which the register
# tree will no longer drive directly.
set core_net [$pll_output getNet]
$core_net rename clock_core
$pll_output disconnect
set pll_net [clock_net clock_pll]
$pll_output connect $pll_net
set spine_net [clock_net clock_spine]
set root [clock_buffer_at clock_root $pll_net $spine_net $pll_x $root_y FIRM]

# The register tree hangs from its own head beside the root, so the tree
# builder sees no trunk buffer among its sinks.
set head_x [expr {$pll_x + [ord::microns_to_dbu 2.0]}]
clock_buffer_at clock_register $spine_net $core_net $head_x $root_y FIRM

# ------------------------------------------------------------------------------
# Partition trunk
# ------------------------------------------------------------------------------

# One trunk buffer on each side of the root and one leaf for each partition,
# mirrored about the root. Between the keep-out and the action SRAMs the
# column is the only place for cells, so each side's trunk runs there.
set columns {}
foreach sram [instances_of $action_master] {
  set box [$sram getBBox]
  if {[$box xMax] < $pll_x} {
    dict set columns west [expr {[$box xMax] + [ord::microns_to_dbu $trunk_inset]}]
  } else {
    dict set columns east [expr {[$box xMin] - [ord::microns_to_dbu $trunk_inset]}]
  }
}

set trunk_nets {}
dict for {side column_x} $columns {
  set net [clock_net clock_${side}_trunk]
  clock_buffer_at clock_trunk_$side $spine_net $net $column_x $root_y FIRM
  dict set trunk_nets $side $net
}

set leaf_offset [ord::microns_to_dbu $trunk_leaf_offset]
foreach pin $partition_pins {
  set partition [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set side [expr {$pin_x < $pll_x ? "west" : "east"}]
  set leaf_y [expr {$pin_y < $root_y ? $pin_y + $leaf_offset : $pin_y - $leaf_offset}]

  foreach blockage [$block_db getBlockages] {
    set box [$blockage getBBox]
    if {$leaf_y > [$box yMin] && $leaf_y < [$box yMax] &&
        [dict get $columns $side] > [$box xMin] && [dict get $columns $side] < [$box xMax]} {
      if {$pin_y < $root_y && [$box yMax] <= $root_y} {
        set leaf_y [expr {[$box yMax] + [ord::microns_to_dbu 0.5]}]
      } else {
        utl::error FLW 52 "clock leaf of $partition falls in a placement blockage"
      }
    }
  }

  set net [clock_net clock_$partition]
  clock_buffer_at clock_leaf_$partition [dict get $trunk_nets $side] $net \
    [dict get $columns $side] $leaf_y FIRM
  $pin disconnect
  $pin connect $net
}

# ------------------------------------------------------------------------------
# Reference to the PLL
# ------------------------------------------------------------------------------

# A buffer at the port and one above the keep-out keep the reference edge
# under the PLL's 40 ps limit over the length of the spine.
set ref_input [$pll findITerm ref_clk]
set ref_net [$ref_input getNet]
set ref_port [lindex [$ref_net getBTerms] 0]
set ref_box [$ref_port getBBox]
lassign [$ref_input getAvgXY] found ref_x ref_y

$ref_input disconnect
set ref_trunk [clock_net clock_ref_trunk]
set ref_pll [clock_net clock_ref_pll]
clock_buffer_at clock_ref_port $ref_net $ref_trunk $ref_x [$ref_box yMin] FIRM
clock_buffer_at clock_ref $ref_trunk $ref_pll $ref_x $root_y FIRM
$ref_input connect $ref_pll

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# Each SRAM clock pin is driven by its own clock gate, whose clock input
# leaves the register net before the tree is built, because the builder
# would give the gates a tree of their own. Forwarded clock ports leave it
# too, since the builder cannot balance a port. Each joins the tree
# afterwards, a port through a buffer of its own.
set gate_taps {}
foreach inst [concat [instances_of $action_master] [instances_of $regfile_master]] {
  set box [$inst getBBox]
  foreach pin_name [dict get $macro_clock_pins [[$inst getMaster] getName]] {
    set iterm [$inst findITerm $pin_name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_gate_master} {
      utl::error FLW 51 "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    set gate [$driver getInst]
    [$gate findITerm CLK] disconnect
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]

    # The gate stands just outside the SRAM edge that carries the pin.
    lassign [$iterm getAvgXY] found tap_x tap_y
    set outward [ord::microns_to_dbu 1.5]
    if {$tap_x < ([$box xMin] + [$box xMax]) / 2} {
      set tap_x [expr {$tap_x - $outward}]
    } else {
      set tap_x [expr {$tap_x + $outward}]
    }
    lappend gate_taps [list "[$inst getName]/$pin_name" $iterm $gate $tap_x $tap_y]
  }
}

set taps {}
# A forwarded port may hang on the register net itself or behind buffers
# that synthesis and the port buffering put there, and such buffers are
# removed. The port keeps its own net.
foreach port_name $forwarded_clocks {
  set port [$block_db findBTerm $port_name]
  set net [$port getNet]
  if {$net eq $core_net} {
    $port disconnect
    set net [clock_net $port_name]
    $port connect $net
  } else {
    set stage $net
    while {$stage ne $core_net} {
      set driver [[$stage getFirstOutput] getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL" || ($stage ne $net && [llength [$stage getITerms]] > 2)} {
        utl::error FLW 55 "$port_name is driven through [$driver getName], not by buffers on the register net"
      }
      set upstream [$input getNet]
      odb::dbInst_destroy $driver
      if {$stage ne $net} {
        odb::dbNet_destroy $stage
      }
      set stage $upstream
    }
  }
  set box [$port getBBox]
  lappend taps [list $port_name $net \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The registers behind each clock gate of the RTL get a tree of their own,
# built from the gate's output first. The register tree is built after
# them, so that it counts the depth behind each gate and clocks the gate
# that much earlier. The deepest gated branch sets the latency of the whole
# tree, so the gates take a stronger cell than the wrapper's, which drives
# its registers through fewer buffers. On one placement the mean register
# arrival came to 292 ps, against 315 ps with the wrapper's cell.
set gated_nets {}
foreach gate [instances_of $clock_gate_master] {
  if {[[$gate findITerm CLK] getNet] ne "NULL"} {
    $gate swapMaster [[ord::get_db] findMaster $register_gate_cell]
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffer -root_buf $clock_buffer \
  -max_skew $clock_max_skew

set tree_nets [list [$core_net getName]]

# The register clock port's net gets a tree of its own.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block_db findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [$port getNet] ne $ref_net} {
      lappend tree_nets [[$port getNet] getName]
    }
  }
}

clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffer -root_buf $clock_buffer \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAMs and forwarded clocks on the register tree
# ------------------------------------------------------------------------------

# Buffers of the core register tree, with the arrival at their outputs
set tree_drivers {}
set pending [list $core_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getMaster] eq $buffer_master} {
      lappend tree_drivers [list $inst [pin_arrival $inst Y]]
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set head [$block_db findInst clock_register]
lappend tree_drivers [list $head [pin_arrival $head Y]]

set core_clock ""
foreach clock [all_clocks] {
  if {[get_full_name [get_property $clock sources]] eq "[$pll getName]/clk_out"} {
    set core_clock $clock
  }
}
set arrivals {}
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 53 [format "core registers: %d, mean clock arrival %.1f ps" [llength $arrivals] $target]
foreach pin $partition_pins {
  set partition [[$pin getInst] getName]
  utl::info FLW 55 [format "%s clock pin arrival %.1f ps" $partition \
    [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]]
}

# The registers behind each forwarded clock's ports, their mean arrival and
# the tree nets that clock them, most registers first
set port_targets {}
set port_early_targets {}
set port_leaves {}
dict for {port_name patterns} $forwarded_ports {
  set register_pins {}
  set inputs [get_ports -filter "direction == input" $patterns]
  foreach path [find_timing_paths -from $inputs -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {$clock_pin ne ""} {
        lappend register_pins $clock_pin
      }
    }
  }
  set outputs [get_ports -filter "direction == output" $patterns]
  foreach path [find_timing_paths -to $outputs -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend register_pins $pin
    }
  }
  set port_arrivals {}
  set early_arrivals {}
  set leaf_counts [dict create]
  foreach pin [lsort -unique $register_pins] {
    lappend port_arrivals [get_property $pin arrival_max_rise]
    lappend early_arrivals [get_property $pin arrival_min_rise]
    dict incr leaf_counts [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
  dict set port_early_targets $port_name [expr {[tcl::mathop::+ {*}$early_arrivals] / [llength $early_arrivals]}]
  dict set port_leaves $port_name [lmap {net count} [lsort -integer -decreasing -stride 2 -index 1 $leaf_counts] {set net}]
  if {[llength $port_arrivals] == 0} {
    utl::error FLW 56 "no registers behind the ports of $port_name"
  }
  set port_target [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  dict set port_targets $port_name $port_target
  utl::info FLW 57 [format "%s: %d registers behind its ports, mean clock arrival %.1f ps" \
    $port_name [llength $port_arrivals] $port_target]
}

# Each tap buffer hangs on the tree net whose arrival, plus the buffer's own
# delay, comes closest to its target. Each micron between the net's driver
# and the tap counts as a quarter picosecond, which keeps the tap wire short
# without giving up the arrival.
set port_choices {}
foreach tap $taps {
  lassign $tap name net tap_x tap_y
  set tap_target $target
  if {[dict exists $port_targets $name]} {
    set tap_target [dict get $port_targets $name]
  }

  set ranked {}
  foreach candidate $tree_drivers {
    lassign $candidate driver arrival
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
    set cost [expr {abs($arrival + $tap_delay - $tap_target) + 0.25 * $distance}]
    lappend ranked [list $cost [[$driver findITerm Y] getNet]]
  }
  set ranked [lsort -real -index 0 $ranked]
  set best_net [lindex $ranked 0 1]

  # A tap lands on the end caps beside its SRAM, so it stays movable and
  # detailed placement takes it to the nearest free sites.
  set tap_inst [clock_buffer_at clock_tap_[string map {. _} $name] $best_net $net $tap_x $tap_y PLACED]
  if {[dict exists $port_targets $name]} {
    # Only nets of the tree itself, never one behind a clock gate
    set tree_outputs {}
    foreach candidate $tree_drivers {
      lappend tree_outputs [[[lindex $candidate 0] findITerm Y] getNet]
    }
    set nets {}
    foreach leaf [dict get $port_leaves $name] {
      set leaf_net [$block_db findNet $leaf]
      if {$leaf_net in $tree_outputs && [llength $nets] < $port_tap_tries} {
        lappend nets $leaf_net
      }
    }
    foreach entry [lrange $ranked 0 [expr {$port_tap_tries - 1}]] {
      lappend nets [lindex $entry 1]
    }
    lappend port_choices [list $name $tap_inst $nets]
  } else {
    utl::info FLW 54 "$name clocked from [$best_net getName]"
  }
}

# Each SRAM clock gate hangs on the tree net whose arrival, plus the gate's
# own delay, comes closest to the mean register arrival, with each micron
# to the net's driver counted as a quarter picosecond. The gate stands on
# the end caps beside its SRAM and stays movable, so detailed placement
# takes it to the nearest free sites. The gate's delay depends on its wire
# and the SRAM's pin, so each gate then tries its best-ranked nets and
# keeps the one whose measured SRAM pin arrival lies closest to the mean at
# the slow corner.
foreach tap $gate_taps {
  lassign $tap name iterm gate tap_x tap_y
  set ranked {}
  foreach candidate $tree_drivers {
    lassign $candidate driver arrival
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
    set cost [expr {abs($arrival + $macro_gate_delay - $target) + 0.25 * $distance}]
    lappend ranked [list $cost [[$driver findITerm Y] getNet]]
  }
  set ranked [lsort -real -index 0 $ranked]
  set gate_input [$gate findITerm CLK]
  $gate_input connect [lindex $ranked 0 1]
  place_on_row $gate $tap_x $tap_y PLACED

  set sram_pin [sta::db_to_sta_pin $iterm]
  set best_cost inf
  foreach entry [lrange $ranked 0 [expr {$macro_gate_tries - 1}]] {
    set net [lindex $entry 1]
    $gate_input disconnect
    $gate_input connect $net
    estimate_parasitics -placement
    set late [get_property $sram_pin arrival_max_rise]
    set cost [expr {abs($late - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $net
      set best_late $late
    }
  }
  $gate_input disconnect
  $gate_input connect $best_net
  utl::info FLW 59 [format "%s gated from %s, %.1f ps against the mean %.1f ps" \
    $name [$best_net getName] $best_late $target]
}

# A forwarded port's arrival depends on its tap's wire and the port's load,
# which the estimate above only guesses, and wires do not speed up with the
# cells at the fast corner. Each port tap tries the tree nets that clock most
# of its registers, where the clock path is common to both ends of the
# port's paths, and its best-ranked nets, and measures the port's arrival at
# both corners. A port with a lag keeps the net that leaves the lag after its
# registers' early mean at the fast corner and comes earliest at the slow
# one. Other ports keep the net closest to their registers' mean at the slow
# corner.
foreach choice $port_choices {
  lassign $choice name tap_inst nets
  set lag [dict get $forwarded_lag $name]
  set late_mean [dict get $port_targets $name]
  set early_mean [dict get $port_early_targets $name]
  set tap_input [$tap_inst findITerm A]
  set best_cost inf
  foreach net $nets {
    $tap_input disconnect
    $tap_input connect $net
    estimate_parasitics -placement
    set late [get_property [get_ports $name] arrival_max_rise]
    set early [get_property [get_ports $name] arrival_min_rise]
    if {$lag == 0} {
      set cost [expr {abs($late - $late_mean)}]
    } elseif {$early - $early_mean >= $lag} {
      set cost $late
    } else {
      set cost [expr {1e6 + $lag - ($early - $early_mean)}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $net
      set best_late $late
      set best_early $early
    }
  }
  $tap_input disconnect
  $tap_input connect $best_net
  utl::info FLW 54 [format "%s clocked from %s, %.1f ps late and %.1f ps early against its registers' %.1f and %.1f" \
    $name [$best_net getName] $best_late $best_early $late_mean $early_mean]
}

global_connect
detailed_placement

estimate_parasitics -placement
dict for {port_name port_target} $port_targets {
  utl::info FLW 58 [format "%s leaves at %.1f ps, its registers' mean arrival %.1f ps" $port_name \
    [get_property [get_ports $port_name] arrival_max_rise] $port_target]
}

# Every buffer placed here keeps its cell, place and nets through repair.
foreach inst [$block_db getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [sta::db_inst_to_sta $inst]
  }
}
foreach net [$block_db getNets] {
  if {[string match clock_* [$net getName]]} {
    set_dont_touch [sta::db_net_to_sta $net]
  }
}
estimate_parasitics -placement

# Constraints read from here on count the port delays from the built tree.
set ::clock_tree_built 1
