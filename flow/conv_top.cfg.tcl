# ============================================================================
# conv_top.cfg.tcl : layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The region table from west to east: a 10 um input column, four clusters
# of 100.008 um with 4 um seams, and an 18.954 um east strip; from south to
# north the cluster row, an 8.1 um channel, the tail and a 3.24 um margin
# for the north port buffers and the hold buffers of the tail's inputs.
# The tail ends 358.7 um east of the west column, so the top's result path,
# bus slave and registers get a 70 x 57 um region north-east of the cluster
# row, next to the last partial stage and the result pins, instead of a thin
# strip along the whole east edge. The tail's east edge stands 1.4 um clear
# of an M7 strap: at 0.1 um, the M6 strap ends beside it broke the spacing
# rule. 441.018 x 176.040 um is 2.51:1, and the flat block fills 53% of its
# core at the floorplan.
set die_width         441.018
set die_height        176.040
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

# The seams between the clusters carry the sample chain's wires. Left open,
# they drew the combiner's source registers and a result queue entry, whose
# gated clock branches then came 50 to 70 ps late.
set soft_blockages {
  {110.052 0.540 114.048 118.800}
  {214.056 0.540 218.052 118.800}
  {318.060 0.540 322.056 118.800}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Clock and core reset enter at the seam between C1 and C2, where the trunk
# rises to the top channel; the bus, its clock and scan enter in the east.
set pin_places {
  left:*                 {sample_*}
  right:*                {result_*}
  top:10.6-369.5         {fft_* m_axi_*}
  bottom:214.0-218.1     {clk rst_n}
  bottom:423.2-440.0     {ahb_* hclk hresetn scan_*}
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
set spare_reach        30.0
set setup_margin       10.0
set macro_clock_early  50.0
set clock_root_buffer  BUFx12f_ASAP7_75t_R
# A gated branch whose registers the placer strung along the 3.2 um strip
# above the tail came 90 ps after the top's mean through one leaf; leaves
# span at most 40 um
set clock_tree_options  {-sink_clustering_max_diameter 40}
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set memory_clock_buffer BUFx12f_ASAP7_75t_R
# The top's leaves and the partitions' pins are balanced by delay buffers
# after the tree and again on the routed wires (clock_balance.tcl)
set clock_balance           1
set clock_balance_clock     clk
set clock_balance_rounds    4
# A delay buffer ahead of a leaf adds about 36 ps, so a group less than half
# of that early would end further from the target with one
set clock_balance_tolerance 18.0
set clock_balance_partition_tolerance 15.0
set clock_balance_buffer   BUFx4_ASAP7_75t_R
# A group more than 10 ps after the target on routed wires is brought
# forward by taking tree buffers out above it, by joining a net one level up,
# or by a larger leaf buffer (clock_balance.tcl). The combiner's gated
# branches on the strip above the tail came up to 100 ps late there, while
# placement estimates had them nearly on time, so nothing moves at the tree
# stage.
set clock_advance_tolerance 10.0
set clock_advance_stages    {route}
# A group may end up to 25 ps early by that, as the tail's registers do
set clock_advance_overshoot 25.0
# A taken-out buffer's loads join its driver's net, which then drives at
# most eight, so that the driver does not slow the groups it keeps
set clock_take_out_fanout   8
# Sign-off holds register clock pins to 60 ps at TT, which is about 63.5 ps
# at SS here; leaves over 58 ps at SS are split at the start of each balance
# pass on routed wires (route.tcl)
set clock_slew_limit       58.0
# Sign-off holds every pin to 320 ps at SS. A clock gate whose tree buffers
# the balance took out drove four leaves over 222 um at 370 ps, so a driver
# whose loads see more than 250 ps becomes the largest clock buffer or an
# ICGx5, and a net still over the limit is split. That repair opens each
# routed balance pass, so the passes after it balance the resized branch.
set clock_buffer_slew_limit 250.0
set hold_margin         6.0
# With 2 ps the sign-off found a partial-stage path 1.3 ps short of hold at
# FF, since the routed repair's parasitics and the sign-off's extraction
# differ by a few ps
set routed_hold_margin 12.0
# The routed repair prices most nets roughly. It left an input port path at
# +12.1 ps of hold and a gated clock net within the slew limit, which the
# final extraction put at -6.1 ps and 326 ps, so it extracts every net.
set routed_exact_extraction 1
# The sign-off read a 109 um net on the north margin at 329 ps of slew, which
# the routed repair's own extraction put at 300 ps against the limit of 320,
# so that repair keeps 12% in hand
set routed_slew_margin 12
set route_adjustment    0.20
