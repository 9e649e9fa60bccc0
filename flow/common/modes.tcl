# ==============================================================================
# modes.tcl : further modes as scenes, for repair at every mode and corner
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

# The first mode takes over the stage's scenes and constraints, and each
# further mode gets a scene of its own at each corner, so that one repair
# sees every mode and corner. Scenes come before the constraints, because
# the port budgets count from the clock arrivals in them. The caller gives
# the parasitics (mode_parasitics), and a block may add constraints of its
# own to each mode (mode_constraints).
set first_mode [lindex [dict keys $repair_modes] 0]
dict for {mode setting} $repair_modes {
  lassign $setting file clock outputs
  set_mode $mode
  if {$mode ne $first_mode} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
  }
  mode_parasitics
  read_mode $mode $file
  if {[llength [info procs mode_constraints]] > 0} {
    mode_constraints $clock $outputs
  }
}
