# ==============================================================================
# pll_check.tcl : PLL keep-out, wiring and pin slews after routing
# ==============================================================================

source flow/common/corners.tcl

set keepout_limit   10.0
set load_distance   15.0
set output_slew     25.0
set reference_slew  40.0

# The router reaches the PLL's pins through this strip along its north edge.
set pin_strip       1.0

read_db $build/final.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_spef $build/final.spef

set block_db [ord::get_db_block]
set faults {}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set pll [$block_db findInst u_pll]
if {$pll eq "NULL"} {
  utl::error FLW 60 "no PLL instance u_pll"
}
set pll_box [$pll getBBox]
set pll_x0 [$pll_box xMin]
set pll_y0 [$pll_box yMin]
set pll_x1 [$pll_box xMax]
set pll_y1 [$pll_box yMax]

# ------------------------------------------------------------------------------
# No cell within the keep-out
# ------------------------------------------------------------------------------

# The gap is the larger of the horizontal and vertical distances between the
# two boxes, so the keep-out is a square ring around the PLL.
set nearest inf
set nearest_name ""
foreach inst [$block_db getInsts] {
  if {$inst eq $pll} {
    continue
  }
  set box [$inst getBBox]
  set gap_x [expr {max(0, $pll_x0 - [$box xMax], [$box xMin] - $pll_x1)}]
  set gap_y [expr {max(0, $pll_y0 - [$box yMax], [$box yMin] - $pll_y1)}]
  set gap [microns [expr {max($gap_x, $gap_y)}]]
  if {$gap < $nearest} {
    set nearest $gap
    set nearest_name [$inst getName]
  }
}
if {$nearest < $keepout_limit} {
  lappend faults [format "%s stands %.3f um from the PLL (at least %.1f)" $nearest_name $nearest $keepout_limit]
}
utl::info FLW 61 [format "nearest cell: %s at %.3f um" $nearest_name $nearest]

# ------------------------------------------------------------------------------
# No signal wire over the PLL
# ------------------------------------------------------------------------------

# A wire of a net that ends on the PLL may enter the pin strip, and nothing
# else may overlap the PLL at all.
set pll_nets {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set pll_nets [$net getName] 1
  }
}
set strip_y0 [expr {$pll_y1 - [ord::microns_to_dbu $pin_strip]}]

set over {}
set pin_wires 0
set shape [odb::dbShape]
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set own [dict exists $pll_nets [$net getName]]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMax] <= $pll_x0 || [$shape xMin] >= $pll_x1 ||
        [$shape yMax] <= $pll_y0 || [$shape yMin] >= $pll_y1} {
      continue
    }
    if {$own && [$shape yMin] >= $strip_y0} {
      incr pin_wires
      continue
    }
    lappend over [$net getName]
    break
  }
}
if {[llength $over] > 0} {
  lappend faults "[llength $over] signal nets over the PLL, first [lrange $over 0 4]"
}
utl::info FLW 62 "signal nets over the PLL: [llength $over], wires into its pins: $pin_wires"

# ------------------------------------------------------------------------------
# Output load and slews
# ------------------------------------------------------------------------------

set output [$pll findITerm clk_out]
set loads {}
foreach iterm [[$output getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
  lappend faults "the PLL output drives [llength $loads] cell pins and [llength [[$output getNet] getBTerms]] ports, not one load"
}

lassign [$output getAvgXY] found output_x output_y
foreach load $loads {
  lassign [$load getAvgXY] found load_x load_y
  set distance [microns [expr {abs($load_x - $output_x) + abs($load_y - $output_y)}]]
  set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  if {$distance > $load_distance} {
    lappend faults [format "the PLL's load %s is %.2f um away (at most %.1f)" $name $distance $load_distance]
  }
  utl::info FLW 63 [format "PLL load %s at %.2f um" $name $distance]
}

# Worst transition over the loaded corners, rise and fall
proc worst_slew {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

foreach load $loads {
  set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set slew [worst_slew $name]
  if {$slew >= $output_slew} {
    lappend faults [format "slew at the PLL's load %s is %.1f ps (under %.1f)" $name $slew $output_slew]
  }
  utl::info FLW 64 [format "slew at the PLL's load: %.1f ps" $slew]
}

set slew [worst_slew u_pll/ref_clk]
if {$slew >= $reference_slew} {
  lappend faults [format "reference slew at the PLL is %.1f ps (under %.1f)" $slew $reference_slew]
}
utl::info FLW 65 [format "reference slew at the PLL: %.1f ps" $slew]

if {[llength $faults] > 0} {
  utl::error FLW 66 "PLL conditions not met: [join $faults {; }]"
}
utl::info FLW 67 "PLL conditions met"
