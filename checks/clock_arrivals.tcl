# ==============================================================================
# clock_arrivals.tcl : register clock arrival at SS on the routed layout
# ==============================================================================
#
# Late clock arrival at the slow corner, with the layout's parasitics, at the
# clock pin of every register of the core clock: all of them, those behind an
# RTL clock gate and the rest, and the registers on the paths of the block's
# own data ports. The partitions' registers are not in the count.

source flow/common/corners.tcl

set core_clock_source $::env(CLOCK_SOURCE_PIN)

read_db $build/final.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_spef $build/final.spef

proc fail {message} {
  puts "CLOCK ARRIVALS FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

set core_clock ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $core_clock_source} {
      set core_clock $clock
    }
  }
}
if {$core_clock eq ""} {
  fail "no clock defined at $core_clock_source"
}

# A register is gated when its clock net is driven, through clock buffers
# alone, by a clock gate.
proc gated {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc summary {label values} {
  set count [llength $values]
  if {$count == 0} {
    fail "no registers in group $label"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set sorted [lsort -real $values]
  puts [format "CLOCK ARRIVALS %-10s %5d registers, mean %6.1f ps, min %6.1f, max %6.1f, spread %5.1f, sd %4.1f" \
    $label $count $mean [lindex $sorted 0] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] [expr {sqrt($square / $count)}]]
  return $mean
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set all_arrivals {}
set gated_arrivals {}
set free_arrivals {}
set arrival_of [dict create]
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    fail "no arrival at [get_full_name $pin]"
  }
  lappend all_arrivals $arrival
  dict set arrival_of [get_full_name [$pin instance]] $arrival
  if {[gated $pin]} {
    lappend gated_arrivals $arrival
  } else {
    lappend free_arrivals $arrival
  }
}
# Depth behind each clock gate of the RTL: the mean arrival of its
# registers after its clock pin, deepest first
set gate_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match BUF* [[$sink getMaster] getName]]} {
        lappend pending [[$sink findITerm Y] getNet]
      } else {
        set sink_name [get_full_name [sta::db_inst_to_sta $sink]]
        if {[dict exists $arrival_of $sink_name]} {
          lappend pins [dict get $arrival_of $sink_name]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set clock_pin [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
  set gate_mean [expr {[tcl::mathop::+ {*}$pins] / double([llength $pins])}]
  lappend gate_rows [list [expr {$gate_mean - $clock_pin}] [$inst getName] [[$inst getMaster] getName] \
    [llength $pins] $clock_pin $gate_mean]
}
foreach row [lsort -real -decreasing -index 0 $gate_rows] {
  lassign $row depth name master count clock_pin gate_mean
  puts [format "CLOCK ARRIVALS gate %s (%s): %d registers, clock pin %.1f ps, registers %.1f ps, depth %.1f ps" \
    $name $master $count $clock_pin $gate_mean $depth]
}

set mean [summary all $all_arrivals]
summary gated $gated_arrivals
summary ungated $free_arrivals

# Registers that capture from a data input or launch to a data output. Scan
# ports, and paths that end at a clear or scan pin, carry no port data, so
# their registers are left out.
proc data_ports {ports} {
  lmap port $ports {
    set name [get_full_name $port]
    if {[string match $::scan_in_port* $name] || [string match $::scan_out_port* $name] || $name eq $::scan_enable_port} {
      continue
    }
    set port
  }
}
set control_pins {RESETN SETN SE SI}
set port_registers {}
set inputs [data_ports [all_inputs -no_clocks]]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -corner ss] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port] && [lsearch -exact $control_pins [get_property $pin lib_pin_name]] < 0} {
    lappend port_registers [get_full_name [$pin instance]]
  }
}
set outputs [data_ports [all_outputs]]
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -corner ss] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    lappend port_registers [get_full_name [$pin instance]]
  }
}
set port_arrivals {}
foreach name [lsort -unique $port_registers] {
  if {[dict exists $arrival_of $name]} {
    lappend port_arrivals [dict get $arrival_of $name]
  }
}
summary port $port_arrivals
set sorted [lsort -real $port_arrivals]
puts [format "CLOCK ARRIVALS port registers against the mean of all: %+.1f to %+.1f ps" \
  [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}]]
