# ============================================================================
# idle_tail.tcl : the tail's idle status on spare cells
# ============================================================================

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set changed_registers {tail_idle}
set own_pins     {tail_idle*/D}
set watched_pins {}
set slack_pins [dict create idle $own_pins]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# tail_idle is high when no queue or count that leads to a DRAM access holds
# anything (specification, section 4.6). The pointers of a queue differ while
# it holds an entry, and every other term is busy while its register is not
# zero. The flop's QN is the complement, so the port takes it inverted.
proc apply_change {} {
  set high {}
  foreach {write read width} {
    u_input.u_beat_queue.write_pointer u_input.u_beat_queue.read_pointer 2
    u_tout.write_pointer               u_tout.head_pointer               5
    u_sequencer.queue_write            u_sequencer.queue_read            5
  } {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend high [spare_gate idle_differ_[llength $high] XOR2 \
        [list A [register_qn "$write\[$bit\]"] B [register_qn "$read\[$bit\]"]]]
    }
  }

  # A register's QN is low while the register is set
  set low [list [register_qn u_input.sample_valid] [register_qn u_input.read_valid]]
  foreach {register width} {
    u_sequencer.state       4
    u_axi_write.data_count  8
    u_axi_write.outstanding 7
    u_a_prefetch.reserved   9
    u_b_prefetch.reserved   9
  } {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend low [register_qn "$register\[$bit\]"]
    }
  }

  # The tree gives busy high, or idle as its low sense
  lassign [or_tree idle_busy $high $low] busy sense
  set idle_next $busy
  if {$sense eq "high"} {
    set idle_next [spare_gate idle_next INV [list A $busy]]
  }

  # The register goes next to the new port, so that the long wire is on its
  # data input, which has 400 ps to spare, and not after its output, which
  # has the port's budget of 356 ps
  set port_centre [new_port_centre {cfg_dram_base[9]}]
  set idle_not [spare_register {tail_idle$_DFF_P_} $idle_next $port_centre]
  new_output_port tail_idle [spare_gate idle_out INV [list A $idle_not]] {cfg_dram_base[9]}
}
