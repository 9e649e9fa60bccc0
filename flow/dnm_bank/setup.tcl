# ==============================================================================
# setup.tcl : bank partition settings by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline of the partition, equal to its core
set die_area          {0 0 230 124}
set site_name         asap7sc7p5t

# Edge SRAMs along the south edge, two pairs per channel group
set macro_master      fakeram_256x128
set macro_channel     10.0
set macro_back_gap    1.0
set macro_halo        1.0
set macro_grid        0.432

# Ports on the inner edge, above the notch
set port_edge         right
set port_low          66.0
set port_high         124.0
set port_layer        M4
set clock_port        clk
set clock_port_y      79.5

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

set place_density     0.60
set place_seed        1
