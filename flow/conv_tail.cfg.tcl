# ============================================================================
# conv_tail.cfg.tcl : layout settings of the tail partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The north strip of the top, west of the top's north-east region. Synthesis
# gives 4,659 um2 of logic beside 1,685 um2 of register files, so the logic
# fills about 45% of the free rows before scan and repair. The 45.9 um height
# leaves 11 um of rows above the register files.
set die_width         358.722
set die_height         45.900
set core_margin         0.540
set min_layer          M2
set max_layer          M6
set clock_min_layer    M3
set pin_layer_hor      M4
set pin_layer_ver      M5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The register files stand upright in three facing pairs on the south edge,
# each pair's pin columns facing a channel of its own.
set macro_style        facing_pairs
set macro_master       fakeregfile_128x64
set macro_pairs        {*u_a_prefetch* *u_b_prefetch* *u_axi_write*}
set macro_channel      15.768
set macro_halo          1.080
set macro_halo_y        1.080
set macro_lift          0.000
set regions           {}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Memory and transform streams leave north; samples, tail samples,
# configuration, clock, reset and scan face the top channel on the south.
set pin_places {
  top:*          {m_axi_* fft_*}
  bottom:*       {tin_* tout_* cfg_* clk rst_n scan_*}
}

# The 545 north pins spread over the whole edge, 13 M5 tracks (0.624 um)
# apart. At two, they crowded into 40 um groups above their logic, and the
# top's 3.24 um margin overflowed on M2 and M4 with their wires to the die
# edge.
set pin_min_distance   13

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_top_layer     M6
set strap_width         0.216
set strap_pitch         5.400
set upper_strap_pitch  10.800
set m6_strap_width      0.288
set block_supply_layers {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_ports   {clk {0 1 2 3}}
set scan_column_width  12.0
set scan_by_clock_gate 1
set sync_first_stage   *stage1*

# ----------------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------------
set place_density       0.55
set max_wire_length     0.0
set setup_margin       10.0
# Placed with ideal clocks, all but 12 of the register files' 480 inputs
# meet their 50 ps hold with 6 ps to spare, and their setup slack is 130 ps
# or more. Behind their clock gates they are hung on the tree at the mean
# register arrival.
set macro_clock_early   0.0
set clock_root_buffer  BUFx12f_ASAP7_75t_R
# Laid out again with release 1.1's guard, the tree came out eight levels deep
# with leaves of up to 44 sinks, and its registers 17 to 27 ps later than in
# release 1.0, beyond the top's skew bar. Leaves of at most 32 sinks give
# seven levels and 271 to 295 ps at the tree stage.
set clock_tree_options  {-sink_clustering_size 32}
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set memory_clock_buffer BUFx12f_ASAP7_75t_R
set memory_clock_gate  ICGx4_ASAP7_75t_R
set memory_read_clock_gate ICGx5_ASAP7_75t_R
set hold_margin         6.0
set routed_hold_margin  2.0
set route_adjustment    0.20
