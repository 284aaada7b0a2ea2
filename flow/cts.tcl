# ============================================================================
# cts.tcl : clock tree, memory clock taps and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the memories on a branch of their own, clocked
# far from the flops. They are hung on the register tree afterwards instead.
set memory_clock_pins {}
set memory_clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins $iterm
      lappend memory_clock_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Memory clock taps
# ----------------------------------------------------------------------------
# Each memory clock pin joins the tree net whose arrival comes closest to
# the mean register arrival less macro_clock_early, counting 1 ps for every
# 2 um of wire to the pin. The read path has about 500 ps to spare, and the
# early edge covers the memories' 50 ps input hold.
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [pin_arrival $pin]
  if {$arrival ne "" && ![get_property [get_property $pin instance] is_macro]} {
    lappend register_arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]
set target [expr {$mean_arrival - $macro_clock_early}]
puts [format "cts: mean register clock arrival %.1f ps, memory target %.1f ps" $mean_arrival $target]

# Only nets that reach the memory's own clock through buffers alone qualify,
# so that no memory lands behind a clock gate.
proc buffered_from {net root_names} {
  global clock_buffers
  while {$net ne "NULL"} {
    if {[$net getName] in $root_names} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![buffered_from $net $memory_clock_nets]} {
    continue
  }
  set arrival [pin_arrival [get_pins [$inst getName]/Y]]
  if {$arrival eq ""} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lappend taps [list $net $arrival $x $y]
}

puts "cts: [llength $taps] tree nets to choose from"
foreach iterm $memory_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  lassign $best net arrival
  $iterm connect $net
  puts [format "cts: %s/%s on %s, driver arrival %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $arrival]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_stage cts
save_stage cts
