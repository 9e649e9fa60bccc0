# ==============================================================================
# flat_timing.tcl : flat timing across the top and its partitions
# ==============================================================================

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top       $::env(FLAT_TOP)
set report    $::env(FLAT_REPORT)

# Any fault ends the session with a failure
proc fail {message} {
  puts "FLAT FAIL $::mode $::corner: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
  return $path
}

# Runs a command and fails on any warning or error that it prints
proc strictly {args} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $args} result]
  set messages [utl::teeStringEnd]
  if {$status != 0} {
    fail "[lindex $args 0]: $result"
  }
  set faults [regexp -all -inline -line {^.*(?:\[WARNING|\[ERROR|^Warning:|^Error:).*$} $messages]
  if {[llength $faults] > 0} {
    fail "[lindex $args 0] gave [llength $faults] warnings, the first: [lindex $faults 0]"
  }
  return $result
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

# The fast RVT library splits the arcs of a few XOR cells into groups that the
# timer passes by with a warning, so Liberty is read leniently.
suppress_message STA 1122
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty [need_file $lib]} result]} {
    fail "read_liberty $lib: $result"
  }
}

# Settings that only the layout tool in use has a command for
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/flat_timing.tcl]} {
  source $::env(FLOW_HOOKS)/flat_timing.tcl
}

strictly read_verilog [need_file $::env(FLAT_PARTITION_NETLIST)]
strictly read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
if {[strictly link_design -no_black_boxes $top] == 0} {
  fail "link_design $top left cells without a library"
}

set partition_cells 0
foreach instance $::env(FLAT_PARTITION_INSTANCES) {
  set leaves [get_cells -quiet $instance/*]
  if {[llength $leaves] == 0} {
    fail "partition $instance has no cells in the linked design"
  }
  incr partition_cells [llength $leaves]
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

proc read_parasitics {} {
  strictly read_spef [need_file $::env(FLAT_TOP_SPEF)]
  foreach instance $::env(FLAT_PARTITION_INSTANCES) {
    strictly read_spef -path $instance [need_file $::env(FLAT_PARTITION_SPEF)]
  }
}

# The port budgets count from the mean register arrival, which needs the
# parasitics, and the port loads of the constraints need them read again.
read_parasitics
set ::clock_tree_built 1
strictly read_sdc [need_file $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
read_parasitics

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {(\d+) unannotated drivers} $annotation match unannotated] ||
    ![regexp {(\d+) partially unannotated drivers} $annotation match partial]} {
  fail "no annotation count in: $annotation"
}

# An output that drives a net with no other pin (an unused adder output, a
# spare tie cell, unused SRAM data bits) has no wire to extract, so it is
# counted apart. Any driver whose net reaches another pin fails.
set dangling 0
set loaded {}
set listed [lrange [split [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1] "\n"] 0 end]
foreach line $listed {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net]] == 1 &&
                                [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr dangling
      continue
    }
  }
  lappend loaded $name
}
if {$dangling + [llength $loaded] != $unannotated} {
  fail "listed [expr {$dangling + [llength $loaded]}] of $unannotated unannotated drivers"
}
if {[llength $loaded] > 0 || $partial > 0} {
  fail "[llength $loaded] unannotated drivers of loaded nets (first [lrange $loaded 0 4]) and $partial partly annotated"
}
set annotation "Unannotated drivers: $dangling, each on a net with no other pin\nPartly annotated drivers: $partial"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set handle [open $report w]
puts $handle "Flat timing of $top, mode $mode, corner $corner"
puts $handle "Partitions: $::env(FLAT_PARTITION_INSTANCES) ($partition_cells cells)"
puts $handle "$annotation"
puts $handle [format "%-12s %10s %10s" "Check" "WNS (ps)" "TNS (ps)"]
puts $handle [format "%-12s %10.2f %10.2f" setup $setup $setup_total]
puts $handle [format "%-12s %10.2f %10.2f" hold $hold $hold_total]
close $handle

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -fields {slew capacitance fanout} >> $report

puts [format "FLAT %s %s: setup %.2f ps, hold %.2f ps" $mode $corner $setup $hold]

# Clock gate enables, each checked at its gate's clock pin. A gate whose
# test enable is held at 1 by the mode's constants is open, and its enable
# is then not timed.
set gate_count 0
set gate_open 0
set gate_setup inf
set gate_hold inf
set gate_setup_pin none
set gate_hold_pin none
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set pin [get_pins -quiet $name/ENA]
  set test_pin [get_pins -quiet $name/SE]
  if {[llength $pin] != 1 || [llength $test_pin] != 1} {
    fail "clock gate $name has no enable or test enable pin"
  }
  incr gate_count
  if {[sta::pin_sim_logic_value $test_pin] eq "1"} {
    incr gate_open
    continue
  }
  foreach {side check} {max setup min hold} {
    set path [find_timing_paths -to $pin -path_delay $side]
    if {[llength $path] != 1} {
      fail "the enable of $name is not timed for $check"
    }
    set slack [get_property $path slack]
    if {$slack < [set gate_$check]} {
      set gate_$check $slack
      set gate_${check}_pin [get_full_name $pin]
    }
  }
}
if {$gate_count == 0} {
  fail "no clock gate found"
}
if {$gate_open == $gate_count} {
  puts [format "FLAT GATES %s %s: %d gates, every one held open by its test enable" $mode $corner $gate_count]
} else {
  puts [format "FLAT GATES %s %s: %d gates, %d held open, enables setup %.2f ps at %s, hold %.2f ps at %s" \
    $mode $corner $gate_count $gate_open $gate_setup $gate_setup_pin $gate_hold $gate_hold_pin]
}
if {$setup < 0.0 || $hold < 0.0} {
  fail [format "negative slack: setup %.2f ps, hold %.2f ps" $setup $hold]
}
puts "FLAT PASS $mode $corner"
