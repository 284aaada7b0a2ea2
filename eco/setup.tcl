# ============================================================================
# setup.tcl : settings and procedures of an ECO
# ============================================================================
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set base_stage final
if {[info exists ::env(ECO_STAGE)]} {
  set base_stage $::env(ECO_STAGE)
}
set tree_built [expr {$base_stage ni {floorplan pdn scan place}}]

# ----------------------------------------------------------------------------
# Settings of the change
# ----------------------------------------------------------------------------
# changed_registers, own_pins, slack_pins and watched_pins come from the
# change's own file
source $::env(ECO_SETTINGS)

# ----------------------------------------------------------------------------
# Names and limits
# ----------------------------------------------------------------------------
set new_cell_prefix       eco_
set new_net_prefix        eco_net_
set spare_gate_pattern    spare_gate_*
set spare_flop_pattern    spare_flop_*
set spare_tie_net_pattern spare_tie_net_*
set buffer_master         BUFx2_ASAP7_75t_SL
set cells_added_limit     150
set cells_moved_limit     300

# Buffers go in front of the new loads of watched nets until their endpoints
# have lost no more than this against their slack before
set watched_slack_loss    5.0
set buffer_rounds         24

# A cone input is not tapped off a base net with less setup slack than this
# without a buffer
set tap_slack             30.0

# Setup margin of the new cells' sizing
set new_cell_margin       40.0

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Synthesis appends the flop's kind after a dollar sign, which may differ
# between the two netlists; registers pair on the part before it.
proc register_name {inst_name} {
  regsub {\$.*$} $inst_name {} name
  return $name
}

proc load_layout {odb_file} {
  global tree_built
  read_timing_libraries
  read_db $odb_file
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layout_dont_use
  set_layout_layers
}

proc layout_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extracted wires once routed, placement estimates before. Timing sees an
# extraction only once its SPEF is read back, and extraction drops the
# router's patches, so it runs only on a layout that is already written.
proc time_layout {spef_file} {
  global platform
  if {[layout_is_routed]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef  $spef_file
  } else {
    estimate_parasitics -placement
  }
}

proc worst_setup_slack {patterns} {
  set worst ""
  foreach pin [get_pins -quiet $patterns] {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format %.1f $worst]
}

# Nets with a new or changed pin lose their wires and are routed again
proc route_changed_nets {net_names report_dir} {
  global min_layer max_layer
  set block [ord::get_db_block]
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer    $max_layer \
    -output_drc           $report_dir/route_drc.rpt \
    -verbose 1
}
