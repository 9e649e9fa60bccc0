# ==============================================================================
# constraints.tcl : strict constraint reading and wire parasitics
# ==============================================================================

# Any warning while the constraints are read stops the stage, so that a
# constraint that matches nothing cannot pass unseen.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  utl::error FLW 1 "constraints gave [llength $sdc_warnings] warnings; the first: [lindex $sdc_warnings 0]"
}

source $platform/setRC.tcl
