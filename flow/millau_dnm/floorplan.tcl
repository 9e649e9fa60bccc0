# ==============================================================================
# floorplan.tcl : top outline, macros, blockages, pins and taps
# ==============================================================================

initialize_floorplan -die_area $die_area -core_area $die_area -site $site_name
source $platform/openRoad/make_tracks.tcl

set block_db [ord::get_db_block]
set tech_db [[ord::get_db] getTech]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1
lassign $spine_box spine_x0 spine_y0 spine_x1 spine_y1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro is found by its master, and its place is looked up by the level
# of its hierarchical name that the table gives.
proc place_by_name {master_name places} {
  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    set levels [split [string map {\\ ""} $name] "/."]
    set found 0
    dict for {key place} $places {
      if {$key in $levels} {
        lassign $place x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set found 1
        incr placed
      }
    }
    if {!$found} {
      utl::error FLW 41 "$name ($master_name) has no place in the floorplan"
    }
  }
  if {$placed != [dict size $places]} {
    utl::error FLW 42 "$placed of [dict size $places] $master_name instances found"
  }
}

place_by_name $partition_master $partition_places
place_by_name $action_master $action_places
place_by_name $regfile_master $regfile_places
place_by_name $pll_master [dict create u_pll [concat $pll_origin R0]]

# ------------------------------------------------------------------------------
# Rows in the spine only
# ------------------------------------------------------------------------------

# Standard cells belong to the spine. Rows elsewhere lie under the partitions,
# in the notch or in the channel between the partition rows, so they go. So
# do the rows across the PLL keep-out, whose ends lie under the action SRAMs.
set pll_inst [$block_db findInst u_pll]
set pll_box [$pll_inst getBBox]
set keepout [microns $pll_keepout]
set keepout_y0 [expr {[$pll_box yMin] - $keepout}]
set keepout_y1 [expr {[$pll_box yMax] + $keepout}]

set site_width [[[lindex [$block_db getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
set row_x0 [expr {int(ceil(double([microns $spine_x0]) / $site_width)) * $site_width}]
set row_x1 [expr {int(floor(double([microns $spine_x1]) / $site_width)) * $site_width}]
set row_sites [expr {($row_x1 - $row_x0) / $site_width}]

set spine_rows 0
foreach row [$block_db getRows] {
  set site [$row getSite]
  set row_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  if {$row_y < [microns $spine_y0]} {
    continue
  }
  if {$row_y + $row_height > $keepout_y0 && $row_y < $keepout_y1} {
    continue
  }
  odb::dbRow_create $block_db $name $site $row_x0 $row_y $orient HORIZONTAL $row_sites $site_width
  incr spine_rows
}
utl::info FLW 40 "spine rows: $spine_rows of [ord::dbu_to_microns [expr {$row_x1 - $row_x0}]] um"

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

set routing_layers {}
foreach layer [$tech_db getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}

# The notch belongs to the flow action engine: no cells and no wires. The
# wiring blockage stops 0.1 um short of the floor, which carries the result pins.
odb::dbBlockage_create $block_db [microns $notch_x0] [microns $notch_y0] [microns $notch_x1] [microns $notch_y1]
foreach layer $routing_layers {
  odb::dbObstruction_create $block_db $layer \
    [microns $notch_x0] [microns $notch_y0] [microns $notch_x1] [microns [expr {$notch_y1 - 0.1}]]
}

# PLL keep-out for cells
odb::dbBlockage_create $block_db \
  [expr {[$pll_box xMin] - $keepout}] $keepout_y0 [expr {[$pll_box xMax] + $keepout}] $keepout_y1

# No signal wire over the PLL on the top's layers. The blockage stops short of
# the north edge, so that the router still reaches the pins there.
set pin_strip [microns 1.0]
set top_level [[$tech_db findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach layer $routing_layers {
  if {[$layer getRoutingLevel] > $top_level} {
    continue
  }
  odb::dbObstruction_create $block_db $layer \
    [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [expr {[$pll_box yMax] - $pin_strip}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Names on the east half of the spine's north edge, the register port, test
# and resets on the west half
set west_pins {}
set name_pins {}
foreach term [$block_db getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "name_clk"} {
    continue
  } elseif {[string match name_* $name]} {
    lappend name_pins $name
  } elseif {![string match res_* $name] && $name ne "ref_clk"} {
    lappend west_pins $name
  }
}
lassign $north_pin_span north_x0 north_x1
set tracks [$block_db findTrackGrid [$tech_db findLayer $pin_layer]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set pin_width [ord::dbu_to_microns [[$tech_db findLayer $pin_layer] getWidth]]

# Stretches of an edge where a pin centre would come nearer than the pin
# clearance to an M5 strap pair, in microns
proc strap_stretches {x0 x1} {
  set pair_width [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
  set reach [expr {$::pin_clearance + $::pin_width / 2.0}]
  set stretches {}
  set first [expr {int(floor(($x0 - $::m5_strap_offset) / $::m5_strap_pitch))}]
  for {set k $first} {$::m5_strap_offset + $k * $::m5_strap_pitch - $reach < $x1} {incr k} {
    set start [expr {$::m5_strap_offset + $k * $::m5_strap_pitch - $reach}]
    lappend stretches [list $start [expr {$start + $pair_width + 2 * $reach}]]
  }
  return $stretches
}

# The M5 track nearest to x whose pin keeps clear of the straps
proc clear_track {x} {
  set track [expr {round(([microns $x] - $::track_origin) / double($::track_step))}]
  for {set step 0} {$step < 64} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set track_x [ord::dbu_to_microns [expr {$::track_origin + $candidate * $::track_step}]]
      set free 1
      foreach stretch [strap_stretches [expr {$track_x - 1.0}] [expr {$track_x + 1.0}]] {
        lassign $stretch start end
        if {$track_x > $start && $track_x < $end} {
          set free 0
        }
      }
      if {$free} {
        return $track_x
      }
    }
  }
  utl::error FLW 43 "no M5 track near $x um is clear of the straps"
}

# The reference comes straight down to the PLL's reference pin.
set ref_box [[[$pll_inst getMaster] findMTerm ref_clk] getBBox]
set ref_pin_x [clear_track [ord::dbu_to_microns [expr {[$pll_box xMin] + ([$ref_box xMin] + [$ref_box xMax]) / 2}]]]
set north_y [expr {[lindex $die_area 3] - $pin_depth / 2}]
place_pin -pin_name ref_clk -layer $pin_layer -location [list $ref_pin_x $north_y] -pin_size [list $pin_width $pin_depth]

# The forwarded name clock stands in the middle of the name span. The name
# pins get a quarter more of the edge around it than they fill, so that they
# lie on both sides of it, and the quarter also covers the strap stretches.
set name_x0 [expr {$ref_pin_x + 1.0}]
set name_clock_x [clear_track [expr {($name_x0 + $north_x1) / 2.0}]]
place_pin -pin_name name_clk -layer $pin_layer -location [list $name_clock_x $north_y] -pin_size [list $pin_width $pin_depth]
set name_half [expr {1.25 * [llength $name_pins] * $pin_tracks * [ord::dbu_to_microns $track_step] / 2.0}]


# Results on the notch floor, the forwarded clock in the middle. The floor is
# no die edge, so each pin is set in place, on the nearest clear track.
set result_pins {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend result_pins "res_data\[$bit\]"
}
lappend result_pins res_valid res_clk res_ready
for {set bit 40} {$bit < 80} {incr bit} {
  lappend result_pins "res_data\[$bit\]"
}

# Nothing is routed over the PLL, which stands just above the floor, so the
# results take the floor on either side of it.
lassign $notch_pin_span notch_pin_x0 notch_pin_x1
set pll_x0 [expr {[ord::dbu_to_microns [$pll_box xMin]] - 2.0}]
set pll_x1 [expr {[ord::dbu_to_microns [$pll_box xMax]] + 2.0}]
set span [expr {($notch_pin_x1 - $notch_pin_x0) - ($pll_x1 - $pll_x0)}]
set pitch [expr {$span / ([llength $result_pins] - 1)}]
set notch_y [expr {$notch_y1 + $pin_depth / 2}]
set x $notch_pin_x0
foreach name $result_pins {
  if {$x > $pll_x0 && $x < $pll_x1} {
    set x [expr {$x + ($pll_x1 - $pll_x0)}]
  }
  place_pin -pin_name $name -layer $pin_layer -location [list [clear_track $x] $notch_y] -pin_size [list $pin_width $pin_depth]
  set x [expr {$x + $pitch}]
}

# The chip's floorplan holds the north edge's pins where release 1.1 has
# them, so they come from the pin map. Without a map the placer sets them,
# the set number of tracks apart and off the strap stretches.
if {![place_mapped_pins flow/$block/north_pins.csv]} {
  set_io_pin_constraint -pin_names $west_pins -region "top:$north_x0-[expr {$ref_pin_x - 1.0}]"
  set_io_pin_constraint -pin_names $name_pins \
    -region "top:[expr {$name_clock_x - $name_half}]-[expr {$name_clock_x + $name_half}]"
  set excluded {}
  foreach stretch [strap_stretches $north_x0 $north_x1] {
    lassign $stretch start end
    lappend excluded -exclude [format "top:%.3f-%.3f" $start $end]
  }
  place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_tracks -min_distance_in_tracks {*}$excluded
}
check_pins_placed

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $tap_row_min_width

