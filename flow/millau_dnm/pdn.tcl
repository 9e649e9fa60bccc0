# ==============================================================================
# pdn.tcl : top power grid
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# ------------------------------------------------------------------------------
# Core grid: spine rails and straps, M7 straps and the M8/M9 mesh
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset -spacing $m5_strap_spacing -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.40 -offset 0.513 -spacing 0.096 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 2.000 -spacing 0.480 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 6.00  -offset 1.500 -spacing 1.000 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.000 -pitch 6.00  -offset 1.500 -spacing 1.000 -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions, joined from M7
# ------------------------------------------------------------------------------

define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Spine SRAMs: M4 supply bars crossed by the M5 straps
# ------------------------------------------------------------------------------

define_pdn_grid -name spine_rams -voltage_domains CORE -macro \
  -cells [list $action_master] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid spine_rams -layers {M4 M5}

# The register files are only 8.36 um wide, so the spine's M5 straps cross
# each of their M4 bars once, and the sign-off IR analysis read 15 mV at
# them against 4 mV in the cells around. Their own M5 straps, clear of the
# pin edge, give every bar a via within half a micron.
define_pdn_grid -name spine_regfiles -voltage_domains CORE -macro \
  -cells [list $regfile_master] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid spine_regfiles -layer M5 -width $regfile_strap_width -pitch $regfile_strap_pitch \
  -offset $regfile_strap_offset -spacing $regfile_strap_spacing -nets {VDD VSS}
add_pdn_connect -grid spine_regfiles -layers {M4 M5}
add_pdn_connect -grid spine_regfiles -layers {M5 M6}

# ------------------------------------------------------------------------------
# PLL supply
# ------------------------------------------------------------------------------

# VDDPLL straps run under the PLL's own bump, and two VSS straps on each
# side join its ground bars to the core mesh's M8 straps. The core mesh stops only at the
# PLL itself, not at its keep-out. With the mesh kept out of the whole square,
# the PLL's 4 mA of ground current dropped 13 mV (1.9%) on its way out.
define_pdn_grid -name pll -voltage_domains CORE -macro -instances u_pll \
  -halo [lrepeat 4 $pll_grid_halo]
add_pdn_stripe -grid pll -layer M9 -width 1.600 -pitch 5.00  -offset 12.500 -number_of_straps 2 -nets VDDPLL
add_pdn_stripe -grid pll -layer M9 -width 1.600 -pitch 5.00  -offset 2.500  -number_of_straps 2 -nets VSS
add_pdn_stripe -grid pll -layer M9 -width 1.600 -pitch 5.00  -offset 22.500 -number_of_straps 2 -nets VSS
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# The top-layer straps come out 9 nm longer than the core at both ends, which
# puts their south ends outside the die, so they are cut back to it.
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
foreach net_name {VDD VSS VDDPLL} {
  foreach swire [[$block_db findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax]} {
        odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType]
        odb::dbSBox_destroy $box
      }
    }
  }
}

# Supply pins at the bumps
source flow/millau_dnm/bumps.tcl
