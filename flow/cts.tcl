# ============================================================================
# cts.tcl : clock tree, memory clock taps and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# With macro_clock_early at 0 and no memory clock gates the memories stay on
# the tree as ordinary sinks, and the tree builder balances them with the
# registers. Otherwise they leave the tree here and are hung on it early,
# further down. A memory behind its own clock gate leaves with the gate,
# whose clock pin is hung in the memory's place.
proc memory_gate {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

set memory_clock_pins [dict create]
set memory_hang_pins  [dict create]
set memory_gates      [dict create]
set memory_clock_nets {}
set block_clock_pins  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend block_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![string match fake* [$master getName]]} {
      continue
    }
    dict lappend memory_clock_pins [$inst getName] $iterm
    set gate [memory_gate $iterm]
    if {$gate ne ""} {
      dict lappend memory_hang_pins [$inst getName] [$gate findITerm CLK]
      dict lappend memory_gates [$inst getName] [list $gate [expr {[[$iterm getMTerm] getName] eq "rclk"}]]
    } else {
      dict lappend memory_hang_pins [$inst getName] $iterm
    }
  }
}

set memory_taps [expr {$macro_clock_early > 0 || [dict size $memory_gates] > 0}]

if {$memory_taps} {
  dict for {inst_name iterms} $memory_hang_pins {
    foreach iterm $iterms {
      lappend memory_clock_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]
set joined [join_clock_regions]
if {$joined > 0} {
  puts "cts: $joined clock buffers join the region of their loads"
  detailed_placement
}
estimate_parasitics -placement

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

# ----------------------------------------------------------------------------
# Early memory clock taps
# ----------------------------------------------------------------------------
# A memory clock pin loads 25 fF, as much as fifty flops, so each memory gets
# a strong buffer of its own beside its clock pins. Hung straight on a tree
# net, the tail's register files made that branch 200 ps late, and hold
# repair then took 4,688 buffers. The buffer's input joins the tree net
# whose arrival, with the buffer and its wires, comes nearest the target.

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

# The tap nearest in time and place, counting 1 ps for every 2 um of wire
proc best_tap {taps wanted x y} {
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set cost [expr {abs($arrival - $wanted) + 0.5 * (abs($tap_x - $x) + abs($tap_y - $y))}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

if {$memory_taps} {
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
    lappend taps [list $net $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "cts: [llength $taps] tree nets to choose from"

  dict for {inst_name iterms} $memory_clock_pins {
    set hang_pins [dict get $memory_hang_pins $inst_name]
    set inst [$block findInst $inst_name]
    set box  [$inst getBBox]
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set pin_x [expr {$pin_x + double($x) / $dbu / [llength $iterms]}]
      set pin_y [expr {$pin_y + double($y) / $dbu / [llength $iterms]}]
    }

    # Outside the halo on the pin edge
    set left  [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {abs($pin_x - $left) < abs($pin_x - $right)} {
      set buffer_x [expr {$left - $macro_halo - 1.0}]
    } else {
      set buffer_x [expr {$right + $macro_halo + 1.0}]
    }

    # A first guess of buffer and wire delay, then the measured one
    set delay 60.0
    set tap [best_tap $taps [expr {$target - $delay}] $buffer_x $pin_y]
    foreach iterm $hang_pins {
      $iterm connect [lindex $tap 0]
    }

    # A memory's own clock gates drive its pins from beside them, sized up
    # for the 25 fF, and take the tap's net straight; an ungated memory gets
    # a buffer there
    #
    # A register file's read gate is a size larger and goes nearest the
    # pins, so that its read clock leads the write clock: a read of the word
    # being written must return the old word.
    set gates {}
    if {[dict exists $memory_gates $inst_name]} {
      set gates [lsort -integer -decreasing -index 1 [dict get $memory_gates $inst_name]]
    }
    if {[llength $gates] > 0} {
      set drivers {}
      foreach entry $gates {
        lassign $entry gate read
        set master [expr {$read ? $memory_read_clock_gate : $memory_clock_gate}]
        $gate swapMaster [[ord::get_db] findMaster $master]
        set width [expr {double([[$gate getMaster] getWidth]) / $dbu}]
        set gate_x [expr {$buffer_x < $left ? $buffer_x - $width : $buffer_x}]
        $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($pin_y * $dbu)}]
        set buffer_x [expr {$buffer_x < $left ? $buffer_x - $width - 0.5 : $buffer_x + $width + 0.5}]
        lappend drivers $gate
      }
      set inputs [lmap gate $drivers {$gate findITerm CLK}]
    } else {
      set buffer [insert_buffer -buffer_cell $memory_clock_buffer \
        -load_pins [lmap iterm $hang_pins {get_pins $inst_name/[[$iterm getMTerm] getName]}] \
        -location [list $buffer_x $pin_y] -buffer_name memory_clock -net_name memory_clock]
      set drivers [list [$block findInst [get_full_name $buffer]]]
      set inputs  [list [[lindex $drivers 0] findITerm A]]
    }
    set first_pin [get_pins $inst_name/[[[lindex $iterms 0] getMTerm] getName]]

    set best_error 1e30
    for {set try 0} {$try < 3} {incr try} {
      estimate_parasitics -placement
      set arrival [pin_arrival $first_pin]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_tap $tap
      }
      if {$error < 5.0} {
        break
      }
      set delay [expr {$arrival - [lindex $tap 1]}]
      set tap [best_tap $taps [expr {$target - $delay}] $buffer_x $pin_y]
      foreach input $inputs {
        $input disconnect
        $input connect [lindex $tap 0]
      }
    }
    if {$tap ne $best_tap} {
      set tap $best_tap
      foreach input $inputs {
        $input disconnect
        $input connect [lindex $tap 0]
      }
    }
    foreach driver $drivers {
      set_dont_touch [get_cells [$driver getName]]
    }
    puts [format "cts: %s on %s through %s, %.1f ps" $inst_name [[lindex $tap 0] getName] \
      [join [lmap driver $drivers {$driver getName}] ", "] [pin_arrival $first_pin]]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Balance to the partitions
# ----------------------------------------------------------------------------
if {[info exists clock_balance] && $clock_balance} {
  source $flow_dir/clock_balance.tcl
  balance_clock cts {estimate_parasitics -placement} $clock_balance_rounds
}

# Partitions' pins arrive early by their own insertion delay
foreach name $block_clock_pins {
  set arrival [pin_arrival [get_pins $name]]
  puts [format "cts: %s arrival %.1f ps, %.1f ps before the mean register arrival" \
    $name $arrival [expr {$mean_arrival - $arrival}]]
}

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
repair_timing -hold  -hold_margin  $hold_margin {*}$::hold_repair_options
join_clock_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew -include_internal_latency > $build_dir/reports/cts_skew.rpt
save_stage cts
