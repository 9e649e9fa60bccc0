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

  # An output port that carries a forwarded clock has no check of its own, and
  # the sign-off exempts it, so it may stand as an unconstrained endpoint.
  set forwarded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {[llength $port] > 0 && [get_property $port direction] eq "output"} {
        lappend forwarded [get_full_name $source]
      }
    }
  }

  set warnings {}
  set items {}
  set warning ""
  set listed {}
  foreach line [concat [split $messages "\n"] {{}}] {
    if {[regexp {^  (\S+)$} $line match item]} {
      lappend listed $item
      continue
    }
    if {$warning ne ""} {
      set exempt [expr {[string match {*unconstrained endpoint*} $warning] && [llength $listed] > 0}]
      foreach item $listed {
        if {$item ni $forwarded} {
          set exempt 0
        }
      }
      if {!$exempt} {
        lappend warnings $warning
        lappend items {*}$listed
      }
    }
    set warning ""
    set listed {}
    if {[regexp {^(?:Warning:|.*\[WARNING [A-Z]+-[0-9]+\]).*$} $line]} {
      set warning $line
    }
  }

  if {[llength $warnings] > 0} {
    utl::error FLW 14 "constraint check: [join $warnings { }] [join [lrange $items 0 5] {, }]"
  }
  if {[llength $forwarded] > 0} {
    utl::info FLW 16 "constraints: forwarded clocks on [join $forwarded {, }] need no check"
  }
  utl::info FLW 15 "constraints: every endpoint timed"
}

# ------------------------------------------------------------------------------
# No cell shares its name with a net
# ------------------------------------------------------------------------------

# A Verilog netlist holds cells and nets in one name space, so a reader
# stops on such a pair although the database allows it.
proc check_names {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] 1
  }
  set clashes {}
  foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} {
      lappend clashes [$inst getName]
    }
  }
  if {[llength $clashes] > 0} {
    utl::error FLW 18 "[llength $clashes] cells share a net's name: [lrange $clashes 0 4]"
  }
}
