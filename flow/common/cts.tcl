# ==============================================================================
# cts.tcl : clock tree and timing repair stage
# ==============================================================================

source flow/common/corners.tcl

read_db $build/place.odb
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Port buffers and scan enable tree
# ------------------------------------------------------------------------------

buffer_ports -inputs

# A block whose outputs leave from gates or from a partition's pins buffers
# them as well.
if {[info exists buffer_outputs] && $buffer_outputs} {
  buffer_ports -outputs
}

# The functional constraints hold the scan enable constant, and repair
# leaves the net of a constant port unbuffered, so the case is lifted while
# the design is repaired for slew and load.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
source flow/common/constraints.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The tree, and whatever the block hangs on it by hand
source flow/$block/clock.tcl

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the constraints are
# read again now that the tree and its taps stand.
source flow/common/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}[setup_repair_options]

# Buffers that buffer_ports put on the ports, which repair must keep
proc port_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Spare setup slack beyond the margin goes back to leakage and area, in
# blocks that ask for it, by sizes and thresholds alone
if {[info exists power_recovery] && $power_recovery} {
  set recovery_options {}
  if {[info exists power_recovery_options]} {
    set recovery_options $power_recovery_options
  }
  set port_buffers [port_buffer_count]
  repair_timing -recover_power 100 -setup_margin $setup_margin {*}$recovery_options
  if {[port_buffer_count] != $port_buffers} {
    utl::error FLW 63 "power recovery left [port_buffer_count] of the $port_buffers port buffers"
  }
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

source flow/common/checks.tcl
check_placement -verbose
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Reports with estimated wires
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area > $reports/cts_summary.rpt
report_clock_latency >> $reports/cts_summary.rpt
report_clock_skew >> $reports/cts_summary.rpt
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format slack_only >> $reports/cts_summary.rpt
}
report_checks -path_delay max -group_path_count 10 -format end > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/cts_paths.rpt

write_db $build/cts.odb
