# ==============================================================================
# eco.tcl : functional and timing ECO on a released routed block
# ==============================================================================

source flow/common/corners.tcl
source flow/$block/eco.tcl

# Options of the layout tool in use, from its hook
set eco_hold_options {}
if {[file exists $::env(FLOW_HOOKS)/eco.tcl]} {
  source $::env(FLOW_HOOKS)/eco.tcl
}

set base $::env(ECO_BASE)
read_db $base/final.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set layout [ord::get_db_block]
set db [ord::get_db]
set eco_log [open $reports/eco_changes.rpt w]

# Where each cell of the released layout stands, for the list of changes
set released_cells [dict create]
foreach inst [$layout getInsts] {
  set box [$inst getBBox]
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

# Nets whose pins change lose their wires before routing
set touched_nets [dict create]

# ------------------------------------------------------------------------------
# Patch commands
# ------------------------------------------------------------------------------

proc eco_find_net {name} {
  set net [$::layout findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 80 "ECO: no net $name"
  }
  return $net
}

proc eco_find_iterm {inst_name pin} {
  set inst [$::layout findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 81 "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 82 "ECO: cell $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_add_cell {name master_name source} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 83 "ECO: no master $master_name"
  }
  odb::dbInst_create $::layout $master $name
  puts $::eco_log "added $name $master_name (synthesis cell $source)"
}

proc eco_add_net {name} {
  odb::dbNet_create $::layout $name
}

proc eco_connect {inst_name pin net_name} {
  set net [eco_find_net $net_name]
  [eco_find_iterm $inst_name $pin] connect $net
  dict set ::touched_nets $net_name 1
}

# A changed register or macro pin leaves its old net, whose cells may die
proc eco_reconnect {inst_name pin net_name} {
  set iterm [eco_find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::sweep_nets [$old getName]
    dict set ::touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net_name]
  dict set ::touched_nets $net_name 1
  puts $::eco_log "reconnected $inst_name/$pin to $net_name"
}

# An output port that changes takes the patched net's driver, or a buffer
proc eco_drive_port {port net_name} {
  utl::error FLW 84 "ECO: output $port changes, which this stage does not patch"
}

# ------------------------------------------------------------------------------
# Functional edits
# ------------------------------------------------------------------------------

# Routes of the nets that the edits touch are updated at the end
global_route -start_incremental

set sweep_nets {}
source $::env(ECO_PATCH)
set added_cells [lsearch -all -inline [lmap inst [$layout getInsts] {$inst getName}] eco_cell_*]

# Dead gates: cells whose outputs no longer reach a pin or port are taken
# off their nets, back through their inputs. Registers, macros and the clock
# tree stay.
set dead_cells {}
while {[llength $sweep_nets] > 0} {
  set sweep_nets [lassign $sweep_nets net_name]
  set net [$layout findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} {
    continue
  }
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set touched_nets [$pin_net getName] 1
    if {[$iterm isInputSignal]} {
      lappend sweep_nets [$pin_net getName]
    }
    $iterm disconnect
  }
  lappend dead_cells [$driver getName]
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A dead cell of the master that a new cell needs takes its place where it
# stands, so that the new cell is left out. The rest of the dead cells go.
set reused_cells {}
foreach name $added_cells {
  set inst [$layout findInst $name]
  set master [[$inst getMaster] getName]
  set index -1
  for {set i 0} {$i < [llength $dead_cells]} {incr i} {
    if {[[[$layout findInst [lindex $dead_cells $i]] getMaster] getName] eq $master} {
      set index $i
      break
    }
  }
  if {$index < 0} {
    continue
  }
  set dead [$layout findInst [lindex $dead_cells $index]]
  set dead_cells [lreplace $dead_cells $index $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $iterm disconnect
      [$dead findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  lappend reused_cells $name
  puts $eco_log "reused [$dead getName] $master in place for $name"
  odb::dbInst_destroy $inst
}
set added_cells [lmap name $added_cells {expr {$name in $reused_cells ? [continue] : $name}}]

set removed_cells {}
foreach name $dead_cells {
  set inst [$layout findInst $name]
  lappend removed_cells $name
  puts $eco_log "removed $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
utl::info FLW 85 "ECO functional edits: [llength $added_cells] cells added, [llength $reused_cells] dead cells reused, [llength $removed_cells] removed"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Every cell of the released layout is locked, so that only new and resized
# cells move in legalisation.
proc lock_released_cells {} {
  foreach inst [$::layout getInsts] {
    if {[dict exists $::released_cells [$inst getName]] && ![$inst isFixed]} {
      lassign [dict get $::released_cells [$inst getName]] master
      if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus PLACED
      }
    }
  }
}

proc unlock_released_cells {} {
  foreach inst [$::layout getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# A new cell starts at the middle of the placed cells that it connects,
# taken over the patch until every new cell has a place.
proc place_new_cells {names} {
  set unplaced $names
  while {[llength $unplaced] > 0} {
    set left {}
    foreach name $unplaced {
      set inst [$::layout findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst ne $inst && [$other_inst isPlaced]} {
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend left $name
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $unplaced]} {
      utl::error FLW 86 "ECO: no placed neighbour for [join $left {, }]"
    }
    set unplaced $left
  }
}

# Fillers go only where the stage adds or moves cells, and come back at the
# end.
set fillers_removed 0
proc clear_fillers {} {
  if {!$::fillers_removed} {
    remove_fillers
    set ::fillers_removed 1
  }
}

if {[llength $added_cells] > 0} {
  clear_fillers
  place_new_cells $added_cells
  lock_released_cells
  detailed_placement
  unlock_released_cells
  global_connect
}

# ------------------------------------------------------------------------------
# Timing edits
# ------------------------------------------------------------------------------

# Wires come from the released extraction where a net keeps its pins, and
# from the placement for nets that the edits made or changed: those are left
# out of a copy of the extraction.
proc spef_without {source target nets} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set left_out [dict create]
  foreach line $lines {
    if {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
    if {[regexp {^(\*[0-9]+) (.*)$} $line -> index name] && [dict exists $nets [string map {\\ {}} $name]]} {
      dict set left_out $index 1
    }
  }
  set handle [open $target w]
  set skip 0
  foreach line $lines {
    if {[string match {\*D_NET *} $line]} {
      set skip [dict exists $left_out [lindex $line 1]]
    }
    if {!$skip} {
      puts $handle $line
    }
    if {[string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $handle
  return [dict size $left_out]
}

# A cell that is new, resized or moved has each of its nets counted as
# changed, for their parasitics now and their wires at the end.
proc mark_changed_cells {} {
  set changes {}
  foreach inst [$::layout getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[dict exists $::released_cells $name]} {
      lassign [dict get $::released_cells $name] released_master x y
      if {$master ne $released_master} {
        lappend changes [list resized $name "$released_master to $master"]
      } elseif {$x != [$box xMin] || $y != [$box yMin]} {
        lappend changes [list moved $name $master]
      } else {
        continue
      }
    } else {
      lappend changes [list added $name $master]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::touched_nets [$net getName] 1
      }
    }
  }
  return $changes
}

set kept_spef $build/eco_kept.spef
proc mode_parasitics {} {
  mark_changed_cells
  set changed_nets [dict create]
  foreach net_name [dict keys $::touched_nets] {
    dict set changed_nets [string map {\\ {}} $net_name] 1
  }
  set left_out [spef_without $::base/final.spef $::kept_spef $changed_nets]
  utl::info FLW 88 "ECO: $left_out nets of the released extraction estimated again"
  estimate_parasitics -placement
  read_spef $::kept_spef
}
mode_parasitics

# Repair runs where the functional edits changed the block, or where a mode
# and corner shows a violation; a block that the stage leaves unchanged keeps
# its released timing. Wires here are extracted, so hold aims at the plain
# margin: the route stage's larger one covers the error of global routes.
proc violations {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach side {-max -min} {
    if {[sta::worst_slack $side] < 0} {
      incr count
    }
  }
  return $count
}

set repair [expr {[llength $added_cells] + [llength $reused_cells] + [llength $removed_cells] > 0 || [violations] > 0}]
if {$repair} {
  clear_fillers
  unset_case_analysis [get_ports $scan_enable_port]
  # The released layout met sign-off's slew and capacitance limits, so only
  # the nets of the functional edits are repaired. Left free, the repair
  # buffered the partitions' scan outputs, which met the limits, and the new
  # buffers' places left those nets slower than before.
  set kept_nets {}
  foreach net [get_nets *] {
    if {![dict exists $::touched_nets [get_full_name $net]]} {
      lappend kept_nets $net
    }
  }
  set_dont_touch $kept_nets
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  unset_dont_touch $kept_nets
  source flow/common/constraints.tcl

  # Every mode and corner at once. Each repair runs only below its margin,
  # because the repair would also pad ends that meet it.
  set repair_modes $eco_modes
  source flow/common/modes.tcl
  mode_parasitics
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
  }
  set_mode $first_mode

  lock_released_cells
  detailed_placement
  unlock_released_cells
  global_connect
}

# ------------------------------------------------------------------------------
# Changes and rerouting
# ------------------------------------------------------------------------------

set cells_added 0
set cells_resized 0
set cells_moved 0
foreach change [mark_changed_cells] {
  lassign $change kind name master
  switch $kind {
    added {
      incr cells_added
      if {![string match eco_cell_* $name]} {
        puts $eco_log "added $name $master (repair)"
      }
    }
    resized {
      incr cells_resized
      puts $eco_log "resized $name $master"
    }
    moved {
      incr cells_moved
      puts $eco_log "moved $name $master"
    }
  }
}

set rerouted 0
foreach net_name [dict keys $touched_nets] {
  set net [$layout findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
utl::info FLW 87 "ECO: $cells_added cells added, [llength $removed_cells] removed, $cells_resized resized, $cells_moved moved, $rerouted nets rerouted"
puts $eco_log "total: $cells_added added, [llength $removed_cells] removed, $cells_resized resized, $cells_moved moved, $rerouted nets rerouted"
close $eco_log

if {$rerouted > 0} {
  set drc_report $reports/eco_drc.rpt
  source flow/common/detail_route.tcl
}

# ------------------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------------------

if {$fillers_removed} {
  filler_placement $fill_cells
  global_connect
}

source flow/common/final.tcl
