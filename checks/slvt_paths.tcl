# ==============================================================================
# slvt_paths.tcl : worst setup path through each SLVT cell
# ==============================================================================

source flow/common/corners.tcl

set report $::env(SLVT_REPORT)

read_db $build/final.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_spef $build/final.spef

# ------------------------------------------------------------------------------
# One line a cell: instance, master, worst slack at SS, start and end
# ------------------------------------------------------------------------------

set out [open $report w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set name [$inst getName]
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getName]
    }
  }
  # A cell on no timed path (a tie or a constant net) has nothing to report.
  if {[catch {find_timing_paths -through [get_pins $output] -path_delay max -corner ss} paths]} {
    set paths {}
  }
  if {[llength $paths] == 0} {
    puts $out "SLVT $name $master untimed - -"
  } else {
    set path [lindex $paths 0]
    set end [get_full_name [$path pin]]
    set start [get_full_name [[[$path path] start_path] pin]]
    puts $out [format "SLVT %s %s %.1f %s %s" $name $master [expr {[$path slack] * 1e12}] $start $end]
  }
  incr count
}
close $out
puts "\[INFO FLW-0090\] $count SLVT cells written to $report"
