# ============================================================================
# conv_top.cfg.tcl : layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The region table from west to east: a 10 um input column, four clusters
# of 100.008 um with 4 um seams, and an 18 um east column; from south to
# north the cluster row, an 8.1 um channel, the tail and a 2.2 um margin for
# the north port buffers. The clusters' width and the partitions' heights
# fix all but the east column. With a 34 um column the top's own cells
# filled a fifth of the free rows, so the column is cut to what its 149
# south pins need at two tracks apart, clear of the corner. The die is then
# 2.6:1, and synthesis gives 38,613 um2 of cells and macros over all
# levels, 52% of it.
set die_width         440.100
set die_height        168.210
set core_margin         0.540
set min_layer          M2
set max_layer          M7
set clock_min_layer    M4
set pin_layer_hor      M4
set pin_layer_ver      M5

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Lower left corners on the site grid of the top
set macro_style        blocks
set macro_halo          1.080
set block_places {
  u_cluster0    10.044    0.540   R0
  u_cluster1   114.048    0.540   R0
  u_cluster2   218.052    0.540   R0
  u_cluster3   322.056    0.540   R0
  u_tail        10.044  126.900   R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Clock and core reset enter at the seam between C1 and C2, where the trunk
# rises to the top channel; the bus, its clock and scan enter in the east.
set pin_places {
  left:*                 {sample_*}
  right:*                {result_*}
  top:*                  {fft_* m_axi_*}
  bottom:214.0-218.1     {clk rst_n}
  bottom:422.6-439.5     {ahb_* hclk hresetn scan_*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M6 straps cross the clusters and join their M5 grids; M7 straps cross
# the tail and join its M6 grid.
set grid_top_layer     M7
set strap_width         0.216
set strap_pitch         5.400
set upper_strap_pitch  10.800
set block_supply_layers {conv_cluster M5 conv_tail M6}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_ports   {clk {20 21 22} hclk {23}}
set scan_column_width  10.0
set sync_first_stage   *stage1*

# ----------------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------------
set place_density       0.60
set setup_margin       10.0
set macro_clock_early  50.0
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set memory_clock_buffer BUFx12f_ASAP7_75t_R
set hold_margin         6.0
set routed_hold_margin  2.0
set route_adjustment    0.20
