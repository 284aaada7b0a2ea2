# ============================================================================
# spares.tcl : spare cell groups across the standard-cell area
# ============================================================================

source [file join [file dirname [info script]] spare_cells.tcl]

# ----------------------------------------------------------------------------
# Island beside the top's output stage
# ----------------------------------------------------------------------------
# Kinds and counts follow the rounding cone of revision B, which is mostly
# inverters, OR and AND chains and AO32 and OA33x gates, about half of it
# here, in LVT and SLVT. Buffers are for the shift and sum nets that the new
# cones load.
set island_cells {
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
set island_stage      u_output_stage.*
set island_clock_from u_output_stage.shift_value*
set island_reach      30.0
set island_tie_loads  10

set root_clock [[$spare_block findBTerm $spare_chain_clock] getNet]
set spares {}

# ----------------------------------------------------------------------------
# Island
# ----------------------------------------------------------------------------
if {[info exists spare_island] && $spare_island} {
  set stage_x 0
  set stage_y 0
  set stage_count 0
  set island_clock ""
  foreach inst [$spare_block getInsts] {
    if {![string match $island_stage [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set stage_x [expr {$stage_x + ([$box xMin] + [$box xMax]) / 2}]
    set stage_y [expr {$stage_y + ([$box yMin] + [$box yMax]) / 2}]
    incr stage_count
    if {$island_clock eq "" && [string match $island_clock_from [$inst getName]]} {
      set island_clock [[$inst findITerm CLK] getNet]
    }
  }
  if {$stage_count == 0 || $island_clock eq "" || $island_clock eq "NULL"} {
    error "spares: no clocked cell matches $island_stage"
  }
  set stage_x [expr {$stage_x / $stage_count}]
  set stage_y [expr {$stage_y / $stage_count}]
  set reach [expr {round($island_reach * $spare_dbu)}]
  open_window [expr {$stage_x - $reach}] [expr {$stage_y - $reach}] [expr {$stage_x + $reach}] [expr {$stage_y + $reach}]

  set island {}
  foreach master_name [dealt $island_cells] {
    set inst [place_cells [list $master_name] $stage_x $stage_y]
    if {$inst eq ""} {
      error "spares: no free site for $master_name within reach of the output stage"
    }
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm CLK] connect $island_clock
    }
    lappend island $inst
  }

  # Ties for runs of cells in placement order
  set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
  }}} $island]
  for {set first 0} {$first < [llength $ordered]} {incr first $island_tie_loads} {
    set run [lrange $ordered $first [expr {$first + $island_tie_loads - 1}]]
    tie_group $run {*}[box_centre $run]
  }
  set spares [concat $spares $island]
  puts [format "spares: island of %d cells beside %s, near (%.1f, %.1f)" [llength $island] $island_stage \
    [expr {double($stage_x) / $spare_dbu}] [expr {double($stage_y) / $spare_dbu}]]
}

# ----------------------------------------------------------------------------
# Groups on the pattern
# ----------------------------------------------------------------------------
# Each grid cell that holds a register of the level gets one group, as near
# its centre as the free rows allow. Cells over the top's channels and seams
# without registers get none, and so do cells too full to take a group.
set core [$spare_block getCoreArea]
set register_cells [dict create]
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch_x}]
  set row    [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch_y}]
  dict set register_cells "$column $row" 1
}
set group_cells [dealt $spare_group]
set group_count 0
set crowded 0
set skipped 0
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch_x} {
    set cell_key "[expr {($x - [$core xMin]) / $pitch_x}] [expr {($y - [$core yMin]) / $pitch_y}]"
    if {![dict exists $register_cells $cell_key]} {
      continue
    }
    set x_high [expr {min($x + $pitch_x, [$core xMax])}]
    set y_high [expr {min($y + $pitch_y, [$core yMax])}]
    open_window $x $y $x_high $y_high
    set centre_x [expr {($x + $x_high) / 2}]
    set centre_y [expr {($y + $y_high) / 2}]
    set group [place_cells $group_cells $centre_x $centre_y]

    # Registers packed into a channel leave no free site after global
    # placement. The group then goes beside them as if the cells were not
    # there, and the legalizer makes room.
    if {$group eq ""} {
      open_window $x $y $x_high $y_high block_boxes
      set group [place_cells $group_cells $centre_x $centre_y]
      incr crowded
      puts [format "spares: grid cell at (%.1f, %.1f) crowded%s" [expr {double($x) / $spare_dbu}] \
        [expr {double($y) / $spare_dbu}] [expr {$group eq "" ? ", no room" : ""}]]
    }
    if {$group eq ""} {
      incr skipped
      continue
    }
    foreach inst $group {
      if {[[$inst getMaster] isSequential]} {
        [$inst findITerm CLK] connect $root_clock
      }
    }
    tie_group $group {*}[box_centre $group]
    join_region [concat $group [lindex $tie_nets end-1]] $centre_x $centre_y
    set spares [concat $spares $group]
    incr group_count
  }
}
puts "spares: $group_count groups of [llength $group_cells] cells on a\
  $spare_pitch_x x $spare_pitch_y um grid, [dict size $register_cells] grid cells with registers,\
  $crowded of them crowded and $skipped without room"

# ----------------------------------------------------------------------------
# Spare flops on the chains
# ----------------------------------------------------------------------------
set chain_members [dict create]
foreach bit [dict get $scan_chain_ports $spare_chain_clock] {
  dict set chain_members $bit [chain_flops $bit]
}

foreach inst $spares {
  if {[[$inst getMaster] isSequential]} {
    join_chain $inst
  }
}
dict for {bit members} $chain_members {
  puts "spares: chain $bit holds [llength $members] flops"
}

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------
# Gates and ties are held once wired, so that repair keeps them. The flops
# stay free, since the tree builder stops at a held flop.
global_connect
set held $tie_nets
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    lappend held $inst
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

puts [format "spares: %d gates, %d flops and %d tie cells" \
  [dict get $spare_count gate] [dict get $spare_count flop] [dict get $spare_count tie]]
