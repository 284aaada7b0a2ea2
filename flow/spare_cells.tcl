# ============================================================================
# spare_cells.tcl : spare group contents, placement and chain procedures
# ============================================================================

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents and pattern
# ----------------------------------------------------------------------------
# One group per cell of a 21.6 x 16.2 um grid (specification, section 8.5).
# The gates are the LVT kinds that a small fix is built from, so that a fix
# on long spare wires still meets the clock; the flop is the levels' own scan
# flop, which joins a chain here.
set spare_group {
  INVx1_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  NAND3x1_ASAP7_75t_L  1
  NOR3x1_ASAP7_75t_L   1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   1
  XOR2x1_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_R   1
}
set spare_pitch_x     21.6
set spare_pitch_y     16.2
set spare_tie         TIELOx1_ASAP7_75t_L
set spare_chain_clock clk
set block_keepout     1.08

set pitch_x [expr {round($spare_pitch_x * $spare_dbu)}]
set pitch_y [expr {round($spare_pitch_y * $spare_dbu)}]

# ----------------------------------------------------------------------------
# Taken spans of the rows
# ----------------------------------------------------------------------------
# Cells as global placement left them, and blocks with a keep-out around
# them. A window's spans are collected when it opens; the legalizer settles
# the small overlaps later.
set keepout [expr {round($block_keepout * $spare_dbu)}]
proc collect_taken {} {
  global spare_block keepout taken_boxes block_boxes
  set taken_boxes {}
  set block_boxes {}
  foreach inst [$spare_block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set is_block [[$inst getMaster] isBlock]
    set margin [expr {$is_block ? $keepout : 0}]
    set entry [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lappend taken_boxes $entry
    if {$is_block} {
      lappend block_boxes $entry
    }
  }
}
collect_taken

set all_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend all_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$row getSite] getWidth] [$row getOrient]]
}

proc open_window {x_low y_low x_high y_high {taken taken_boxes}} {
  global window all_rows $taken row_data row_spans
  set boxes [set $taken]
  set window [list $x_low $y_low $x_high $y_high]
  set row_data  [dict create]
  set row_spans [dict create]
  set index 0
  foreach row $all_rows {
    lassign $row row_x_low row_y_low row_x_high row_y_high site orient
    if {$row_y_high > $y_low && $row_y_low < $y_high && $row_x_high > $x_low && $row_x_low < $x_high} {
      dict set row_data $index [list [expr {max($row_x_low, $x_low)}] $row_y_low \
        [expr {min($row_x_high, $x_high)}] $row_y_high $site $orient $row_x_low]
      dict set row_spans $index {}
    }
    incr index
  }
  foreach box $boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if {$box_x_high <= $x_low || $box_x_low >= $x_high || $box_y_high <= $y_low || $box_y_low >= $y_high} {
      continue
    }
    dict for {index data} $row_data {
      lassign $data row_x_low row_y_low row_x_high row_y_high
      if {$box_y_high > $row_y_low && $box_y_low < $row_y_high} {
        dict lappend row_spans $index [list $box_x_low $box_x_high]
      }
    }
  }
}

# Nearest free site span of a width within the open window: rows nearest the
# target first, then the span nearest it along the row
proc free_slot {width target_x target_y} {
  global row_spans row_data
  set best      ""
  set best_cost ""
  dict for {index data} $row_data {
    lassign $data x_low y_low x_high y_high site orient row_origin
    set row_cost [expr {abs(($y_low + $y_high) / 2 - $target_y)}]
    if {$best_cost ne "" && $row_cost >= $best_cost} {
      continue
    }
    set start $x_low
    foreach span [concat [lsort -integer -index 0 [dict get $row_spans $index]] [list [list $x_high $x_high]]] {
      lassign $span taken_low taken_high
      set taken_low [expr {min($taken_low, $x_high)}]
      if {$taken_low - $start >= $width} {
        set x [expr {min(max($target_x - $width / 2, $start), $taken_low - $width)}]
        set x [expr {$row_origin + (($x - $row_origin + $site - 1) / $site) * $site}]
        if {$x + $width <= $taken_low} {
          set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best      [list $index $x $y_low $orient]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $taken_high)}]
    }
  }
  return $best
}

proc take_slot {index x width} {
  global row_spans row_data taken_boxes
  dict lappend row_spans $index [list $x [expr {$x + $width}]]
  lassign [dict get $row_data $index] x_low y_low x_high y_high
  lappend taken_boxes [list $x $y_low [expr {$x + $width}] $y_high]
}

# ----------------------------------------------------------------------------
# Spare instances
# ----------------------------------------------------------------------------
set spare_count [dict create gate 0 flop 0 tie 0]
proc new_spare {master_name} {
  global spare_block spare_count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set kind [expr {[$master isSequential] ? "flop" : ([string match TIE* $master_name] ? "tie" : "gate")}]
  set inst [odb::dbInst_create $spare_block $master spare_${kind}_[dict get $spare_count $kind]]
  dict incr spare_count $kind
  return $inst
}

# Kinds are dealt out in turn, so that every kind lies near the target
proc dealt {cells} {
  set queue {}
  set round 0
  set left 1
  while {$left} {
    set left 0
    foreach {master_name count} $cells {
      if {$round < $count} {
        lappend queue $master_name
        set left 1
      }
    }
    incr round
  }
  return $queue
}

# Places every cell of a list near a target in the open window, or none
proc place_cells {master_names target_x target_y} {
  global row_spans taken_boxes
  set saved_spans $row_spans
  set saved_boxes $taken_boxes
  set slots {}
  foreach master_name $master_names {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set slot [free_slot $width $target_x $target_y]
    if {$slot eq ""} {
      set row_spans   $saved_spans
      set taken_boxes $saved_boxes
      return {}
    }
    take_slot [lindex $slot 0] [lindex $slot 1] $width
    lappend slots $slot
  }
  set insts {}
  foreach master_name $master_names slot $slots {
    lassign $slot index x y orient
    set inst [new_spare $master_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend insts $inst
  }
  return $insts
}

proc box_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# One tie cell holds every unwired input of a group
set tie_nets {}
proc tie_group {insts target_x target_y} {
  global spare_tie spare_block spare_count tie_nets
  set tie [place_cells [list $spare_tie] $target_x $target_y]
  if {$tie eq ""} {
    error "spares: no free site for a tie cell near ($target_x, $target_y)"
  }
  set net [odb::dbNet_create $spare_block spare_tie_net_[expr {[dict get $spare_count tie] - 1}]]
  [$tie findITerm L] connect $net
  lappend tie_nets $tie $net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
        $iterm connect $net
      }
    }
  }
}

# The legalizer keeps a region's rows for its own cells, so a group that
# stands in a region joins it
proc join_region {insts x y} {
  global spare_block
  foreach region [$spare_block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set group [lindex [$region getGroups] 0]
        foreach inst $insts {
          $group addInst $inst
        }
        return
      }
    }
  }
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

# A chain hop that runs through an inverter may share it with the member's
# function, so a spare joins only behind a member whose QN feeds the next
# scan input or the scan output straight
proc direct_hop {member} {
  set loads [chain_loads [[$member findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  expr {[string match *dbBTerm* $load] || [[$load getMTerm] getName] eq "SI"}
}

proc spare_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# With any_chain set, the nearest member of every chain of the clock is
# taken, for a flop added on a routed layout, whose chain hop is not repaired
proc join_chain {inst {any_chain 0}} {
  global chain_members sync_first_stage pitch_x spare_chain_clock spare_block
  set shortest [tcl::mathfunc::min {*}[lmap members [dict values $chain_members] {llength $members}]]
  set reference ""
  set reference_bit ""
  set reference_cost ""
  dict for {bit members} $chain_members {
    if {!$any_chain && [llength $members] != $shortest} {
      continue
    }
    foreach member $members {
      if {[string match $sync_first_stage [$member getName]] || ![direct_hop $member]} {
        continue
      }
      set cost [spare_distance $member $inst]
      if {[[$member findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr cost [expr {100 * $pitch_x}]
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
