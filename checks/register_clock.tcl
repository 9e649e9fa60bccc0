# ==============================================================================
# register_clock.tcl : clock power of each register on the workload
# ==============================================================================

set signoff $::env(POWER_SIGNOFF)
set table   $::env(POWER_REGISTER_TABLE)

proc fail {message} {
  puts "REGISTER CLOCK FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Layout of the sign-off run, typical corner
# ------------------------------------------------------------------------------

# The sign-off run's layout database comes from another tool version, so its
# DEF is read with the LEF views.
foreach lef $::env(POWER_LEFS) {
  read_lef [need_file $lef]
}
foreach lib $::env(POWER_LIBS) {
  read_liberty [need_file $lib]
}
read_def [need_file $signoff/layout/final.def]
read_spef [need_file $signoff/parasitics/TT.spef]
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# The value lines of the activity file are read, up to the code that applies
# them, which starts at the first foreach. Its names join the hierarchy with
# dots, and its rates are transitions per second.
namespace eval ::power {}
set path [need_file $signoff/activity/activity.tcl]
set handle [open $path]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[string match "foreach *" $line]} {
    break
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line match name rate duty] ||
      ![string is double -strict $rate] || ![string is double -strict $duty]} {
    fail "$path line $number not read: [string range $line 0 79]"
  }
  set ::power::activity([subst -nocommands -novariables $name]) [list $rate $duty]
}
close $handle
if {[array size ::power::activity] == 0} {
  fail "no activity in $signoff/activity/activity.tcl"
}

proc activity_of {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::power::activity($name)]} {
    return {}
  }
  return $::power::activity($name)
}

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set values [activity_of $pin]
  if {$values ne {}} {
    set_power_activity -pins $pin -density [expr {[lindex $values 0] * 1e-9}] -duty [lindex $values 1]
    incr annotated
  }
}
foreach port [get_ports *] {
  set values [activity_of $port]
  if {$values ne {} && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density [expr {[lindex $values 0] * 1e-9}] -duty [lindex $values 1]
  }
}
puts "REGISTER CLOCK pins annotated: $annotated"

# ------------------------------------------------------------------------------
# Registers with their data held
# ------------------------------------------------------------------------------

# Macros and hardened partitions are counted apart, so only kit flops remain.
set registers {}
foreach cell [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend registers $cell
  }
}
if {[llength $registers] == 0} {
  fail "no registers in the layout"
}

set workload {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_nets -quiet -of_objects $pin]] > 0 && [activity_of $pin] eq {}} {
      fail "no activity for [get_full_name $pin]"
    }
  }
  dict set workload [get_full_name $cell] [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
}

# Every pin but the clock keeps its duty and stops toggling, so what is left
# of the internal power is the clock pin's.
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property [$pin liberty_port] is_register_clock]} {
      set_power_activity -pins $pin -density 0 -duty [lindex [activity_of $pin] 1]
    }
  }
}

set handle [open $table w]
puts $handle "instance\tcell\tinternal_w\tclock_w"
foreach cell $registers {
  set name [get_full_name $cell]
  set clock [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
  puts $handle [join [list [string map {\\ {}} $name] [get_property $cell ref_name] [dict get $workload $name] $clock] \t]
}
close $handle
puts "REGISTER CLOCK [llength $registers] registers in $table"
