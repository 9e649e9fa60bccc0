# ==============================================================================
# cell_counts.tcl : count netlist cells by threshold flavour
# ==============================================================================

set netlist [lindex $argv 0]
set handle [open $netlist]
set text [read $handle]
close $handle

# Cell instances: a kit cell name, then the instance name and its pins
array set flavour_count {L 0 R 0 SL 0}
set total 0
set flops 0
set gates 0
set macros 0
foreach {match cell vt} [regexp -all -inline {\n\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s} $text] {
  incr total
  incr flavour_count($vt)
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops
  }
  if {[regexp {^ICG} $cell]} {
    incr gates
  }
}
# Macros and hardened blocks: any other cell name in front of an instance
foreach {match cell} [regexp -all -inline {\n\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(} $text] {
  if {![string match *_ASAP7_75t_* $cell] && $cell ni {module input output inout wire assign}} {
    incr macros
  }
}

set report [open [lindex $argv 1] w]
puts $report [format "%-16s %8s %7s" "Cells" "Count" "Share"]
puts $report [format "%-16s %8d" "total" $total]
foreach {vt name} {L LVT R RVT SL SLVT} {
  set share [expr {$total > 0 ? 100.0 * $flavour_count($vt) / $total : 0.0}]
  puts $report [format "%-16s %8d %6.1f%%" $name $flavour_count($vt) $share]
}
puts $report [format "%-16s %8d" "flops" $flops]
puts $report [format "%-16s %8d" "clock gates" $gates]
puts $report [format "%-16s %8d" "macros" $macros]
close $report
