# ==============================================================================
# checks.tcl : stage checks that stop the flow
# ==============================================================================

# Each check ends the stage with an error, so that make stops on it.

# ------------------------------------------------------------------------------
# Macros inside the core, on the grid, fixed, and clear of each other
# ------------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  if {[llength $faults] > 0} {
    utl::error FLW 10 "illegal macros: [join $faults {; }]"
  }
  utl::info FLW 11 "macros: [llength $boxes] legal"
}

# ------------------------------------------------------------------------------
# Every supply pin on its net, and each supply net's grid connected
# ------------------------------------------------------------------------------

proc check_supplies {args} {
  set block [ord::get_db_block]
  set open_pins {}

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    utl::error FLW 12 "[llength $open_pins] supply pins unconnected, first [lrange $open_pins 0 4]"
  }

  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  utl::info FLW 13 "supplies: every supply pin connected"
}

# ------------------------------------------------------------------------------
# Constraints cover every endpoint
# ------------------------------------------------------------------------------

proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]

  set handle [open $report w]
  puts $handle $messages
  close $handle

  set warnings [regexp -all -inline -line {^(?:Warning:|.*\[WARNING [A-Z]+-[0-9]+\]).*$} $messages]
  if {[llength $warnings] > 0} {
    set items [regexp -all -inline -line {^  \S+$} $messages]
    utl::error FLW 14 "constraint check: [join $warnings { }] [join [lrange $items 0 5] {,}]"
  }
  utl::info FLW 15 "constraints: every endpoint timed"
}
