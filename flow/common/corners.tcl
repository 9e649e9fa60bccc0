# ==============================================================================
# corners.tcl : block settings, kit views by corner and stage paths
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

# Slow and fast by default, or the corners that a session names
set corner_libs [dict create \
  ss $::env(FLOW_LIBS) \
  tt $::env(FLOW_LIBS_TYPICAL) \
  ff $::env(FLOW_LIBS_FAST)]
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}

# The kit's fast RVT library is a later issue than the slow one and splits
# the arcs of three XOR and XNOR cells into groups that the slow cells lack.
# The timer passes those groups by with a warning that would otherwise stop
# the strict reading of the constraints.
suppress_message STA 1122

define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(FLOW_DONT_USE)

# Settings that only the layout tool in use has a command for stand with the
# tools, in a hook that the make include names.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/session.tcl]} {
  source $::env(FLOW_HOOKS)/session.tcl
}

# Options of setup repair for the block's setup_repair_scope, all cells or
# those of failing paths, as the tool hook gives them
proc setup_repair_options {} {
  set scope all
  if {[info exists ::setup_repair_scope]} {
    set scope $::setup_repair_scope
  }
  if {![info exists ::setup_repair_options]} {
    if {$scope eq "all"} {
      return {}
    }
    utl::error FLW 60 "no setup repair options for scope $scope"
  }
  return [dict get $::setup_repair_options $scope]
}
