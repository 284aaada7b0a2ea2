# ============================================================================
# idle_top.tcl : STATUS.tail_idle in the top's read path, on spare cells
# ============================================================================

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set changed_registers {u_registers.register_read_data[3]}
set own_pins     {u_registers.register_read_data[3]*/D}
set watched_pins {}
set slack_pins [dict create status $own_pins]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# A register access to STATUS (word 6) loads bit 3 from tail_idle. The base
# loads it with 0 there, so the new data input is the old one ORed with the
# STATUS select and the port. Register QNs carry each bit's complement.
proc apply_change {} {
  set request [register_qn u_bus_crossing_core.register_request]
  set address [dict create]
  for {set bit 2} {$bit <= 15} {incr bit} {
    dict set address $bit [register_qn "u_bus_crossing_core.register_address\[$bit\]"]
  }

  # Bits that must be 0 have a QN of 1, so a NAND of them is 1 on a miss
  set ones {}
  foreach bit {2 5 6 7 8 9 10 11 12 13 14 15} {
    lappend ones [dict get $address $bit]
  }
  set misses {}
  foreach {first second third} $ones {
    lappend misses [spare_gate status_miss_[llength $misses] NAND3 [list A $first B $second C $third]]
  }
  lappend misses $request [dict get $address 3] [dict get $address 4]

  set hit_low  [spare_gate status_hit_low  NOR3 [list A [lindex $misses 0] B [lindex $misses 1] C [lindex $misses 2]]]
  set hit_high [spare_gate status_hit_high NOR3 [list A [lindex $misses 3] B [lindex $misses 4] C [lindex $misses 5]]]
  set idle     [pin_net u_tail tail_idle]
  set load_not [spare_gate status_load_not NAND3 [list A $hit_low B $hit_high C $idle]]

  # The old data input, or a STATUS access with the tail idle
  set flop     [register_inst u_registers.register_read_data\[3\]]
  set old_data [[$flop findITerm D] getNet]
  set old_not  [spare_gate status_old_not INV [list A $old_data]]
  set data     [spare_gate status_data OAI21 [list A1 $load_not A2 [lindex $misses 6] B $old_not]]
  rewire [$flop getName] D $data
}
