# ============================================================================
# spares.tcl : spare gates and flops beside the output stage
# ============================================================================

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Kinds and counts follow the rounding cone of revision B, which is mostly
# inverters, OR and AND chains and AO32 and OA33x gates, about half of it
# here, in LVT and SLVT. Buffers are for the shift and sum nets that the new
# cones load.
set spare_cells {
  INVx1_ASAP7_75t_L      6
  INVx1_ASAP7_75t_SL     6
  OR2x2_ASAP7_75t_L      3
  OR2x2_ASAP7_75t_SL     3
  AO32x1_ASAP7_75t_L     3
  AO32x1_ASAP7_75t_SL    3
  OR3x1_ASAP7_75t_L      2
  OR3x1_ASAP7_75t_SL     2
  AO21x1_ASAP7_75t_L     2
  AO21x1_ASAP7_75t_SL    2
  OAI21x1_ASAP7_75t_L    2
  OAI21x1_ASAP7_75t_SL   2
  AND4x1_ASAP7_75t_L     2
  AND4x1_ASAP7_75t_SL    2
  OA331x1_ASAP7_75t_L    2
  OA331x1_ASAP7_75t_SL   1
  OA22x2_ASAP7_75t_L     2
  OA22x2_ASAP7_75t_SL    1
  AND5x1_ASAP7_75t_L     2
  AND5x1_ASAP7_75t_SL    1
  OA222x2_ASAP7_75t_L    2
  OA222x2_ASAP7_75t_SL   1
  OA21x2_ASAP7_75t_L     2
  OA21x2_ASAP7_75t_SL    1
  XOR2x1_ASAP7_75t_L     1
  XOR2x1_ASAP7_75t_SL    1
  OA332x1_ASAP7_75t_L    1
  OA332x1_ASAP7_75t_SL   1
  OA33x2_ASAP7_75t_L     1
  OA33x2_ASAP7_75t_SL    1
  OA211x2_ASAP7_75t_L    1
  OA211x2_ASAP7_75t_SL   1
  AO331x1_ASAP7_75t_L    1
  AO331x1_ASAP7_75t_SL   1
  AO332x1_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_SL   1
  NOR2x1_ASAP7_75t_L     1
  NOR2x1_ASAP7_75t_SL    1
  AND2x2_ASAP7_75t_L     1
  AND2x2_ASAP7_75t_SL    1
  BUFx2_ASAP7_75t_L      4
  BUFx2_ASAP7_75t_SL     4
  SDFHx1_ASAP7_75t_R     4
}
set spare_tie         TIELOx1_ASAP7_75t_L
set spare_tie_loads   10
set spare_stage       u_output_stage.*
set spare_clock_from  u_output_stage.shift_value*
set spare_chain_clock clk
set spare_reach       30.0

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Centre of the output stage
# ----------------------------------------------------------------------------
set stage_x     0
set stage_y     0
set stage_count 0
set clock_net   ""
foreach inst [$spare_block getInsts] {
  if {![string match $spare_stage [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set stage_x [expr {$stage_x + ([$box xMin] + [$box xMax]) / 2}]
  set stage_y [expr {$stage_y + ([$box yMin] + [$box yMax]) / 2}]
  incr stage_count
  if {$clock_net eq "" && [string match $spare_clock_from [$inst getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
  }
}
if {$stage_count == 0 || $clock_net eq "" || $clock_net eq "NULL"} {
  error "spares: no clocked cell matches $spare_stage"
}
set stage_x [expr {$stage_x / $stage_count}]
set stage_y [expr {$stage_y / $stage_count}]

# ----------------------------------------------------------------------------
# Free sites near it
# ----------------------------------------------------------------------------
# Taken spans of each row within reach, from the cells as global placement
# left them; the legalizer settles the small overlaps later.
set reach [expr {round($spare_reach * $spare_dbu)}]
set window [list [expr {$stage_x - $reach}] [expr {$stage_y - $reach}] \
  [expr {$stage_x + $reach}] [expr {$stage_y + $reach}]]
proc in_window {x_low y_low x_high y_high} {
  global window
  lassign $window window_x_low window_y_low window_x_high window_y_high
  expr {$x_high > $window_x_low && $x_low < $window_x_high && $y_high > $window_y_low && $y_low < $window_y_high}
}

set row_spans [dict create]
set row_data  [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  dict set row_data $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$row getSite] getWidth] [$row getOrient]]
  dict set row_spans $row {}
}
foreach inst [$spare_block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  dict for {row data} $row_data {
    lassign $data x_low y_low x_high y_high
    if {[$box yMax] > $y_low && [$box yMin] < $y_high && [$box xMax] > $x_low && [$box xMin] < $x_high} {
      dict lappend row_spans $row [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_slot {width target_x target_y} {
  global row_spans row_data
  set best      ""
  set best_cost ""
  dict for {row data} $row_data {
    lassign $data x_low y_low x_high y_high site
    set row_cost [expr {abs(($y_low + $y_high) / 2 - $target_y)}]
    if {$best_cost ne "" && $row_cost >= $best_cost} {
      continue
    }
    set start $x_low
    foreach span [concat [lsort -integer -index 0 [dict get $row_spans $row]] [list [list $x_high $x_high]]] {
      lassign $span taken_low taken_high
      if {$taken_low - $start >= $width} {
        set x [expr {min(max($target_x - $width / 2, $start), $taken_low - $width)}]
        set x [expr {$x_low + (($x - $x_low + $site - 1) / $site) * $site}]
        if {$x + $width <= $taken_low} {
          set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best      [list $row $x $y_low]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $taken_high)}]
    }
  }
  return $best
}

proc place_spare {inst target_x target_y} {
  global row_spans row_data
  set width [[$inst getMaster] getWidth]
  set slot [free_slot $width $target_x $target_y]
  if {$slot eq ""} {
    error "spares: no free site for [$inst getName] within reach of the output stage"
  }
  lassign $slot row x y
  $inst setOrient [lindex [dict get $row_data $row] 5]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend row_spans $row [list $x [expr {$x + $width}]]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Kinds are dealt out in turn, so that every kind lies near the centre
set queue {}
set round 0
set left 1
while {$left} {
  set left 0
  foreach {master_name count} $spare_cells {
    if {$round < $count} {
      lappend queue $master_name
      set left 1
    }
  }
  incr round
}

set spares {}
set gate_count 0
set flop_count 0
foreach master_name $queue {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[$master isSequential]} {
    set inst [odb::dbInst_create $spare_block $master spare_flop_$flop_count]
    incr flop_count
    [$inst findITerm CLK] connect $clock_net
  } else {
    set inst [odb::dbInst_create $spare_block $master spare_gate_$gate_count]
    incr gate_count
  }
  place_spare $inst $stage_x $stage_y
  lappend spares $inst
}

# ----------------------------------------------------------------------------
# Spare flops on the chains
# ----------------------------------------------------------------------------
# The chains were stitched before the spares existed. Each spare flop goes
# into the shortest chain of its clock, so that the lengths stay within one
# flop, right behind the member nearest to it, preferring a member on the
# same clock net. A spare that revision B later wires as a register is then
# already testable.
proc is_repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc chain_loads {net} {
  set result {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend result $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend result $iterm
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [chain_loads [$output getNet]]] > 0} {
          lappend result $iterm
        }
      }
    }
  }
  return $result
}

proc chain_flops {bit} {
  global spare_block
  set net [[$spare_block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "spares: chain $bit branches or breaks after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      return $flops
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
    }
    if {$net eq "NULL"} {
      error "spares: chain $bit ends at [$inst getName]"
    }
  }
}

proc spare_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set chain_members [dict create]
foreach bit [dict get $scan_chain_ports $spare_chain_clock] {
  dict set chain_members $bit [chain_flops $bit]
}

foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set shortest [tcl::mathfunc::min {*}[lmap members [dict values $chain_members] {llength $members}]]
  set reference ""
  set reference_bit ""
  set reference_cost ""
  dict for {bit members} $chain_members {
    if {[llength $members] != $shortest} {
      continue
    }
    foreach member $members {
      if {[string match $sync_first_stage [$member getName]]} {
        continue
      }
      set cost [spare_distance $member $inst]
      if {[[$member findITerm CLK] getNet] ne $clock_net} {
        incr cost [expr {100 * $reach}]
      }
      if {$reference_cost eq "" || $cost < $reference_cost} {
        set reference      $member
        set reference_bit  $bit
        set reference_cost $cost
      }
    }
  }
  if {$reference eq ""} {
    error "spares: no chain of $spare_chain_clock takes [$inst getName]"
  }

  set chain_net [[$reference findITerm QN] getNet]
  set output_net [odb::dbNet_create $spare_block "[$inst getName]_scan"]
  [$inst findITerm QN] connect $output_net
  foreach load [chain_loads $chain_net] {
    $load disconnect
    $load connect $output_net
  }
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [[$reference findITerm SE] getNet]

  set members [dict get $chain_members $reference_bit]
  set position [lsearch -exact $members $reference]
  dict set chain_members $reference_bit [linsert $members [expr {$position + 1}] $inst]
  puts "spares: [$inst getName] joins chain $reference_bit behind [$reference getName]"
}
dict for {bit members} $chain_members {
  puts "spares: chain $bit holds [llength $members] flops"
}

# ----------------------------------------------------------------------------
# Tied inputs
# ----------------------------------------------------------------------------
# One tie cell for each group of spares in placement order, in the free site
# nearest the group
set ordered [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $spares]

set tie_master [[ord::get_db] findMaster $spare_tie]
set tie_count 0
set held {}
for {set first 0} {$first < [llength $ordered]} {incr first $spare_tie_loads} {
  set group [lrange $ordered $first [expr {$first + $spare_tie_loads - 1}]]
  set x 0
  set y 0
  foreach inst $group {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set tie [odb::dbInst_create $spare_block $tie_master spare_tie_$tie_count]
  place_spare $tie [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  set net [odb::dbNet_create $spare_block spare_tie_net_$tie_count]
  [$tie findITerm L] connect $net
  lappend held $tie $net
  foreach inst $group {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect $net
      }
    }
  }
  incr tie_count
}
global_connect

# Gates and ties are held once wired, so that repair keeps them. The flops
# stay free, since the tree builder stops at a held flop.
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    lappend held $inst
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

puts [format "spares: %d gates, %d flops and %d tie cells beside %s, near (%.1f, %.1f)" \
  $gate_count $flop_count $tie_count $spare_stage \
  [expr {double($stage_x) / $spare_dbu}] [expr {double($stage_y) / $spare_dbu}]]
