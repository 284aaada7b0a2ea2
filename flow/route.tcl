# ============================================================================
# route.tcl : detailed route and repair on extracted wires
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer    $max_layer \
  -output_drc           $build_dir/reports/route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Global routes foretell hold at the fast corner to about 10 ps, so the last
# repair runs on extracted wires, routes again and checks the result.
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin  $routed_hold_margin \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt
report_stage route

save_stage route
