# ============================================================================
# setup.tcl : settings and procedures of the revision B change
# ============================================================================
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set base_stage final
if {[info exists ::env(ECO_STAGE)]} {
  set base_stage $::env(ECO_STAGE)
}
set tree_built [expr {$base_stage ni {floorplan pdn scan place}}]

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
# Registers whose next state differs from revision A, by their names in the
# new netlist. Those that the base layout lacks are added.
set changed_registers {
  u_output_stage.saturate_value*
  u_output_stage.shift_guard
  u_output_stage.shift_sticky
}

# Endpoints whose slack is reported before and after
set saturate_pins {u_output_stage.saturate_value*/D}
set round_pins    {u_output_stage.shift_guard*/D u_output_stage.shift_sticky*/D}

# ----------------------------------------------------------------------------
# Names and limits
# ----------------------------------------------------------------------------
set new_cell_prefix    eco_
set new_net_prefix     eco_net_
set cells_added_limit  150
set cells_moved_limit  300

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

# Extracted wires once routed, placement estimates before
proc time_layout {} {
  global platform
  if {[layout_is_routed]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
