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

# SRAM k serves channel k/4, channel 0's group on the outer (west) side.
# The SRAMs stand back to back in pairs, so each pin channel between pairs
# serves two SRAMs, the first SRAM's pins face a half channel at the west
# edge and the last SRAM's pins face the column under the ports, where the
# responses leave. Pins sit on the west edge of the master, so odd SRAMs
# are mirrored.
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

set master [[$block_db findInst [lindex $rams 0 1]] getMaster]
set ram_width [ord::dbu_to_microns [$master getWidth]]
set pairs [expr {[llength $rams] / 2}]
set edge_channel [expr {$pin_channel / 2.0}]
set row_width [expr {$edge_channel + [llength $rams] * $ram_width + $pairs * $macro_back_gap \
  + ($pairs - 1) * $pin_channel}]
set inner_column [expr {$core_right - $row_width}]
if {$inner_column < $inner_column_min} {
  utl::error FLW 3 [format "SRAM row leaves %.2f um under the ports" $inner_column]
}
utl::info FLW 4 [format "SRAM row %.2f um, pin channels %.3f um, inner column %.2f um" \
  $row_width $pin_channel $inner_column]

set x $edge_channel
foreach ram $rams {
  lassign $ram index name
  set x [expr {round($x / $macro_grid) * $macro_grid}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
    set x [expr {$x + $ram_width + $macro_back_gap}]
  } else {
    place_macro -macro_name $name -location [list $x 0] -orientation MY -exact
    set row_right [expr {$x + $ram_width}]
    set x [expr {$row_right + $pin_channel}]
  }
  [$block_db findInst $name] setPlacementStatus FIRM
}

# The pin channels and back gaps hold no rows. A hard blockage over the SRAM
# band holds most cells out of them during global placement, because cells
# drawn into a channel by the SRAM pins choke its mouth.
set band_right [expr {$row_right + $macro_halo}]
set band_top [expr {[ord::dbu_to_microns [$master getHeight]] + $macro_halo}]
odb::dbBlockage_create $block_db 0 0 \
  [ord::microns_to_dbu $band_right] [ord::microns_to_dbu $band_top]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set core_top [ord::dbu_to_microns [$core_box yMax]]
set die_top [ord::dbu_to_microns [[$block_db getDieArea] yMax]]
set notch_top [expr {(2 * $die_top + $row_channel) / 4.0 + $notch_clearance}]
set port_low [expr {$core_top - $port_span}]
if {$port_low < $notch_top} {
  utl::error FLW 6 [format "ports from %.3f um would face the lower copies' notch" $port_low]
}
utl::info FLW 5 [format "ports on the %s edge from %.3f to %.3f um" $port_edge $port_low $core_top]

place_pin -pin_name $clock_port -layer $port_layer \
  -location [list $core_right $clock_port_y] -force_to_die_boundary

# The top's floorplan is built around the partition's pins, so they stay
# where the pin map, from the frozen release's layout, has them. Without a
# map the placer sets them within the span, where a new netlist moves them.
if {![place_mapped_pins flow/$block/east_pins.csv]} {
  set_io_pin_constraint -direction input  -region "$port_edge:$port_low-$core_top"
  set_io_pin_constraint -direction output -region "$port_edge:$port_low-$core_top"
  place_pins -hor_layers $port_layer -ver_layers M5
}
check_pins_placed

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
