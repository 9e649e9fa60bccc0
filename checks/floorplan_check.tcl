# ==============================================================================
# floorplan_check.tcl : placed partition against floorplan and scan targets
# ==============================================================================

# Targets of the partition floorplan and of scan
set target_die         {230.0 110.5}
set target_utilization 52.0
set utilization_band   1.0
set target_port_edge   right
set target_port_low    80.43
set target_port_high   110.5
set target_clock_port  clk
set target_clock_y     60.0
set target_top_layer   M6
set target_chains      2
set target_chain_limit 1500
set target_macro       fakeram_256x128
set target_macros      8

source checks/layout_check.tcl
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die_size [list [um [$die dx]] [um [$die dy]]]
if {abs([lindex $die_size 0] - [lindex $target_die 0]) > 0.001 ||
    abs([lindex $die_size 1] - [lindex $target_die 1]) > 0.001} {
  fault "die is $die_size um, target $target_die"
}
result "die (um)" $die_size

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_band} {
  fault [format "utilization %.1f%% is not within %.1f points of %.1f%%" \
    $utilization $utilization_band $target_utilization]
}
result "core area (um2)" [format "%.1f" $core_area]
result "cells and macros (um2)" [format "%.1f" $used]
result "utilization (%)" [format "%.1f" $utilization]

# ------------------------------------------------------------------------------
# Edge SRAMs: count, orientation, pairs and keep-outs
# ------------------------------------------------------------------------------

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $target_macro} {
    if {![regexp {u_ram([0-9]+)} [$inst getName] match index]} {
      fault "[$inst getName] has no SRAM number"
      continue
    }
    dict set rams $index $inst
  }
}
if {[dict size $rams] != $target_macros} {
  fault "[dict size $rams] SRAMs, target $target_macros"
}

# Pairs stand back to back. Pins sit on the west edge of the master, so
# even SRAMs (R0) face west and odd ones (MY) face east, and each channel
# lies between an odd SRAM and the next even one.
set last_right -1
dict for {index inst} [lsort -stride 2 -integer -index 0 $rams] {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set want [expr {$index % 2 == 0 ? "R0" : "MY"}]
  if {$orient ne $want} {
    fault "u_ram$index is $orient, its back must face its pair ($want)"
  }
  if {[$box yMin] != [$core yMin]} {
    fault "u_ram$index is not on the south core edge"
  }
  if {[$box xMin] < $last_right} {
    fault "u_ram$index is not east of u_ram[expr {$index - 1}]"
  }
  set last_right [$box xMax]
}
for {set index 1} {$index + 1 < $target_macros} {incr index 2} {
  if {![dict exists $rams $index] || ![dict exists $rams [expr {$index + 1}]]} {
    continue
  }
  set next [expr {$index + 1}]
  set west [[dict get $rams $index] getBBox]
  set east [[dict get $rams $next] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  if {$gap < $pin_channel - 0.5} {
    fault [format "pin channel of u_ram%d and u_ram%d is %.2f um" $index $next $gap]
  }
}
if {[dict exists $rams 0] && [um [[[dict get $rams 0] getBBox] xMin]] < $pin_channel / 2.0 - 0.5} {
  fault "u_ram0 leaves no pin channel at the west edge"
}
result "SRAMs placed" [dict size $rams]

set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  dict for {index ram} $rams {
    set box [$ram getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
if {[llength $intruders] > 0} {
  fault "[llength $intruders] cells inside SRAM keep-outs, first [lrange $intruders 0 2]"
}
result "keep-out intruders" [llength $intruders]

# ------------------------------------------------------------------------------
# Ports on the inner edge, clock at its height
# ------------------------------------------------------------------------------

set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend stray "$name (not placed)"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box xMax] != [$die xMax] ||
          ($name ne $target_clock_port && ($y < $target_port_low || $y > $target_port_high))} {
        lappend stray "$name ($x, $y)"
      }
      if {$name eq $target_clock_port && abs($y - $target_clock_y) > 0.05} {
        fault "clock port at y = $y, target $target_clock_y"
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
        fault "$name is on [$layer getName], above $target_top_layer"
      }
    }
  }
}
if {[llength $stray] > 0} {
  fault "[llength $stray] ports off the $target_port_edge edge span, first [lrange $stray 0 2]"
}
result "ports off their span" [llength $stray]

# ------------------------------------------------------------------------------
# Routing layers of the flow and of the supply wires
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set flow_top [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
  fault "flow routes signals up to $flow_top, above $target_top_layer"
}
if {$supply_pin_layer ne $target_top_layer} {
  fault "supply pins on $supply_pin_layer, target $target_top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
result "routing layers" "signals $signal_layers, supply pins $supply_pin_layer"

# ------------------------------------------------------------------------------
# Scan chains from each scan input to its scan output
# ------------------------------------------------------------------------------

lassign [scan_census {}] scan_flops plain_flops
if {[llength $plain_flops] > 0} {
  fault "[llength $plain_flops] flops without scan, first [lrange $plain_flops 0 2]"
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_name "$scan_out_port\[$chain\]"
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fault "$scan_in_port\[$chain\] drives nothing"
    continue
  }
  lassign [walk_chain [$in_term getNet] $out_name $target_chain_limit link_loads] length ended
  if {!$ended} {
    fault "chain $chain breaks after $length flops before $out_name"
  }
  if {$length > $target_chain_limit} {
    fault "chain $chain holds $length flops, above $target_chain_limit"
  }
  incr chained $length
  lappend lengths $length
}
if {$chained != $scan_flops} {
  fault "chains hold $chained of $scan_flops scan flops"
}
set flow_chains 0
foreach group $scan_groups {
  incr flow_chains [llength [lindex $group 1]]
}
if {$flow_chains != $target_chains || $scan_chain_limit > $target_chain_limit} {
  fault "flow sets $flow_chains chains of up to $scan_chain_limit"
}
result "scan chains" "$lengths of $scan_flops flops"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict "floorplan check"
