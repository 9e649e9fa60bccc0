# ==============================================================================
# bumps.tcl : supply pins under the bumps
# ==============================================================================

# The grid gives every strap that ends at the die edge a pin, on M8 and M6
# as well as on the top layer. The block is fed from its bumps only, so each
# supply's pin is rebuilt as the pieces of its top-layer straps that lie
# under its bumps. Sign-off's drop analysis feeds each net at its pins.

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

# Upright straps under a pad, each cut to the pad's height
proc pad_pieces {boxes centre_x centre_y half} {
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 < $x1 - $x0} {
      continue
    }
    if {$x1 < $centre_x - $half || $x0 > $centre_x + $half} {
      continue
    }
    set piece_y0 [expr {max($y0, $centre_y - $half)}]
    set piece_y1 [expr {min($y1, $centre_y + $half)}]
    if {$piece_y1 > $piece_y0} {
      lappend pieces [list $x0 $piece_y0 $x1 $piece_y1]
    }
  }
  return $pieces
}

proc set_supply_pin {net_name pieces} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $::supply_pin_layer]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    $bterm setSigType POWER
    $bterm setIoType INOUT
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach piece $pieces {
    odb::dbBox_create $bpin $layer {*}[lmap value $piece {ord::microns_to_dbu $value}]
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 45 "$net_name: [llength $pieces] strap pieces under its bumps"
}

# Core rails on a regular grid of bumps
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
dict for {net origin} $bump_origins {
  set boxes [strap_boxes $net $supply_pin_layer]
  set pieces {}
  lassign $origin first_x first_y
  for {set y $first_y} {$y + $half <= $die_y1} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first_x} {$x + $half <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
      lappend pieces {*}[pad_pieces $boxes $x $y $half]
    }
  }
  set_supply_pin $net $pieces
}

# The PLL's own bump over the PLL's centre
set pll_box [[$block_db findInst u_pll] getBBox]
set pll_x [ord::dbu_to_microns [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]]
set pll_y [ord::dbu_to_microns [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]]
set_supply_pin VDDPLL [pad_pieces [strap_boxes VDDPLL $supply_pin_layer] $pll_x $pll_y $half]
