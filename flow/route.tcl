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
# ----------------------------------------------------------------------------
# Clock balance on extracted wires
# ----------------------------------------------------------------------------
# Placement estimates put single leaves of the top's tree up to 30 ps off
# their routed arrival, so the balance of the tree stage is measured again
# here and the early leaves get their last buffers.
proc extract_for_timing {} {
  global platform build_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/route_balance.spef
  read_spef  $build_dir/route_balance.spef
}

if {[info exists clock_balance] && $clock_balance} {
  source $flow_dir/clock_balance.tcl
  for {set pass 0} {$pass < 3} {incr pass} {
    global_route -start_incremental
    set touched [balance_clock route extract_for_timing 1]
    foreach name $touched {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    if {[llength $touched] == 0} {
      break
    }
    detailed_route \
      -bottom_routing_layer $min_layer \
      -top_routing_layer    $max_layer \
      -verbose 1
  }

  # Leaves over the clock slew limit after the balance
  extract_for_timing
  global_route -start_incremental
  set touched [split_slow_leaves $clock_balance_clock $clock_slew_limit]
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $touched] > 0} {
    detailed_route \
      -bottom_routing_layer $min_layer \
      -top_routing_layer    $max_layer \
      -verbose 1
  }
  file delete $build_dir/route_balance.spef
}

repair_routed_timing \
  -setup_margin 0 \
  -hold_margin  $routed_hold_margin \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt
report_stage route

save_stage route
