# ==============================================================================
# synth.tcl : partition and top synthesis script
# ==============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries, standard cells first
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set sources {}
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file

set box_options {}
foreach macro $::env(SYNTH_MACROS) {
  lappend box_options -blackbox $macro
}
read_rtl -top $top {*}$box_options {*}$sources

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist -flat $out_dir/synth.v
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/reports/synth_paths.rpt
