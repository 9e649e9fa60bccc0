# ==============================================================================
# bumps.tcl : supply feed points under the bumps
# ==============================================================================

# Each bump feeds its net where the net's straps on the bump layer pass under
# the pad: three points along every such strap. The list is written in the
# sign-off's power.sources form.

set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set half [expr {$bump_size / 2.0}]

proc strap_boxes {net_name layer_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  return $boxes
}

proc pad_points {boxes centre_x centre_y half} {
  set points {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set strap_x [expr {($x0 + $x1) / 2.0}]
    if {$y1 - $y0 < $x1 - $x0} {
      continue
    }
    if {abs($strap_x - $centre_x) > $half} {
      continue
    }
    foreach step {-6.0 0.0 6.0} {
      set point_y [expr {$centre_y + $step}]
      if {$point_y >= $y0 && $point_y <= $y1} {
        lappend points [list $strap_x $point_y]
      }
    }
  }
  return $points
}

# Core rails on a regular grid of bumps
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set sources {}
dict for {net origin} $bump_origins {
  set boxes [strap_boxes $net $supply_pin_layer]
  set points {}
  lassign $origin first_x first_y
  for {set y $first_y} {$y + $half <= $die_y1} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first_x} {$x + $half <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
      lappend points {*}[pad_points $boxes $x $y $half]
    }
  }
  dict set sources $net $points
}

# The PLL's bump over the PLL's centre
set pll_box [[$block_db findInst u_pll] getBBox]
set pll_x [ord::dbu_to_microns [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]]
set pll_y [ord::dbu_to_microns [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]]
dict set sources VDDPLL [pad_points [strap_boxes VDDPLL $supply_pin_layer] $pll_x $pll_y $half]

set handle [open $build/power_sources.toml w]
dict for {net points} $sources {
  set entries [lmap point $points {format {["%s", %.3f, %.3f]} $supply_pin_layer {*}$point}]
  puts $handle "sources.$net = \[[join $entries {, }]\]"
  utl::info FLW 45 "$net: [llength $points] feed points"
}
close $handle
