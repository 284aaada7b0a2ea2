# ============================================================================
# conv_cluster.cfg.tcl : layout settings of the FIR cluster partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Synthesis gives 2,055 um2 of logic beside 5,618 um2 of memory. Each pin
# channel carries 534 memory pins north on M3 and M5 alone, and at 10.8 um
# it lacked about a fifth of the tracks, so the die is wider than the plan's
# 90 um to give 15.8 um channels. The logic then fills about 45% of the free
# rows before scan and repair.
set die_width         100.008
set die_height        118.260
set core_margin         0.540
set min_layer          M2
set max_layer          M5
set clock_min_layer    M3
set pin_layer_hor      M4
set pin_layer_ver      M5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Two facing pairs on the south edge, history to the west and coefficients
# to the east. The first bank of a pair is mirrored so that both pin columns
# face the channel between them.
set macro_style        facing_pairs
set macro_master       fakeram_256x128
set macro_pairs        {*u_hist* *u_coef*}
set macro_channel      15.768
set macro_halo          1.080
set macro_halo_y        1.080
# The memories stand 16 rows above the south edge, so that wires between
# the two channels pass under them rather than round the north band
set macro_lift          4.320
set regions           {}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Samples enter west and leave east; partials, configuration, clock, reset
# and scan face the top channel on the north edge.
set pin_places {
  left:*         {smp_in_*}
  right:*        {smp_out_*}
  top:*          {part_* cfg_* clk rst_n scan_*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_top_layer     M5
set strap_width         0.216
set strap_pitch         5.400
set upper_strap_pitch  10.800
set block_supply_layers {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_ports   {clk {0 1 2 3}}
set scan_column_width  10.0
# Grouped by clock gate, the cluster's chains left the first global route
# two gcell edges short of tracks in the memory pin channel.
set scan_by_clock_gate 0
set sync_first_stage   *stage1*

# ----------------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------------
set place_density       0.62
set max_wire_length     0.0
set setup_margin       10.0
set macro_clock_early  50.0
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set memory_clock_buffer BUFx12f_ASAP7_75t_R
set memory_clock_gate  ICGx4_ASAP7_75t_R
set memory_read_clock_gate ICGx5_ASAP7_75t_R
set hold_margin         6.0
# Sign-off read 3 ps less hold than the router's last repair on the input
# ports, and flat timing reads a few ps less inside the block than alone
set routed_hold_margin  8.0
set route_adjustment    0.20
