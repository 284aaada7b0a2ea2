# ============================================================================
# global_route.tcl : global route and repair on routed estimates
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage cts

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Only the nets that repair touches are routed again. A second full route
# took other ways for the clock nets and left 60 to 140 ps of skew between
# gated branches of the top that the repair had not seen.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin {*}$::hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
