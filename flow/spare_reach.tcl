# ============================================================================
# spare_reach.tcl : spare groups for registers routed out of reach
# ============================================================================
# The grid gives groups to the registers where global placement left them.
# The legalizer can move a register far from there, down a seam from a
# crowded channel, so each register that the routed layout holds beyond
# spare_reach of every group gets a group of its own on free sites beside
# it. Only the new cells' nets are routed again, so the rest of the layout
# stays as it is.
source $flow_dir/spare_cells.tcl

set reach [expr {round($spare_reach * $spare_dbu)}]

# ----------------------------------------------------------------------------
# Groups of the layout
# ----------------------------------------------------------------------------
# A group is a tie cell with the spares on its net, complete when it holds
# every kind of the pattern
proc spare_kind {master_name} {
  regsub {^(SDFH)x\d+} [regsub {_ASAP7_75t_(R|L|SL)$} $master_name ""] {\1x1}
}

set pattern_kinds [dict create]
foreach {master_name count} $spare_group {
  dict set pattern_kinds [spare_kind $master_name] $count
}

set centres {}
foreach inst [$spare_block getInsts] {
  set name [$inst getName]
  foreach kind {gate flop tie} {
    if {[regexp "^spare_${kind}_(\\d+)$" $name -> index]} {
      dict set spare_count $kind [expr {max([dict get $spare_count $kind], $index + 1)}]
    }
  }
  if {![string match spare_tie_* $name]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set members [list $inst]
  set kinds [dict create]
  foreach iterm [$net getITerms] {
    set member [$iterm getInst]
    if {$member ne $inst && [string match spare_* [$member getName]] && $member ni $members} {
      lappend members $member
      dict incr kinds [spare_kind [[$member getMaster] getName]]
    }
  }
  set complete 1
  dict for {kind count} $pattern_kinds {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] < $count} {
      set complete 0
    }
  }
  if {$complete} {
    lappend centres [box_centre $members]
  }
}

proc nearest_group {x y} {
  global centres
  set best ""
  foreach centre $centres {
    lassign $centre group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Clock net of the nearest register that a tree buffer clocks, so that a
# spare flop never hangs behind a clock gate
proc nearest_leaf {flop} {
  global spare_block
  lassign [box_centre [list $flop]] x y
  set best ""
  set best_net ""
  foreach inst [$spare_block getInsts] {
    if {$inst eq $flop || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match BUF* [$driver getName]]} {
      continue
    }
    lassign [box_centre [list $inst]] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best     $distance
      set best_net $net
    }
  }
  if {$best_net eq ""} {
    error "spares: no buffered clock leaf for [$flop getName]"
  }
  return $best_net
}

# ----------------------------------------------------------------------------
# Added groups
# ----------------------------------------------------------------------------
set chain_members [dict create]
foreach bit [dict get $scan_chain_ports $spare_chain_clock] {
  dict set chain_members $bit [chain_flops $bit]
}

set group_cells [dealt $spare_group]
set added {}
set touched {}
foreach inst [$spare_block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [box_centre [list $inst]] x y
  if {[nearest_group $x $y] <= $reach} {
    continue
  }
  collect_taken
  open_window [expr {$x - $pitch_x / 2}] [expr {$y - $pitch_y / 2}] \
    [expr {$x + $pitch_x / 2}] [expr {$y + $pitch_y / 2}]
  set group [place_cells $group_cells $x $y]
  if {$group eq ""} {
    error "spares: no room for a group beside [$inst getName]"
  }
  tie_group $group {*}[box_centre $group]
  lassign [lrange $tie_nets end-1 end] tie tie_net
  lappend touched $tie_net
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  # The flop takes the nearest buffered clock leaf and the nearest chain
  # member, and its nets are routed again with the others
  foreach cell $group {
    if {![[$cell getMaster] isSequential]} {
      $cell setDoNotTouch 1
      continue
    }
    set leaf [nearest_leaf $cell]
    [$cell findITerm CLK] connect $leaf
    lappend touched $leaf
    join_chain $cell 1
    foreach pin {SI QN SE} {
      lappend touched [[$cell findITerm $pin] getNet]
    }
  }
  lappend centres [box_centre $group]
  lappend added {*}$group $tie
  puts [format "spares: group added beside %s at (%.1f, %.1f)" [$inst getName] \
    [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}]]
}

# ----------------------------------------------------------------------------
# Placement and routing of the new cells
# ----------------------------------------------------------------------------
puts "spares: [expr {[llength $added] / ([llength $group_cells] + 1)}] groups added for\
  registers beyond $spare_reach um"
if {[llength $added] > 0} {
  global_connect
  set locked {}
  foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -start_incremental
  reroute_nets [lsort -unique [lmap net $touched {$net getName}]]
}
