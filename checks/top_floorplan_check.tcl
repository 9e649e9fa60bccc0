# ==============================================================================
# top_floorplan_check.tcl : placed top against floorplan and scan targets
# ==============================================================================

# Outline, notch and spine
set target_die              {552.0 225.988}
set target_notch            {230.0 0.0 322.0 56.497}
set target_spine_x          {230.0 322.0}

# Partitions
set target_partition        dnm_bank
set target_partitions {
  u_bank2 {0.000   0.000   R0}
  u_bank3 {321.988 0.000   MY}
  u_bank0 {0.000   115.200 R0}
  u_bank1 {321.988 115.200 MY}
}
set target_channel          10.0

# PLL
set target_pll              pll_1g
set target_pll_keepout      10.0

# Spine macros
set target_action_master    fakeram7_2048x39
set target_actions          {u_act0 MY u_act1 R0}
set target_regfile_master   fakeregfile_64x64
set target_regfiles         {u_ctx0 u_ctx1 u_ctx2 u_ctx3 u_walk}
set target_pin_channel      2.0

# Top pins
set target_pin_layer        M5
set target_result_pins      {res_data res_valid res_ready res_clk}
set target_result_count     83

# Layers
set target_top_layer        M7
set target_supply_layer     M9

# Scan
set target_own_chains       {8 9 10 11}
set target_passed_chains    {0 1 2 3 4 5 6 7}
set target_chains           12
set target_chain_limit      1500
set target_unscanned        {u_resets.u_*_sync.*}

# The flow stops the notch's wiring blockage 0.1 um short of the floor, which
# carries the result pins, and the PLL's 1 um short of its north edge, where
# its pins are. Wires may enter those strips and nowhere else.
set notch_floor_strip       0.1
set pll_pin_strip           1.0

source checks/layout_check.tcl

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Boxes are lists {x0 y0 x1 y1} in database units. Boxes that only touch do
# not overlap.
proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Uncovered area of a region under a list of boxes, in um2
proc uncovered {region boxes} {
  lassign $region rx0 ry0 rx1 ry1
  set xs [list $rx0 $rx1]
  set ys [list $ry0 $ry1]
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $rx0)}]
    set y0 [expr {max($y0, $ry0)}]
    set x1 [expr {min($x1, $rx1)}]
    set y1 [expr {min($y1, $ry1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      set covered 0
      foreach box $clipped {
        if {[overlaps $cell $box]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set open [expr {$open + [um [expr {[lindex $cell 2] - [lindex $cell 0]}]] *
                                 [um [expr {[lindex $cell 3] - [lindex $cell 1]}]]}]
      }
    }
  }
  return $open
}

# Instances of a master, keyed by the level of their hierarchical name that
# the list gives, as the floorplan finds them
proc find_macros {master_name keys} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set levels [split [string map {\\ ""} [$inst getName]] "/."]
    set key ""
    foreach candidate $keys {
      if {$candidate in $levels} {
        set key $candidate
      }
    }
    if {$key eq ""} {
      fault "[$inst getName] ($master_name) is not in the floorplan"
    } elseif {[dict exists $found $key]} {
      fault "two $master_name instances are named $key"
    } else {
      dict set found $key $inst
    }
  }
  foreach key $keys {
    if {![dict exists $found $key]} {
      fault "$key ($master_name) is missing"
    }
  }
  return $found
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]

# Layers up to the top signal layer on which wiring blockages leave part of
# a region open, with the open area
proc unblocked_layers {region} {
  set open_layers {}
  foreach layer $::routing_layers {
    if {[$layer getRoutingLevel] > $::top_level} {
      continue
    }
    set boxes {}
    foreach obstruction [$::block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq [$layer getName]} {
        lappend boxes [box_of $box]
      }
    }
    set open [uncovered $region $boxes]
    if {$open > 0.0} {
      lappend open_layers [format "%s %.1f um2" [$layer getName] $open]
    }
  }
  return $open_layers
}

# Signal wire and via boxes by layer, empty on a placed database
set signal_shapes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set layer_name via
      } else {
        set layer_name [[$shape getTechLayer] getName]
      }
      lappend signal_shapes [list [$net getName] $layer_name [box_of $shape]]
    }
  }
}

# ------------------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------------------

lassign $target_die die_width die_height
if {[$die xMin] != 0 || [$die yMin] != 0 ||
    [$die xMax] != [dbu $die_width] || [$die yMax] != [dbu $die_height]} {
  fault "die is ([um [$die xMin]] [um [$die yMin]]) to ([um [$die xMax]] [um [$die yMax]]), target $die_width x $die_height from the origin"
}
result "die (um)" "[um [$die dx]] x [um [$die dy]]"
result "signal wire shapes" [llength $signal_shapes]

lassign $target_notch notch_x0 notch_y0 notch_x1 notch_y1
set notch [list [dbu $notch_x0] [dbu $notch_y0] [dbu $notch_x1] [dbu $notch_y1]]
set notch_wired [lreplace $notch 3 3 [dbu [expr {$notch_y1 - $notch_floor_strip}]]]

# The right pair of partitions stands 12 nm inside the notch's east edge at
# its target place, because the core ends on the last whole site. Partitions
# are held to their places below instead.
set notch_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $target_partition} {
    continue
  }
  if {[overlaps [box_of [$inst getBBox]] $notch]} {
    lappend notch_cells [$inst getName]
  }
}
if {[llength $notch_cells] > 0} {
  fault "[llength $notch_cells] instances in the notch, first [lrange $notch_cells 0 2]"
}

set notch_rows {}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $notch]} {
    lappend notch_rows [$row getName]
  }
}
if {[llength $notch_rows] > 0} {
  fault "[llength $notch_rows] rows in the notch, first [lrange $notch_rows 0 2]"
}

set notch_nets {}
foreach item $signal_shapes {
  lassign $item net_name layer_name box
  if {[overlaps $box $notch_wired] && $net_name ni $notch_nets} {
    lappend notch_nets $net_name
  }
}
if {[llength $notch_nets] > 0} {
  fault "[llength $notch_nets] signal nets wired in the notch, first [lrange $notch_nets 0 2]"
}

# Placed databases carry no wires yet, so the notch's wiring blockage stands
# in for them on every layer up to the top signal layer.
set notch_open [unblocked_layers $notch_wired]
if {[llength $notch_open] > 0} {
  fault "notch not blocked for wiring on [join $notch_open {, }]"
}
result "notch (um)" "x $notch_x0 to $notch_x1, y $notch_y0 to $notch_y1"
result "in the notch" "[llength $notch_cells] instances, [llength $notch_rows] rows, [llength $notch_nets] nets"

# ------------------------------------------------------------------------------
# Partitions and the channel between their rows
# ------------------------------------------------------------------------------

set partitions [find_macros $target_partition [dict keys $target_partitions]]
set lower_top {}
set upper_bottom {}
dict for {name place} $target_partitions {
  if {![dict exists $partitions $name]} {
    continue
  }
  lassign $place x y orient
  set inst [dict get $partitions $name]
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y] || [$inst getOrient] ne $orient} {
    fault "$name at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], target ($x, $y) $orient"
  }
  if {$y == 0.0} {
    lappend lower_top [$box yMax]
  } else {
    lappend upper_bottom [$box yMin]
  }
}
if {[llength $lower_top] == 2 && [llength $upper_bottom] == 2} {
  set channel [um [expr {[tcl::mathfunc::min {*}$upper_bottom] - [tcl::mathfunc::max {*}$lower_top]}]]
  if {$channel < 0 || $channel > $target_channel} {
    fault "channel between the partition rows is $channel um, at most $target_channel"
  }
  result "partition channel (um)" $channel
} else {
  fault "channel between the partition rows not measured"
}
result "partitions placed" [dict size $partitions]

# ------------------------------------------------------------------------------
# PLL keep-out and wiring blockage
# ------------------------------------------------------------------------------

set plls [find_macros $target_pll u_pll]
if {![dict exists $plls u_pll]} {
  error "no PLL instance, so its keep-out cannot be checked"
}
set pll [dict get $plls u_pll]
set pll_box [box_of [$pll getBBox]]
lassign $pll_box pll_x0 pll_y0 pll_x1 pll_y1

# The gap is the larger of the horizontal and vertical distances between the
# boxes, so the keep-out is the square ring that the floorplan blocks.
set keepout [dbu $target_pll_keepout]
set nearest {}
set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $pll} {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set gap [expr {max(0, $pll_x0 - $x1, $x0 - $pll_x1, $pll_y0 - $y1, $y0 - $pll_y1)}]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  if {![dict exists $nearest $kind] || $gap < [lindex [dict get $nearest $kind] 0]} {
    dict set nearest $kind [list $gap [$inst getName]]
  }
  if {$gap < $keepout} {
    lappend intruders [format "%s (%.3f um)" [$inst getName] [um $gap]]
  }
}
if {[llength $intruders] > 0} {
  fault "[llength $intruders] instances within $target_pll_keepout um of the PLL, first [lrange $intruders 0 2]"
}
foreach kind {cell macro} {
  if {[dict exists $nearest $kind]} {
    lassign [dict get $nearest $kind] gap name
    result "nearest $kind to PLL (um)" [format "%.3f (%s)" [um $gap] $name]
  }
}

if {$pll_keepout < $target_pll_keepout} {
  fault "flow keeps cells $pll_keepout um from the PLL, target $target_pll_keepout"
}

set keepout_box [list [expr {$pll_x0 - $keepout}] [expr {$pll_y0 - $keepout}] \
                      [expr {$pll_x1 + $keepout}] [expr {$pll_y1 + $keepout}]]
set keepout_rows 0
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout_box]} {
    incr keepout_rows
  }
}
if {$keepout_rows > 0} {
  fault "$keepout_rows rows cross the PLL keep-out"
}

set pll_blocked [lreplace $pll_box 3 3 [expr {$pll_y1 - [dbu $pll_pin_strip]}]]
set pll_open [unblocked_layers $pll_blocked]
if {[llength $pll_open] > 0} {
  fault "PLL not blocked for signal wiring on [join $pll_open {, }]"
}

# A net of the PLL's own may reach into the pin strip, no other wire may
# cross the PLL on a signal layer.
set pll_nets {}
foreach iterm [$pll getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend pll_nets [[$iterm getNet] getName]
  }
}
set over_pll {}
foreach item $signal_shapes {
  lassign $item net_name layer_name box
  if {![overlaps $box $pll_box] || $net_name in $over_pll} {
    continue
  }
  if {$net_name in $pll_nets && ![overlaps $box $pll_blocked]} {
    continue
  }
  lappend over_pll $net_name
}
if {[llength $over_pll] > 0} {
  fault "[llength $over_pll] signal nets wired over the PLL, first [lrange $over_pll 0 2]"
}
result "PLL (um)" "([um $pll_x0], [um $pll_y0]) to ([um $pll_x1], [um $pll_y1])"
result "PLL blockage" "[expr {$top_level - [llength $pll_open]}] of $top_level layers, [llength $over_pll] nets over it"

# ------------------------------------------------------------------------------
# Spine macros: orientation, pin edges and overlaps
# ------------------------------------------------------------------------------

# Edge of a master that holds every signal pin, or nothing where they are
# spread over several edges
proc pin_edge {master} {
  set edges {west east south north}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set touching {}
        if {[$box xMin] <= 0} {lappend touching west}
        if {[$box xMax] >= [$master getWidth]} {lappend touching east}
        if {[$box yMin] <= 0} {lappend touching south}
        if {[$box yMax] >= [$master getHeight]} {lappend touching north}
        set kept {}
        foreach edge $edges {
          if {$edge in $touching} {
            lappend kept $edge
          }
        }
        set edges $kept
      }
    }
  }
  return [lindex $edges 0]
}

# Edge of the placed instance that holds the master's pin edge. Macros are
# never turned by a quarter, so only the mirrored orientations count.
proc placed_pin_edge {inst} {
  set edge [pin_edge [$inst getMaster]]
  set flip [dict create \
    R0   {west west east east south south north north} \
    MY   {west east east west south south north north} \
    MX   {west west east east south north north south} \
    R180 {west east east west south north north south}]
  set orient [$inst getOrient]
  if {$edge eq "" || ![dict exists $flip $orient]} {
    return ""
  }
  return [dict get [dict get $flip $orient] $edge]
}

# Strip of the given width in front of an instance's edge
proc edge_strip {inst edge width} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  switch $edge {
    west  {return [list [expr {$x0 - $width}] $y0 $x0 $y1]}
    east  {return [list $x1 $y0 [expr {$x1 + $width}] $y1]}
    south {return [list $x0 [expr {$y0 - $width}] $x1 $y0]}
    north {return [list $x0 $y1 $x1 [expr {$y1 + $width}]]}
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

lassign $target_spine_x spine_x0 spine_x1
set spine_centre [dbu [expr {($spine_x0 + $spine_x1) / 2.0}]]
set spine_box [list [dbu $spine_x0] [dbu $notch_y1] [dbu $spine_x1] [$die yMax]]

set actions [find_macros $target_action_master [dict keys $target_actions]]
dict for {name orient} $target_actions {
  if {![dict exists $actions $name]} {
    continue
  }
  set inst [dict get $actions $name]
  if {[$inst getOrient] ne $orient} {
    fault "$name is [$inst getOrient], target $orient"
  }
  set edge [placed_pin_edge $inst]
  set box [$inst getBBox]
  if {!(($edge eq "east" && [$box xMax] <= $spine_centre) ||
        ($edge eq "west" && [$box xMin] >= $spine_centre))} {
    fault "$name has its pins on the [expr {$edge eq "" ? "unknown" : $edge}] edge, away from the spine's centre"
  }
}
result "action SRAMs" [join [lmap {name inst} $actions {format "%s %s" $name [$inst getOrient]}] ", "]

set regfiles [find_macros $target_regfile_master $target_regfiles]
set channel_width [dbu $target_pin_channel]
set blocked_edges {}
dict for {name inst} $regfiles {
  set edge [placed_pin_edge $inst]
  if {$edge eq ""} {
    fault "$name ([$inst getOrient]) has no single pin edge"
    continue
  }
  set strip [edge_strip $inst $edge $channel_width]
  set neighbours {}
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box_of [$other getBBox]]]} {
      lappend neighbours [$other getName]
    }
  }
  lassign $strip x0 y0 x1 y1
  if {$x0 < [$die xMin] || $x1 > [$die xMax] || $y0 < [$die yMin] || $y1 > [$die yMax] ||
      [overlaps $strip $notch]} {
    lappend neighbours "the die edge"
  }
  if {[llength $neighbours] > 0} {
    fault "$name faces [join $neighbours {, }] within $target_pin_channel um of its $edge pin edge"
    lappend blocked_edges $name
  }
}
result "register file pin edges" "[expr {[dict size $regfiles] - [llength $blocked_edges]}] of [llength $target_regfiles] face a channel"

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlaps [box_of [$a getBBox]] [box_of [$b getBBox]]]} {
      lappend overlapping "[$a getName] and [$b getName]"
    }
  }
}
if {[llength $overlapping] > 0} {
  fault "[llength $overlapping] macro pairs overlap, first [lrange $overlapping 0 1]"
}

lassign $spine_box sx0 sy0 sx1 sy1
set outside {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $target_partition} {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $sx0 || $x1 > $sx1 || $y0 < $sy0 || $y1 > $sy1} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside] > 0} {
  fault "[llength $outside] spine macros outside the spine, first [lrange $outside 0 2]"
}
result "macro overlaps" [llength $overlapping]

# ------------------------------------------------------------------------------
# Pins: results on the notch floor, the rest on the north edge
# ------------------------------------------------------------------------------

set results_placed 0
set north_placed 0
set off_floor {}
set off_north {}
set wrong_layer {}
set supply_off {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set is_result [expr {[regsub {\[[0-9]+\]$} $name ""] in $target_result_pins}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault "$name has no pin shape"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $target_supply_layer} {
          dict incr supply_off "$name on [$layer getName]"
        }
        continue
      }
      if {[$layer getName] ne $target_pin_layer} {
        lappend wrong_layer "$name on [$layer getName]"
      }
      set inside [expr {[$box xMin] >= [dbu $spine_x0] && [$box xMax] <= [dbu $spine_x1]}]
      set where [format "%s (%.3f, %.3f)" $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {$is_result} {
        if {!$inside || [$box yMin] != [dbu $notch_y1]} {
          lappend off_floor $where
        } else {
          incr results_placed
        }
      } elseif {!$inside || [$box yMax] != [$die yMax]} {
        lappend off_north $where
      } else {
        incr north_placed
      }
    }
  }
}
if {$results_placed != $target_result_count} {
  fault "$results_placed result pins on the notch floor, target $target_result_count"
}
if {[llength $off_floor] > 0} {
  fault "[llength $off_floor] result pins off the notch floor, first [lrange $off_floor 0 2]"
}
if {[llength $off_north] > 0} {
  fault "[llength $off_north] pins off the spine's north edge, first [lrange $off_north 0 2]"
}
if {[llength $wrong_layer] > 0} {
  fault "[llength $wrong_layer] signal pin shapes off $target_pin_layer, first [lrange $wrong_layer 0 2]"
}
if {[dict size $supply_off] > 0} {
  fault "supply pin shapes off $target_supply_layer: [join [lmap {place count} $supply_off {format "%s %d" $place $count}] {, }]"
}
result "pins on the notch floor" $results_placed
result "pins on the north edge" $north_placed
result "pins off their edge" [expr {[llength $off_floor] + [llength $off_north]}]
result "supply pin shapes off $target_supply_layer" [tcl::mathop::+ 0 {*}[dict values $supply_off]]

# ------------------------------------------------------------------------------
# Routing layers of the flow and of the wires
# ------------------------------------------------------------------------------

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

set flow_top [lindex [split $signal_layers -] 1]
if {$flow_top ne $target_top_layer} {
  fault "flow routes signals on $signal_layers, target up to $target_top_layer"
}
if {[layer_level [lindex [split $clock_layers -] 1]] > $top_level} {
  fault "flow routes clocks on $clock_layers, above $target_top_layer"
}
if {$supply_pin_layer ne $target_supply_layer} {
  fault "flow puts supply pins on $supply_pin_layer, target $target_supply_layer"
}
if {$pin_layer ne $target_pin_layer} {
  fault "flow puts pins on $pin_layer, target $target_pin_layer"
}

set high_nets {}
foreach item $signal_shapes {
  lassign $item net_name layer_name box
  if {$layer_name ne "via" && [layer_level $layer_name] > $top_level && $net_name ni $high_nets} {
    lappend high_nets $net_name
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && [$net getName] ni $high_nets} {
        lappend high_nets [$net getName]
      }
    }
  }
}
if {[llength $high_nets] > 0} {
  fault "[llength $high_nets] signal nets wired above $target_top_layer, first [lrange $high_nets 0 2]"
}
result "routing layers" "signals $signal_layers, clocks $clock_layers, supply pins $supply_pin_layer"
result "signal nets above $target_top_layer" [llength $high_nets]

# ------------------------------------------------------------------------------
# Scan: own chains at the top, the others through the partitions
# ------------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

lassign [scan_census $target_unscanned] scan_flops plain_flops
if {[llength $plain_flops] > 0} {
  fault "[llength $plain_flops] flops without scan, first [lrange $plain_flops 0 2]"
}

set chains 0
set chained 0
set lengths {}
foreach chain $target_own_chains {
  set out_name "$scan_out_port\[$chain\]"
  set net [port_net "$scan_in_port\[$chain\]"]
  if {$net eq "NULL"} {
    fault "$scan_in_port\[$chain\] drives nothing"
    continue
  }
  lassign [walk_chain $net $out_name $target_chain_limit link_loads] length ended
  if {!$ended} {
    fault "chain $chain breaks after $length flops before $out_name"
    continue
  }
  if {$length > $target_chain_limit} {
    fault "chain $chain holds $length flops, above $target_chain_limit"
  }
  incr chains
  incr chained $length
  lappend lengths $length
}
if {$chained != $scan_flops} {
  fault "top chains hold $chained of $scan_flops scan flops"
}

# A passed chain enters one partition chain and leaves from the same one.
set partition_inputs {}
set passed 0
foreach chain $target_passed_chains {
  set out_name "$scan_out_port\[$chain\]"
  set net [port_net "$scan_in_port\[$chain\]"]
  set entries {}
  if {$net ne "NULL"} {
    foreach load [link_loads $net 0] {
      if {[lindex $load 0] eq "partition"} {
        lappend entries [lindex $load 1]
      }
    }
  }
  if {[llength $entries] != 1} {
    fault "$scan_in_port\[$chain\] reaches [llength $entries] partition scan inputs, not one"
    continue
  }
  lassign [lindex $entries 0] inst index
  set entry "[$inst getName]/$scan_in_port\[$index\]"
  if {$entry in $partition_inputs} {
    fault "$entry is reached from two scan ports"
    continue
  }
  lappend partition_inputs $entry
  set exit [$inst findITerm "$scan_out_port\[$index\]"]
  set ended 0
  if {$exit ne "NULL" && [$exit getNet] ne "NULL"} {
    foreach load [link_loads [$exit getNet] 0] {
      if {$load eq [list port $out_name]} {
        set ended 1
      }
    }
  }
  if {!$ended} {
    fault "chain $chain enters $entry but does not leave from that chain to $out_name"
    continue
  }
  incr passed
}
incr chains $passed

set flow_chains {}
foreach group $scan_groups {
  lappend flow_chains {*}[lindex $group 1]
}
if {[lsort -integer $flow_chains] ne [lsort -integer $target_own_chains] ||
    $scan_chain_limit > $target_chain_limit} {
  fault "flow sets top chains {$flow_chains} of up to $scan_chain_limit, target {$target_own_chains} of up to $target_chain_limit"
}
if {$chains != $target_chains} {
  fault "$chains scan chains traced, target $target_chains"
}
result "top chains" "$lengths of $scan_flops flops"
result "chains through partitions" $passed
result "scan chains" $chains

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict "top floorplan check"
