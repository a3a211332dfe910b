# ----------------------------------------------------------------------------
# settings.tcl  Physical flow settings of tce, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and run
# ============================================================================

set design_top            tce
set kit                   sky130hd
source flow/kit/$kit.tcl

set thread_count          [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set random_seed           [expr {[info exists ::env(SEED)] ? $::env(SEED) : 42}]

# ============================================================================
# Technology
# ============================================================================

# The sign-off tool reads the platform's merged views, so the database is
# built from the same two files.
set platform_dir          $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef              $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef              $platform_dir/lef/sky130_fd_sc_hd_merged.lef

set site_name             unithd
set site_width            0.46
set row_height            2.72
set manufacturing_grid    0.005

set power_net             VDD
set ground_net            VSS
set power_pins            {^VPWR$ ^VPB$ ^vccd1$}
set ground_pins           {^VGND$ ^VNB$ ^vssd1$}

set timing_corners        {slow fast}
set report_corner         slow

# The technology LEF gives about half the capacitance that extraction
# finds on the routed wires, so placement, the tree and the repairs timed
# a load that sign-off later saw doubled. The kit file holds capacitances
# fitted to the extracted wires, and every stage uses them.
set layer_rc_fitted       1

# ============================================================================
# Floorplan
# ============================================================================

# Utilization counts standard cells and taps, fill and decap excluded, over
# the core less each macro with its halo.
set core_utilization      0.46
set utilization_tolerance 0.03
set core_aspect           1.6
set die_margin            10.12

# Area that the flow adds to the synthesized cells before utilization is
# counted: scan twins are taken from Liberty, taps and repair by fraction.
# Electrical repair after placement added 15% to the cell area.
set tap_fraction          0.017
set repair_fraction       0.15

# The outline of RTL freeze (die 2,736.08 x 1,719.04 um) overrides the
# derivation, so later netlists keep it.
set core_width_fixed      2715.84
set core_height_fixed     1697.28

# ============================================================================
# Macros
# ============================================================================

set macro_halo            20.0
set macro_edge_clearance  40.0
set macro_channel         60.0

# Top edges 0.8 um above a multiple of 6.9 um let the router reach the
# met4 pins along that edge; offsets of 2.5 and 3.6 um overflowed. With
# this step the channels in a column come to 66.46 um.
set macro_row_pitch       6.9
set macro_row_offset      0.8

# Banks by group
set sram_even_pattern     {u_even_bank[0-9]}
set sram_odd_pattern      {u_odd_bank[0-9]}
set sram_bank_pattern     {_bank([0-9]+)}

set allowed_orientations  {R0 MX MY R180}

# Macro grid by bank: column, level from the north (0 to 2), orientation.
# The centre column leaves its middle level free for the loop logic, and
# its two read edges face that open middle. In the side columns the top
# and middle macros share a read channel, and the bottom macro reads into
# the lower channel. Every read address edge faces a gap.
set macro_plan {
    u_even_bank2  west    0  MX
    u_even_bank1  west    1  R0
    u_even_bank0  west    2  R0
    u_even_bank3  centre  0  R180
    u_odd_bank3   centre  2  R0
    u_odd_bank2   east    0  R180
    u_odd_bank1   east    1  MY
    u_odd_bank0   east    2  MY
}

# Soft blockage reaching out of each channel mouth into the logic
set channel_mouth         30.0
# Soft blockage at the centre-bottom macro's lower corners, beyond the halo
set gap_corner            60.0
# Strip without rows under the centre-bottom macro's halo
set centre_under_strip    40.0

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal  met2
set pin_layer_vertical    met3
set pin_width             0.28
set pin_depth             1.50
set pin_edge_inset        20.0

set south_pins {
    s_axis_tdata[0:63]
    s_axis_tuser[0:7]
    s_axis_tlast
    s_axis_tvalid
    s_axis_tready
    m_axis_tready
    m_axis_tvalid
    m_axis_tlast
    m_axis_tuser[0:7]
    m_axis_tdata[0:127]
}

# North pins sit over the two gaps beside the centre-top macro, so that
# no clock or scan net starts above a macro. Each clock is the middle pin
# of its group.
set north_west_pins {
    scan_in[6:7]
    rst_pix_n
    clk_pix
    test_mode
    scan_out[6:7]
}
set north_east_pins {
    scan_in[0:5]
    rst_core_n
    clk_core
    scan_en
    scan_out[0:5]
}
set north_pin_pitch       5.52

# ============================================================================
# Power grid
# ============================================================================

set rail_width            0.48

set met4_strap_width      1.60
set met4_strap_pitch      54.40
set met4_strap_offset     13.60

# The chip's met5 straps continue across the block at this pitch.
set met5_strap_width      3.20
set met5_strap_pitch      54.40
set met5_strap_offset     13.60
set supply_pin_length     6.00

set macro_grid_halo       2.0

# ============================================================================
# Placement
# ============================================================================

set tap_cell              sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance          14

set port_buffer_cell      sky130_fd_sc_hd__buf_4
set place_density         0.60

# Timing-driven placement sizes and buffers only virtually. Kept changes
# grew the cell area by 29% while the tracker path still missed by 10 ns.
# Each reweighting costs a full rebuffering pass (30 minutes), and on the
# netlist of run place-repair it gained 0.15 ns over a placement without
# timing weights (-3.114 against -3.259 ns), so the flow places without
# them unless PLACE_TIMING_DRIVEN is 1.
set place_timing_driven   [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 0}]
set place_keep_resize     0.0
set place_reweight        {30}
set place_padding         1
# Cells that repair puts into an area without rows must reach its edge,
# so the legalizer's reach is wider than its default.
set place_max_displacement {800 200}

# Each macro's read register stands in the rows beside its dout1 edge, in
# bands this deep outside the halo.
set place_read_registers  1
set read_register_band    8.16
set read_register_reach   60.0
set band_slot_sites       10
set band_slot_every       4

# Unit guides: every cell of a unit carries the unit's instance name, and
# starts global placement at a random point of its unit's area. The loop
# units take the open middle and the gaps above and below it, the lanes
# in a ring round a hub that holds the tracker, the address generator and
# both crossbars. The other units take the band under the lowest macros,
# cut west to east in proportion to their area. No area may be planned
# above the density limit. On the flat netlist, where only registers
# carried unit names, the guides left the fit solver's divider at
# -1.35 ns after repair (run record pnr-plan).
set place_unit_guides     1
set lane_count            8
set guide_net_fanout      40
set guide_iterations      30
set hub_width             360.0
set region_density_limit  0.60
set lane_areas {
    upper_west_gap
    west_flank_upper
    west_flank_lower
    lower_west_gap
    lower_east_gap
    east_flank_lower
    east_flank_upper
    upper_east_gap
}
set band_parts            {south_west south_middle south_east}
set unit_guides {
    g_lane[{lane}].*      lane{lane}
    u_xbar_*              hub
    u_tracker.*           hub
    u_addr_gen.*          hub
    u_stream_in.*         south_west
    u_fifo.*              south_west
    u_parser.*            south_west
    u_config.*            south_west
    u_loader.*            south_west
    u_delay_line.*        south_middle
    u_fit_accum.*         south_middle
    u_fit_solver.*        south_middle
    u_cell_score.*        south_middle
    u_packer.*            south_east
}
set tie_padding           1

# After the first global placement the lanes' resample registers (flops
# only) are fixed where it put them, and a second pass places every
# other cell again from its position. A second pass with nothing fixed
# placed worse than one pass (run record pnr-lanes).
set lane_anchor           1
set lane_anchor_pattern   {^g_lane\[(\d+)\]\.u_resample\.}

# Setup repair after placement works on the worst fifth of the violating
# endpoints and stops after six passes, so a missed clock cannot hold the
# stage for hours.
set place_repair_tns      20
set place_repair_passes   6
set place_second_passes   4
# Margins below the electrical limits for the routed wires. Margins of
# 20% took the placed design to 49.6% utilization and clk_core to
# -2.084 ns (run record pnr-closure), so the repair works to the limits.
set repair_slew_margin    0
set repair_cap_margin     0

set signal_layer_min      met1
set signal_layer_max      met4
set clock_layer_min       met3
set clock_layer_max       met4
set supply_layer_max      met5

set trial_iterations      30
set trial_fanout          1000

set signal_wire_layer     met2
set clock_wire_layer      met4

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_buffer_cell      sky130_fd_sc_hd__buf_2
set scan_enable_cell      sky130_fd_sc_hd__buf_4
set scan_enable_fanout    24

# Chains run west to east in stripes of equal count, each stripe in a
# serpentine of bands this high.
set scan_band             40.0

# Six chains on clk_core and two on the pixel domain
set scan_chains(core)     {0 1 2 3 4 5}
set scan_chains(pix)      {6 7}
set scan_domain_port(core) clk_core
set scan_domain_port(pix) clk_pix

array set scan_twin {
    sky130_fd_sc_hd__dfxtp_1   sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2   sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4   sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1   sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2   sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4   sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1   sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2   sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4   sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfbbp_1   sky130_fd_sc_hd__sdfbbp_1
    sky130_fd_sc_hd__edfxtp_1  sky130_fd_sc_hd__sedfxtp_1
}

# ============================================================================
# Clock tree
# ============================================================================

set cts_buffer_cells      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer       sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size      30
set cts_cluster_diameter  100

# Clock gates and SRAM clock pins join the register tree by pass
set balance_clock_port    clk_core
set clock_gate_cell       sky130_fd_sc_hd__sdlclkp_4
set balance_tolerance     0.10
set balance_passes        3
set balance_wire_delay    0.0004
set balance_repeat        600
set balance_reach         400.0

set setup_margin          0.05
set hold_margin           0.05

# ============================================================================
# Routing
# ============================================================================

# Global-route capacity held back per layer, met1 to met4
array set route_adjustment {
    met1 0.45
    met2 0.35
    met3 0.10
    met4 0.10
}
set route_iterations      50
set antenna_diode_cell    sky130_fd_sc_hd__diode_2
set antenna_iterations    5
set antenna_margin        30

# ============================================================================
# Finish
# ============================================================================

set fill_cells            {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells           {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}
set klayout_tech          $platform_dir/sky130hd.lyt
set cell_gds              $platform_dir/gds/sky130_fd_sc_hd.gds
set sram_gds              $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_cell.gds
