# ============================================================================
# tail_guard.tcl : release 1.1, the tail's overload guard
# ============================================================================

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
# Registers whose next state differs from release 1.0, by their names in the
# new netlist. Those that the base layout lacks are added.
set changed_registers {
  u_input.ready_valid*
  u_input.ready_table*
  u_input.poisoned*
  u_input.job_lost*
  u_input.read_valid
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set own_pins {u_input.ready_valid*/D u_input.ready_table*/D u_input.poisoned*/D u_input.job_lost*/D u_input.read_valid*/D}
set watched_pins {}
set slack_pins [dict create guard $own_pins]
