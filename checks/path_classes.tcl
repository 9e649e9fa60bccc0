# ==============================================================================
# path_classes.tcl : worst setup and hold path of each path class
# ==============================================================================

source flow/common/corners.tcl

set stage  $::env(PATH_STAGE)
set report $::env(PATH_REPORT)

read_db $build/$stage.odb
if {$stage ne "floorplan" && $stage ne "gplace" && $stage ne "place"} {
  set ::clock_tree_built 1
}
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
}
if {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Start and end points by kind
# ------------------------------------------------------------------------------

set flop_clocks {}
set macro_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_clocks $pin
  } else {
    lappend flop_clocks $pin
  }
}

set flop_data {}
set macro_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_data $pin
  } else {
    lappend flop_data $pin
  }
}

# Ports go by the first word of their name (name, reg, l0, tbl and so on).
proc port_groups {kind ports} {
  set groups [dict create]
  foreach port $ports {
    set word [lindex [split [get_full_name $port] _\[] 0]
    dict lappend groups $kind:$word $port
  }
  return $groups
}

set starts [dict merge [port_groups in [all_inputs]] [dict create flop $flop_clocks macro $macro_clocks]]
set ends [dict merge [port_groups out [all_outputs]] [dict create flop $flop_data macro $macro_data]]

# ------------------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------------------

set channel [open $report w]
puts $channel "stage $stage, corners $corners"
puts $channel [format "%-18s %-6s %-6s %10s  %s" class check corner slack "start -> end"]
foreach delay {max min} {
  foreach corner $corners {
    dict for {start_kind start_pins} $starts {
      dict for {end_kind end_pins} $ends {
        if {[llength $start_pins] == 0 || [llength $end_pins] == 0 ||
            ([string match *:* $start_kind] && [string match *:* $end_kind])} {
          continue
        }
        set paths [find_timing_paths -from $start_pins -to $end_pins -path_delay $delay \
          -corner $corner -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        puts $channel [format "%-18s %-6s %-6s %10.1f  %s -> %s" $start_kind-$end_kind \
          [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack $from $to]
      }
    }
  }
}
close $channel

# Full paths of the worst setup at the slow corner and hold at the fast one
set detail [file rootname $report]_paths.rpt
report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 3 \
  -fields {slew capacitance fanout} > $detail
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 3 \
  -fields {slew capacitance fanout} >> $detail
