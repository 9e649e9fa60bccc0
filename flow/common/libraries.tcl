# ==============================================================================
# libraries.tcl : block settings, kit views and stage paths
# ==============================================================================

set block     $::env(FLOW_BLOCK)
set top       $::env(FLOW_TOP)
set build     $::env(FLOW_BUILD)
set platform  $::env(FLOW_PLATFORM)
set reports   $build/reports

source flow/$block/setup.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(FLOW_DONT_USE)
