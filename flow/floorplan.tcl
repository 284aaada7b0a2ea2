# ============================================================================
# floorplan.tcl : die, rows, macros, pins and taps
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST_FILE)
link_design $level
source_tool_settings
read_constraints

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_low   [expr {double([$core yMin]) / $dbu}]
set core_high  [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Positions snap to the placement grid so that rows cut cleanly at the halos
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

switch $macro_style {
  facing_pairs {
    # Each pair is mirrored about its channel; the first pair sits on the west
    # edge of the core and the last on the east edge.
    lassign [master_size $macro_master] macro_width macro_height
    set pair_width [expr {2 * $macro_width + $macro_channel}]
    set pair_count [llength $macro_pairs]
    set pair_step  [expr {($core_right - $core_left - $pair_width) / max(1, $pair_count - 1)}]
    set pair_left  $core_left
    set pair_low   [on_grid [expr {$core_low + $macro_lift}] 0.270]
    foreach pattern $macro_pairs {
      lassign [macros_matching $pattern] first second
      set x_first  [on_grid $pair_left 0.054]
      set x_second [on_grid [expr {$pair_left + $macro_width + $macro_channel}] 0.054]
      place_macro -macro_name $first  -location [list $x_first  $pair_low] -orientation MY
      place_macro -macro_name $second -location [list $x_second $pair_low] -orientation R0
      set pair_left [expr {$pair_left + $pair_step}]
    }
  }
  north_facing_row {
    # Turned a quarter clockwise, the pin edge faces north. The files stand in
    # one row on the south edge, centred, with equal gaps for the power straps.
    lassign [master_size $macro_master] macro_width macro_height
    set names [macros_matching $macro_pattern]
    set row_width [expr {[llength $names] * $macro_height + ([llength $names] - 1) * $macro_gap}]
    # Turned, the M4 pins stand in a row along the top edge. The row's height
    # puts their centres on an M4 track, and x steps of 0.432 um keep them on
    # M5 tracks and the sites alike.
    set track_index [expr {int(ceil(($core_low + $macro_width - 0.024) / 0.048))}]
    set y [expr {0.024 + 0.048 * $track_index - $macro_width}]
    set x [expr {($core_left + $core_right - $row_width) / 2}]
    foreach name $names {
      place_macro -macro_name $name -location [list [on_grid $x 0.432] $y] -orientation R270 -exact
      set x [expr {$x + $macro_height + $macro_gap}]
    }
  }
  blocks {
    # Hardened partitions at the places of the level's region table
    foreach {name x y orientation} $block_places {
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Soft blockages
# ----------------------------------------------------------------------------
# They keep the global placer's cells out; repair and clock buffers may still
# stand there.
if {[info exists soft_blockages]} {
  foreach box $soft_blockages {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Inclusive regions: the cells of a region stay in its box, and other cells
# may share it. Repair and clock buffers join no region.
foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region $name holds $members cells"
  if {$members == 0} {
    error "region $name matches no cell"
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

foreach {region patterns} $pin_places {
  set names [ports_matching $patterns]
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region $region
  }
}

# No pin in front of a macro that stands at the die edge
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left   [expr {double([$box xMin]) / $dbu}]
  set right  [expr {double([$box xMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top    [expr {double([$box yMax]) / $dbu}]
  if {$bottom < $core_low + 1.0} {
    lappend excluded -exclude [format "bottom:%.3f-%.3f" $left $right]
  }
  if {$top > $core_high - 1.0} {
    lappend excluded -exclude [format "top:%.3f-%.3f" $left $right]
  }
  if {$left < $core_left + 1.0} {
    lappend excluded -exclude [format "left:%.3f-%.3f" $bottom $top]
  }
  if {$right > $core_right - 1.0} {
    lappend excluded -exclude [format "right:%.3f-%.3f" $bottom $top]
  }
}

if {![info exists pin_min_distance]} {
  set pin_min_distance 2
}

# A level whose pins were placed once keeps them from its pin script
set pin_script $flow_dir/${level}_pins.tcl
if {[file exists $pin_script]} {
  source $pin_script
} else {
  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
    -corner_avoidance 2.0 -min_distance $pin_min_distance -min_distance_in_tracks {*}$excluded
}

save_stage floorplan
