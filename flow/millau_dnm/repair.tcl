# ==============================================================================
# repair.tcl : top hold repair in both modes on global routes
# ==============================================================================

# Constraints of one mode, read as strictly as the stage reads its own. The
# note that a mode with several scenes gives commands its first is expected.
proc read_mode {mode file} {
  utl::teeStringBegin
  read_sdc -mode $mode $file
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {\[WARNING [A-Z]+-[0-9]+\]} $line] && ![string match {*STA-1556*} $line]} {
      utl::error FLW 70 "constraints of mode $mode: $line"
    }
  }
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The first mode takes over the stage's scenes and constraints, and each
# further mode gets a scene of its own at each corner, so that one repair
# sees every mode and corner. Scenes come before the constraints, because
# the port budgets count from the clock arrivals in them.
set first_mode [lindex [dict keys $repair_modes] 0]
dict for {mode setting} $repair_modes {
  lassign $setting file clock outputs
  set_mode $mode
  if {$mode ne $first_mode} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
  }
  estimate_parasitics -global_routing
  read_mode $mode $file

  # Core outputs keep more hold in hand. The scan output of the register
  # domain counts from reg_clk, so it keeps the plain margin.
  set padded {}
  foreach port [get_ports $outputs] {
    if {[get_full_name $port] ne "scan_out\[11\]"} {
      lappend padded $port
    }
  }
  set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$output_hold_extra}] -add_delay $padded
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin

# Reports of the stage name the first mode's corners.
set_mode $first_mode
