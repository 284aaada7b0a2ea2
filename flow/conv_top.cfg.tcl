# ============================================================================
# conv_top.cfg.tcl : layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The region table from west to east: a 10 um input column, four clusters
# of 100.008 um with 4 um seams, and a 34 um east column; from south to
# north the cluster row, an 8.1 um channel, the tail and a 3.2 um margin for
# the north port buffers and the hold buffers of the tail's inputs. The
# clusters' width and the partitions' heights fix the rest.
#
# The east column holds the result path and the bus slave at the width of
# the plan. Cut to 18 um, it left the result queue spread over 250 um of the
# channel, with 230 to 390 um paths inside the queue and 60 to 75 ps of skew
# between its gated branches on global routes. With a 2.2 um margin the
# router once left 325 markers among the m_axi_rdata buffers. Synthesis
# gives 38,613 um2 of cells and macros over all levels, 50% of the 2.7:1
# die.
set die_width         456.084
set die_height        169.290
set core_margin         0.540
set min_layer          M2
set max_layer          M7
set clock_min_layer    M4
set pin_layer_hor      M4
set pin_layer_ver      M5

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Lower left corners on the site grid of the top. Rows above and below the
# partitions keep only 0.54 um of halo, so that the margin over the tail
# holds eight rows for the north port buffers. With the full halo the
# margin had no row, and every north port buffer went to the east column,
# 400 um of wire away along a strip with no free horizontal layer.
set macro_style        blocks
set macro_halo          1.080
set macro_halo_y        0.540
set block_places {
  u_cluster0    10.044    0.540   R0
  u_cluster1   114.048    0.540   R0
  u_cluster2   218.052    0.540   R0
  u_cluster3   322.056    0.540   R0
  u_tail        10.044  126.900   R0
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Each cluster's partial stage sits in the channel above its cluster, so
# that its boundary flops stand at the cluster's pins. The result path gets
# no region: synthesis names only its registers, so a region placed its
# logic apart, and legalization then moved cells by 69 um on average.
set regions {
  part_stage_0   { 10.044 119.340 110.052 126.360}  {{g_part_stage\[0\].*}}
  part_stage_1   {114.048 119.340 214.056 126.360}  {{g_part_stage\[1\].*}}
  part_stage_2   {218.052 119.340 318.060 126.360}  {{g_part_stage\[2\].*}}
  part_stage_3   {322.056 119.340 422.064 126.360}  {{g_part_stage\[3\].*}}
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
  bottom:424.0-454.5     {ahb_* hclk hresetn scan_*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M6 straps cross the clusters and join their M5 grids; M7 straps cross
# the tail and join its M6 grid. Further pairs stand on each partition's
# load line (pdn.tcl). Denser M7 or wider M6 straps alone left the drop
# over its share, and M6 at 5.4 um hemmed in the tail's south pins.
set grid_top_layer     M7
set strap_width         0.216
set strap_pitch         5.400
set upper_strap_pitch  10.800
set m6_strap_width      0.288
set m7_strap_pitch     10.800
set block_supply_layers {conv_cluster M5 conv_tail M6}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_ports   {clk {20 21 22} hclk {23}}
set scan_column_width  10.0
# Grouped by clock gate, the top's chains took 790 fewer hold buffers and
# 2,196 fewer cells in all.
set scan_by_clock_gate 1
set sync_first_stage   *stage1*

# ----------------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------------
# Nets between the partitions and to the ports run up to 400 um across the
# channel, so placement buffers every 100 um of wire.
set place_density       0.60
set max_wire_length   100.0
set spare_island        1
set setup_margin       10.0
set macro_clock_early  50.0
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set memory_clock_buffer BUFx12f_ASAP7_75t_R
set hold_margin         6.0
set routed_hold_margin  2.0
set route_adjustment    0.20
