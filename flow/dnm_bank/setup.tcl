# ==============================================================================
# setup.tcl : bank partition settings by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline of the partition, equal to its core: 409 rows at 52% utilization
set die_area          {0 0 230 110.5}
set site_name         asap7sc7p5t

# Edge SRAMs from the west along the south edge, in pairs around pin
# channels. The rest of the width is a column under the ports.
set macro_master      fakeram_256x128
set pin_channel       10.0
set macro_back_gap    1.0
set macro_halo        1.0
set macro_grid        0.432
set inner_column_min  20.0

# Ports on the top 30 um of the inner edge, which the lower copies turn to
# the spine above the PLL keep-out and the upper copies to the spine's
# upper half, where the channel stations stand. They must also clear the
# lower copies' notch: the top's die is two partitions and the channel
# between them high, and its notch a quarter of that.
set port_edge         right
set port_layer        M4
set port_span         30.0
set row_channel       4.988
set notch_clearance   2.75
set clock_port        clk
set clock_port_y      60.0

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set tap_row_min_width 14.0

# ------------------------------------------------------------------------------
# Routing layers and power grid
# ------------------------------------------------------------------------------

set signal_layers     M2-M6
set clock_layers      M4-M6
set supply_pin_layer  M6

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_groups       {{* {0 1}}}
set scan_chain_limit  1500
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_exclude      {}
set scan_band         5.4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density     0.40
set place_seed        1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffer      BUFx12_ASAP7_75t_L
set clock_wire_layer  M5

# Each SRAM clock pin is driven by its own clock gate, which stays off the
# tree builder, since the builder would give the gates a tree of their own,
# clocked well before the registers. Each gate then joins the register tree
# at the net whose arrival, plus the gate's delay, comes closest to the aim.
# The wrapper's gate drives an SRAM clock pin with a 290 ps edge, so it
# takes the drive of the tap buffer that it replaces, 48 ps at the slow
# corner.
set macro_clock_pins  {fakeram_256x128 clk}
set clock_gate_master ICGx1_ASAP7_75t_R
set macro_gate_cell   ICGx8DC_ASAP7_75t_L
set macro_gate_delay  48

# Tree nets that each SRAM gate tries once its arrival can be measured
set macro_gate_tries  10

# Gates on each SRAM gate leaf, and the leaf buffer's own delay
set macro_gates_per_leaf 4
set macro_leaf_delay  40

# The SRAMs are clocked this much before the mean register arrival, at the
# slow corner. Their 50 ps hold time at every corner otherwise takes hold
# buffers on every request input, which then lie on the inputs' setup paths
# to the same pins. The read path from the SRAMs gains the same time.
set macro_clock_lead  40

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Flat timing at the top reads hold inside the partition about 5 ps worse
# than the partition alone, so the hold margin covers it.
set setup_margin      20
set hold_margin       15

# Setup repair after the tree changes only the cells of failing paths.
# Sizing the whole block swapped 1,603 cells in release 3.0, most on paths
# that met. The slack that paths keep beyond the margin then goes to
# leakage: placement's own repair leaves some 550 SLVT cells, most of them
# on paths that meet by far.
set setup_repair_scope failing
set power_recovery    1

# Percent of each slew and load limit kept in hand for routing
set slew_margin       10

# Global routes still read hold at the fast corner 4 to 8 ps better than
# the extracted layout does, so repair on them aims further.
set route_hold_margin 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each signal layer's capacity that global routing leaves free for
# the detailed router
set route_adjustment  0.25

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Plain fillers, one and two sites wide, in each threshold flavour, since a
# gap takes a filler of its neighbours' implant. Decap cells are left out,
# because they would be placed after routing.
set fill_cells        {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
