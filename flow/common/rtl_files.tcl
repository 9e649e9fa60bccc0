# ==============================================================================
# rtl_files.tcl : list a design description's RTL files
# ==============================================================================

package require json

set handle [open [lindex $argv 0]]
set design [json::json2dict [read $handle]]
close $handle

foreach file [dict get $design files] {
  puts $file
}
