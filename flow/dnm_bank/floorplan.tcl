# ==============================================================================
# floorplan.tcl : bank partition outline, SRAMs, ports and taps
# ==============================================================================

initialize_floorplan -die_area $die_area -core_area $die_area -site $site_name
source $platform/openRoad/make_tracks.tcl

set block_db [ord::get_db_block]
set core_box [$block_db getCoreArea]
set core_right [ord::dbu_to_microns [$core_box xMax]]

# ------------------------------------------------------------------------------
# Edge SRAMs
# ------------------------------------------------------------------------------

# SRAM k serves channel k/4. Channel 0's group takes the outer (west) side.
# Each pair shares one pin channel: the first is mirrored so that its pins,
# which sit on the west edge of the master, face the second's.
set rams {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    if {![regexp {u_ram([0-9]+)} [$inst getName] match index]} {
      utl::error FLW 2 "[$inst getName] carries no SRAM number"
    }
    lappend rams [list $index [$inst getName]]
  }
}
set rams [lsort -integer -index 0 $rams]

set x 0.0
foreach ram $rams {
  lassign $ram index name
  set master [[$block_db findInst $name] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set x [expr {round($x / $macro_grid) * $macro_grid}]

  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x 0] -orientation MY -exact
    set x [expr {$x + $width + $macro_channel}]
  } else {
    place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
    set x [expr {$x + $width + $macro_back_gap}]
  }
  [$block_db findInst $name] setPlacementStatus FIRM
}

# The pin channels and back gaps hold no rows. A hard blockage over the SRAM
# band holds most cells out of them during global placement.
set band_right [expr {$x - $macro_back_gap + $macro_halo}]
set band_top [expr {[ord::dbu_to_microns [$master getHeight]] + $macro_halo}]
odb::dbBlockage_create $block_db 0 0 \
  [ord::microns_to_dbu $band_right] [ord::microns_to_dbu $band_top]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

place_pin -pin_name $clock_port -layer $port_layer \
  -location [list $core_right $clock_port_y] -force_to_die_boundary

set_io_pin_constraint -direction input  -region "$port_edge:$port_low-$port_high"
set_io_pin_constraint -direction output -region "$port_edge:$port_low-$port_high"
place_pins -hor_layers $port_layer -ver_layers M5

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Row pieces in the pin channels are too short for a tap and are dropped,
# so the channels carry wires only.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $tap_row_min_width
