# ==============================================================================
# equiv_job.tcl : equivalence job and scan-free netlist copy
# ==============================================================================

set work $::env(EQUIV_DIR)

# ------------------------------------------------------------------------------
# Netlist copy without the scan outputs, which the reference also lacks
# ------------------------------------------------------------------------------

set handle [open $::env(EQUIV_NETLIST)]
set netlist [read $handle]
close $handle

foreach port $::env(EQUIV_SCAN_OUT) {
  regsub -line "^(\\s*)$port,\\s*\$\\n" $netlist {} netlist
  regsub -line "^(\\s*)output (\\\[\[0-9:\]+\\\] )?$port;" $netlist {\1wire \2__KEEP__;} netlist
  regsub {__KEEP__} $netlist $port netlist
}

set handle [open $work/in/net.v w]
puts -nonewline $handle $netlist
close $handle

file copy $::env(EQUIV_STAGES) $work/in/stages

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

proc yaml_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted "'$item'"
  }
  return "\[[join $quoted {, }]\]"
}

set constants {}
foreach pair $::env(EQUIV_CONSTANTS) {
  lassign [split $pair =] name value
  lappend constants "$name: $value"
}

set top $::env(EQUIV_TOP)
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [yaml_list {in/ref.v in/ref.v.boxes}]"
puts $job "  - [yaml_list {in/net.v in/ref.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $::env(EQUIV_LIBS)]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $::env(EQUIV_CLOCKS)]"
puts $job "constants: {[join $constants {, }]}"
puts $job "hints: [yaml_list in/stages]"
puts $job "report_json: 'report.json'"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET_S)"
close $job
