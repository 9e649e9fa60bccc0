# ==============================================================================
# equiv_job.tcl : equivalence job and scan-free netlist copy
# ==============================================================================

set work $::env(EQUIV_DIR)

# ------------------------------------------------------------------------------
# Netlist copies without the scan outputs, which the reference also lacks
# ------------------------------------------------------------------------------

proc copy_without_scan_outputs {source target} {
  set handle [open $source]
  set netlist [read $handle]
  close $handle
  foreach port $::env(EQUIV_SCAN_OUT) {
    regexp -indices {module[^;]*;} $netlist header
    set text [string range $netlist {*}$header]
    regsub "\\m$port\\M\\s*,\\s*" $text {} text
    regsub ",\\s*\\m$port\\M\\s*\\)" $text ")" text
    set netlist [string replace $netlist {*}$header $text]
    regsub -line "^(\\s*)output (\\\[\[0-9:\]+\\\] )?$port;" $netlist {\1wire \2__KEEP__;} netlist
    regsub {__KEEP__} $netlist $port netlist
  }
  set handle [open $target w]
  puts -nonewline $handle $netlist
  close $handle
}

copy_without_scan_outputs $::env(EQUIV_NETLIST) $work/in/net.v

set hints {}
if {$::env(EQUIV_STAGES) ne ""} {
  file copy $::env(EQUIV_STAGES) $work/in/stages
  set hints in/stages
}

# The golden is the RTL's reference unless a netlist is named
set golden in/ref.v
if {[info exists ::env(EQUIV_GOLDEN)] && $::env(EQUIV_GOLDEN) ne ""} {
  copy_without_scan_outputs $::env(EQUIV_GOLDEN) $work/in/golden.v
  set golden in/golden.v
}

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
puts $job "  - [yaml_list [list $golden in/ref.v.boxes]]"
puts $job "  - [yaml_list {in/net.v in/ref.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $::env(EQUIV_LIBS)]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $::env(EQUIV_CLOCKS)]"
puts $job "constants: {[join $constants {, }]}"
puts $job "hints: [yaml_list $hints]"
puts $job "report_json: 'report.json'"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET_S)"
if {[info exists ::env(EQUIV_CONTROL_RULE)] && $::env(EQUIV_CONTROL_RULE) ne ""} {
  puts $job "control_rule: $::env(EQUIV_CONTROL_RULE)"
}
close $job
