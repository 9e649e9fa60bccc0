# ==============================================================================
# setup.tcl : top settings by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Bounding box of the die, equal to its core
set die_area          {0 0 552 225.988}
set site_name         asap7sc7p5t

# Notch for the flow action engine, and the spine above it
set notch_box         {230 0 322 56.497}
set spine_box         {230 56.497 322 225.988}

# Partitions: left pair R0, right pair mirrored. The upper row sits on the
# M4 track pitch, so that the pins of all four copies stay on track. The core
# ends on the last whole site, 12 nm short of the die's east edge, and the
# right pair stands against it.
set partition_master  dnm_bank
set partition_places {
  u_bank2 {0.000   0.000   R0}
  u_bank3 {321.988 0.000   MY}
  u_bank0 {0.000   115.200 R0}
  u_bank1 {321.988 115.200 MY}
}

# Action SRAMs flank the PLL keep-out, pins facing the spine's centre. Each
# stands 0.6 um off the partition edge, so the router can leave the
# partition pins on M4 before it climbs over the SRAM, and 1.44 um clear of
# the notch floor and the north edge.
set action_master     fakeram7_2048x39
set action_places {
  u_act0 {230.670 57.936 MY}
  u_act1 {301.024 57.936 R0}
}

# PLL at the foot of the spine, on the M5 track pitch and the 10 um pitch of
# the M8 and M9 mesh. The lower part of its keep-out lies over the notch,
# which holds no cells anyway, and the spine keeps one region of logic above.
set pll_master        pll_1g
set pll_origin        {261.024 57.024}
set pll_keepout       10.0
set pll_grid_halo     1.0

# Context and walk-state register files two high in the middle of the
# spine, clear of the clock root 12 um north of the PLL, in three columns whose pin edges
# each face a channel of their own. Each origin is a multiple of the M4
# pitch (48 nm), which puts the pins on M4 tracks, or the router finds no
# access to them.
set regfile_master    fakeregfile_64x64
set regfile_places {
  u_ctx0 {260.000 130.032 R0}
  u_ctx1 {260.000 160.032 R0}
  u_ctx2 {268.360 130.032 MY}
  u_ctx3 {268.360 160.032 MY}
  u_walk {283.664 130.032 MY}
}
set macro_halo        1.0

# Top pins: names, register port, test, reference and resets on the spine's
# north edge, results on the notch floor either side of the PLL
set pin_layer         M5
set pin_depth         0.384
set pin_tracks        4
set north_pin_span    {232.0 320.0}
set notch_pin_span    {234.0 318.0}

# Each channel station is held beside the ports of the partition it serves
set station_partitions {
  u_station0 u_bank0
  u_station1 u_bank1
  u_station2 u_bank2
  u_station3 u_bank3
}
set partition_clock_pin  clk
set station_width        12.0
set station_density      0.5

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set tap_row_min_width 2.0

# ------------------------------------------------------------------------------
# Routing layers and power grid
# ------------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set supply_pin_layer  M9

# M5 straps of the spine, a VDD and VSS pair in each pitch. The top's pins
# are on M5 too, so the floorplan keeps them this clearance from the pairs.
# The router widens the pin's wire where it drops a via, and at 0.1 um that
# patch still came too near a strap.
set m5_strap_width    0.120
set m5_strap_spacing  0.072
set m5_strap_pitch    5.40
set m5_strap_offset   0.300
set pin_clearance     0.200

# M5 straps over the register files, a VDD and VSS pair in each pitch
set regfile_strap_width   0.120
set regfile_strap_spacing 0.420
set regfile_strap_pitch   1.080
set regfile_strap_offset  1.000

# Bumps: 16 um pads on M9, 50 um apart in each rail, the two rails offset by
# half that in both directions. The PLL's own bump sits over its centre.
set bump_size         16.0
set bump_pitch        50.0
set bump_origins {
  VDD {22.5 25.0}
  VSS {47.5 50.0}
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The top's own chains take scan ports 8 to 11, three in the core domain and
# one in the register domain, so that no chain crosses between the clocks.
# Ports 0 to 7 pass through to the partitions. The reset synchronizers stay
# plain flops, and every other synchronizer's first stage (meta) is kept in
# front of its second stage.
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_groups {
  {* {8 9 10} core_clk}
  {* {11}     reg_clk}
}
set scan_exclude {
  u_resets.u_core_sync.*
  u_resets.u_reg_sync.*
  u_resets.u_por_sync.*
}
set scan_first_stages {*.meta*}
set scan_band         5.4
set scan_chain_limit  1500

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density     0.55
set place_seed        1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffer      BUFx12_ASAP7_75t_L
set clock_wire_layer  M5
set clock_max_skew    30

# The root is the PLL's one load, 10 to 15 um from its output.
set root_distance     12.0

# The partition trunk runs in a column this far inside the spine from each
# action SRAM, and each leaf stands this far from its partition's clock pin
# height, toward the root. A leaf that would fall in the PLL keep-out stands
# just above it, and its last stretch runs over the action SRAM.
set trunk_inset       3.0
set trunk_leaf_offset 8.0

# SRAM clock gates and forwarded clock ports join the register tree after
# it is built, at the net whose arrival, plus the gate's or the port
# buffer's own delay at the slow corner, comes closest to the mean register
# arrival. The wrapper's gate drives an SRAM clock pin with a 290 ps edge,
# so each SRAM gate takes the drive of the tap buffer that it replaces.
set macro_clock_pins {
  fakeram7_2048x39  {clk}
  fakeregfile_64x64 {wclk rclk}
}
set clock_gate_master ICGx1_ASAP7_75t_R
set macro_gate_cell   ICGx8DC_ASAP7_75t_L
set macro_gate_delay  48
set forwarded_clocks  {name_clk res_clk}
set tap_delay         40

# Tree nets that each SRAM gate tries once its arrival can be measured
set macro_gate_tries  6

# Cell of the RTL's register clock gates. The depth behind the deepest gate
# sets the latency of the whole register tree, and the wrapper's ICGx1
# drives its registers through one more level of buffers.
set register_gate_cell ICGx4_ASAP7_75t_L

# A forwarded clock leaves at the mean arrival of the registers behind its
# own ports, not of all registers. The name port's capture registers stand at
# the north edge, where the tree arrives later than its mean, and a name_clk
# that leaves earlier than they are clocked costs hold buffers on every name
# input.
set forwarded_ports {
  name_clk {name_valid name_first name_last name_bytes[*] name_data[*] name_tag[*] name_ready}
  res_clk  {res_valid res_data[*] res_ready}
}

# name_clk leaves at least this much after its capture registers are
# clocked, early at the fast corner. The name inputs' hold check there then
# meets the 10 ps uncertainty, the flops' hold time, the late derate on the
# capture clock and the hold margin on the inputs' own port buffers, so that
# no hold buffer lies on a name input's setup path. res_clk keeps the mean
# at the slow corner, since its outputs have hold to spare.
set forwarded_lag     {name_clk 30 res_clk 0}

# Tree nets that each forwarded port's tap tries once its arrival can be
# measured
set port_tap_tries    6

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The handshake outputs leave from gates and the partitions' scan outputs
# from their pins, so the outputs get buffers too.
set buffer_outputs    1

set setup_margin      20
set hold_margin       15
set slew_margin       10

# Setup repair before routing changes only the cells of failing paths, and
# the slack beyond the margin then goes to leakage. Sizing the whole block
# after the tree swapped 5,543 cells to another threshold on one run and
# left 13.1% of the cells SLVT.
set setup_repair_scope failing
set power_recovery    1

# Global routes read hold at the fast corner a few ps better than the
# extracted layout, so repair on them aims further.
set route_hold_margin 20

# Flat timing counts the partitions' registers, which are clocked later than
# the top's, into the mean clock arrival that the port budgets count from.
# That reads hold at the core outputs 54 to 61 ps worse at FF than timing
# with the partitions' views, so repair keeps this much more in hand there,
# on top of the hold margin.
set output_hold_extra 50

# Core outputs keep that in hand in each mode of repair. The scan output of
# the register domain counts from reg_clk, so it keeps the plain margin.
proc mode_constraints {clock outputs} {
  set padded {}
  foreach port [get_ports $outputs] {
    if {[get_full_name $port] ne "scan_out\[11\]"} {
      lappend padded $port
    }
  }
  set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$::output_hold_extra}] -add_delay $padded
}

# Global routing repairs hold in both modes at once. Each mode names its
# constraints, the clock of its core port budgets and its core outputs. The
# first must be the flow's own constraints.
set repair_modes {
  func  {sdc/millau_dnm_func.sdc  core_clk {scan_out[*]}}
  shift {sdc/millau_dnm_shift.sdc scan_clk {scan_out[*]}}
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustment  0.25

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Plain fillers in each threshold flavour, no decap cells
set fill_cells        {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ------------------------------------------------------------------------------
# Timer
# ------------------------------------------------------------------------------

# The timer notes at every update that it cannot treat the partition's model
# inputs as switching together. The note concerns no constraint, but it would
# stop the strict reading of the constraints once the tree is built, so it
# is kept out of the log.
suppress_message STA 3792
