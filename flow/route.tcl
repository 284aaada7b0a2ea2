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
# Clock balance on extracted wires
# ----------------------------------------------------------------------------
# Placement estimates put single leaves of the top's tree up to 30 ps off
# their routed arrival, so the balance of the tree stage is measured again
# here and the early leaves get their last buffers. Each pass first mends
# clock slew, so that the balance measures the tree as it is sized: a leaf
# over the clock slew limit is split, and a tree buffer whose input is over
# the buffer slew limit gets a larger driver, or half of its net's loads a
# new one.
proc extract_for_timing {} {
  global platform build_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/route_balance.spef
  read_spef  $build_dir/route_balance.spef
}

# Wires of the named nets are routed again; returns 0 when there are none
proc reroute_nets {names} {
  global min_layer max_layer
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $names] == 0} {
    return 0
  }
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer    $max_layer \
    -verbose 1
  return 1
}

# Clock slew repair on extracted wires; returns 1 when it changed the tree.
# The nets that it changes are kept in clock_slew_nets, and the balance's
# moves that bring groups forward put no loads on them (clock_balance.tcl).
set clock_slew_nets {}
proc repair_clock_slew {} {
  global clock_balance_clock clock_slew_limit clock_buffer_slew_limit clock_slew_nets
  set changed 0
  extract_for_timing
  global_route -start_incremental
  set nets [split_slow_leaves $clock_balance_clock $clock_slew_limit]
  lappend clock_slew_nets {*}$nets
  if {[reroute_nets $nets]} {
    set changed 1
  }
  if {[info exists clock_buffer_slew_limit]} {
    extract_for_timing
    global_route -start_incremental
    set nets [upsize_slow_clock_drivers $clock_buffer_slew_limit]
    lappend clock_slew_nets {*}$nets
    if {[reroute_nets $nets]} {
      set changed 1
      extract_for_timing
    }
    global_route -start_incremental
    set nets [split_slow_tree_loads $clock_buffer_slew_limit]
    lappend clock_slew_nets {*}$nets
    if {[reroute_nets $nets]} {
      set changed 1
    }
  }
  set clock_slew_nets [lsort -unique $clock_slew_nets]
  return $changed
}

if {[info exists clock_balance] && $clock_balance} {
  source $flow_dir/clock_balance.tcl
  # Passes that bring late groups forward alternate with passes that delay
  # early ones up to pass 6, and later passes only delay. The balance ends
  # with a pass in which neither the slew repair nor the balance changes the
  # tree, where that pass may bring groups forward or none after it may.
  set balance_passes 14
  set settled 0
  for {set pass 0} {$pass < $balance_passes} {incr pass} {
    set advance [expr {$pass % 2 == 0 && $pass < 7}]
    set slew_changed [repair_clock_slew]
    global_route -start_incremental
    set balance_changed [reroute_nets [balance_clock route extract_for_timing 1 $advance]]
    puts "route: balance pass $pass, slew repair [expr {$slew_changed ? {changed} : {unchanged}}],\
 balance [expr {$balance_changed ? {changed} : {unchanged}}]"
    if {!$slew_changed && !$balance_changed && ($advance || $pass >= 7)} {
      set settled 1
      break
    }
  }
  if {!$settled} {
    puts "route: clock balance still changing after $balance_passes passes"
  }
  file delete $build_dir/route_balance.spef
}

# ----------------------------------------------------------------------------
# Spare groups for registers out of reach
# ----------------------------------------------------------------------------
if {[info exists spare_reach]} {
  source $flow_dir/spare_reach.tcl
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which the balance and
# the spare groups moved, so the constraints are read again on extracted
# wires before the repair.
if {[info exists clock_balance] && $clock_balance} {
  extract_for_timing
  read_constraints
  set_propagated_clock [all_clocks]
  file delete $build_dir/route_balance.spef
}

# Global routes foretell hold at the fast corner to about 10 ps, so the last
# repair runs on extracted wires, routes again and checks the result.
set routed_design_args [expr {[info exists routed_slew_margin] ? [list -slew_margin $routed_slew_margin] : {}}]
set routed_extract_args [list -ext_model_file $platform/rcx_patterns.rules]
if {[info exists routed_exact_extraction] && $routed_exact_extraction} {
  lappend routed_extract_args -exact
}
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin  $routed_hold_margin \
  -design_args  $routed_design_args \
  -extract_args $routed_extract_args
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt
report_stage route

save_stage route
