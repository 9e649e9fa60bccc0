# ==============================================================================
# regions.tcl : placement regions of the channel stations
# ==============================================================================

# Each channel station stays in the spine beside its partition's ports: its
# x span runs from the action SRAM's inner edge into the spine, and it
# is centred on the port span, moved above the PLL keep-out where the span
# faces it. Global placement keeps a region's area from the other cells, so
# each region is only as high as its cells need at the set density. Scan
# swap replaces the flops, so the regions are made just before placement.
set block_db [ord::get_db_block]
lassign $spine_box spine_x0 spine_y0 spine_x1 spine_y1
set spine_centre [ord::microns_to_dbu [expr {($spine_x0 + $spine_x1) / 2.0}]]
set pll_box [[$block_db findInst u_pll] getBBox]
set keepout_top [expr {[$pll_box yMax] + [ord::microns_to_dbu $pll_keepout]}]
foreach {station partition_name} $station_partitions {
  set partition [$block_db findInst $partition_name]
  set span_low inf
  set span_high -inf
  foreach iterm [$partition getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" ||
        [[$iterm getMTerm] getName] eq $partition_clock_pin} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set span_low [expr {min($span_low, $pin_y)}]
    set span_high [expr {max($span_high, $pin_y)}]
  }
  set sram_edge "NULL"
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $action_master} {
      continue
    }
    set box [$inst getBBox]
    if {$pin_x < $spine_centre && [$box xMax] < $spine_centre} {
      set sram_edge [$box xMax]
    } elseif {$pin_x > $spine_centre && [$box xMin] > $spine_centre} {
      set sram_edge [$box xMin]
    }
  }
  set width [ord::microns_to_dbu $station_width]
  set x0 [expr {$sram_edge < $spine_centre ? $sram_edge : $sram_edge - $width}]
  set x1 [expr {$x0 + $width}]

  set members {}
  set cell_area 0.0
  foreach inst [$block_db getInsts] {
    if {[string match "$station.*" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set height [ord::microns_to_dbu [expr {$cell_area / $station_density / [ord::dbu_to_microns [expr {$x1 - $x0}]]}]]
  set centre [expr {($span_low + $span_high) / 2}]
  set centre [expr {max($centre, $keepout_top + $height / 2)}]
  set centre [expr {min($centre, [ord::microns_to_dbu $spine_y1] - $height / 2)}]
  set y0 [expr {int($centre - $height / 2)}]
  set y1 [expr {int($centre + $height / 2)}]

  set region [odb::dbRegion_create $block_db $station]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $station]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 46 [format "%s: %d cells, %.1f um2, in x %.2f-%.2f, y %.2f-%.2f um" $station \
    [llength $members] $cell_area [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
