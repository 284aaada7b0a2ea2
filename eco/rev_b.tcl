# ============================================================================
# rev_b.tcl : revision B, rounding in the output stage
# ============================================================================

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

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# The new cones end at own_pins, which the sizing of the new cells aims at.
# The shift stage is revision A's, and the new cones load its inputs, so it
# is watched.
set own_pins     {u_output_stage.saturate_value*/D u_output_stage.shift_guard*/D u_output_stage.shift_sticky*/D}
set watched_pins {u_output_stage.shift_value*/D u_output_stage.shift_positive*/D u_output_stage.shift_negative*/D}
set slack_pins [dict create \
  saturate {u_output_stage.saturate_value*/D} \
  round    {u_output_stage.shift_guard*/D u_output_stage.shift_sticky*/D} \
  shift    $watched_pins]
