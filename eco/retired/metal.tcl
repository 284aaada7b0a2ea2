# ============================================================================
# metal.tcl : a change wired onto spare cells, metal and vias only
# ============================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------
# A top whose partition gained a pin reads its base from DEF, against the
# partition's new abstract, since a database keeps the old one
if {[info exists ::env(ECO_BASE_DEF)] && $::env(ECO_BASE_DEF) ne ""} {
  read_physical_libraries
  read_timing_libraries
  read_def -order_wires $::env(ECO_BASE_DEF)
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_layout_dont_use
  set_layout_layers
} else {
  load_layout $::env(ECO_BASE)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

if {![file exists $build_dir/base.spef]} {
  error "eco: the base has no SPEF beside it"
}
read_spef $build_dir/base.spef
set slack_before [dict create]
dict for {name patterns} $slack_pins {
  dict set slack_before $name [worst_setup_slack $patterns]
}
set design_before [format %.1f [sta::worst_slack -max]]
set hold_before   [format %.1f [sta::worst_slack -min]]

set places_before  [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before  [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare gate is free while its output is unwired, and a spare flop while
# its data input is still tied. Kinds go by the master's name without drive
# and threshold.
proc cell_kind {master_name} {
  regexp {^(.*?)x[0-9]} $master_name -> kind
  return $kind
}

set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_gate_pattern $name] && ![string match $spare_flop_pattern $name]} {
    continue
  }
  set kind [cell_kind [[$inst getMaster] getName]]
  if {[[$inst getMaster] isSequential]} {
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [string match $spare_tie_net_pattern [$data getName]]} {
      dict lappend free $kind $inst
    }
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    dict lappend free $kind $inst
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set touched     [dict create]
set used_spares {}
set spare_for   [dict create]
set renamed     {}
set new_ports   {}

proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where a net's signal comes from: its driving cell, or its port
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: net [$net getName] has no driver"
}

# A register of the base by its RTL name, and the net behind its QN, which
# carries the register's complement
# Names in the database keep the netlist's escapes, which the lookup drops
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ ""} [register_name [$inst getName]]] $inst
  }
}

proc register_inst {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the base"
  }
  return [dict get $registers $name]
}

proc register_qn {name} {
  set net [[[register_inst $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name has no QN net"
  }
  return $net
}

# The base net on a pin, made where the pin has none
proc pin_net {inst_name pin_name} {
  global block new_net_prefix
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${new_net_prefix}[string map {/ _ . _} $inst_name]_$pin_name"]
    $iterm connect $net
    touch $net
  }
  return $net
}

# Takes the free spare of a kind nearest a place, off its tie net
proc take_spare {kind x y purpose} {
  global free used_spares spare_for spare_tie_net_pattern
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "eco: no free spare $kind left for $purpose"
  }
  set best ""
  set best_distance ""
  foreach spare [dict get $free $kind] {
    lassign [inst_centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [string match $spare_tie_net_pattern [$net getName]]} {
      $net setDoNotTouch 0
      $iterm disconnect
      touch $net
    }
  }
  lappend used_spares $best
  dict set spare_for [$best getName] $purpose
  puts [format "eco: %s on %s, %.1f um from its inputs" $purpose [$best getName] [expr {double($best_distance) / $::dbu}]]
  return $best
}

proc inputs_centre {inputs} {
  set x 0
  set y 0
  set count 0
  foreach {pin net} $inputs {
    lassign [net_source $net] net_x net_y
    incr x $net_x
    incr y $net_y
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# A gate of the change on a spare: its inputs by pin, and a new output net
proc spare_gate {name kind inputs} {
  global block new_net_prefix
  set spare [take_spare $kind {*}[inputs_centre $inputs] $name]
  foreach {pin net} $inputs {
    [$spare findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block $new_net_prefix$name]
  [$spare findITerm Y] connect $output
  touch $output
  return $output
}

# A register of the change on a spare flop, under the register's name. The
# flop keeps its clock leaf, scan enable and chain place, and its QN stays
# on the chain. It is taken near its data input unless a place is given.
proc spare_register {name data {place {}}} {
  global renamed
  if {$place eq ""} {
    set place [inputs_centre [list D $data]]
  }
  set spare [take_spare SDFH {*}$place $name]
  lappend renamed [list [$spare getName] $name]
  [$spare findITerm D] connect $data
  touch $data
  $spare rename $name
  return [[$spare findITerm QN] getNet]
}

# An existing pin moved onto another net
proc rewire {inst_name pin_name net} {
  global block
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The pin shape of a port named as a template, and the place along its
# edge behind the edge's last pin on the same layer, where a new port goes
proc port_slot {template_name} {
  global block
  set template [$block findBTerm $template_name]
  if {$template eq "NULL"} {
    error "eco: no port $template_name"
  }
  set template_box [lindex [[lindex [$template getBPins] 0] getBoxes] 0]
  set layer    [$template_box getTechLayer]
  set pitch    [$layer getPitch]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

  # The edge's pins: same layer, and the same line across the edge
  set last ""
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical && [$box yMin] == [$template_box yMin]} {
          set along [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {!$vertical && [$box xMin] == [$template_box xMin]} {
          set along [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          continue
        }
        if {$last eq "" || $along > $last} {
          set last $along
        }
      }
    }
  }
  list $template_box [expr {$last + 2 * $pitch}]
}

# The centre of a new port's pin, before it is made
proc new_port_centre {template_name} {
  lassign [port_slot $template_name] template_box place
  if {[[$template_box getTechLayer] getDirection] eq "VERTICAL"} {
    return [list $place [expr {([$template_box yMin] + [$template_box yMax]) / 2}]]
  }
  list [expr {([$template_box xMin] + [$template_box xMax]) / 2}] $place
}

# A new output port behind the last pin of an edge, on its layer and at the
# size of a pin of that edge named as the template, so that no pin of the
# base changes its place or its neighbours
proc new_output_port {name net template_name} {
  global block new_ports
  lassign [port_slot $template_name] template_box place
  set layer    [$template_box getTechLayer]
  set width    [expr {[$template_box xMax] - [$template_box xMin]}]
  set height   [expr {[$template_box yMax] - [$template_box yMin]}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  if {$vertical} {
    odb::dbBox_create $bpin $layer [expr {$place - $width / 2}] [$template_box yMin] \
      [expr {$place + $width / 2}] [$template_box yMax]
  } else {
    odb::dbBox_create $bpin $layer [$template_box xMin] [expr {$place - $height / 2}] \
      [$template_box xMax] [expr {$place + $height / 2}]
  }
  $bpin setPlacementStatus PLACED
  touch $net
  lappend new_ports $name
  puts [format "eco: port %s on %s at %.3f um, behind the edge's last pin" $name [$layer getName] \
    [expr {double($place) / $::dbu}]]
}

# OR of many terms, each given as a net and its sense (high when the term
# is true, or low). Terms of one sense are taken three at a time, in order
# along x so that a gate's inputs lie near each other, by NAND for low terms
# and NOR for high ones, which gives the other sense. The result comes back
# as a net and its sense.
proc sorted_by_x {nets} {
  lsort -integer -index 1 [lmap net $nets {list $net [lindex [net_source $net] 0]}]
}

proc or_tree {name high low} {
  set level 0
  while {[llength $high] + [llength $low] > 1} {
    set next_high {}
    set next_low  {}
    foreach {sense nets} [list low $low high $high] {
      set nets [lmap entry [sorted_by_x $nets] {lindex $entry 0}]
      set kind [expr {$sense eq "low" ? "NAND" : "NOR"}]
      set index 0
      while {[llength $nets] > 0} {
        set count [expr {[llength $nets] == 4 ? 2 : min(3, [llength $nets])}]
        set group [lrange $nets 0 [expr {$count - 1}]]
        set nets  [lrange $nets $count end]
        if {$count == 1} {
          if {$sense eq "low"} { lappend next_low $group } else { lappend next_high $group }
          continue
        }
        set inputs {}
        foreach pin {A B C} net $group {
          if {$net ne ""} {
            lappend inputs $pin $net
          }
        }
        set output [spare_gate ${name}_${level}_${sense}_$index $kind$count $inputs]
        if {$sense eq "low"} { lappend next_high $output } else { lappend next_low $output }
        incr index
      }
    }
    # One term of each sense left: the high one is inverted and joins the low
    if {[llength $next_high] + [llength $next_low] == [llength $high] + [llength $low]} {
      set next_low [concat $next_low [list [spare_gate ${name}_${level}_invert INV [list A [lindex $next_high 0]]]]]
      set next_high {}
    }
    set high $next_high
    set low  $next_low
    incr level
  }
  if {[llength $high] == 1} {
    return [list [lindex $high 0] high]
  }
  return [list [lindex $low 0] low]
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
apply_change

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
route_changed_nets [dict keys $touched] $report_dir

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set renamed_to [dict create]
foreach pair $renamed {
  dict set renamed_to [lindex $pair 1] [lindex $pair 0]
}
set added_names {}
set moved       {}
set resized     {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set base_name [expr {[dict exists $renamed_to $name] ? [dict get $renamed_to $name] : $name}]
  if {![dict exists $places_before $base_name]} {
    lappend added_names $name
    continue
  }
  if {[dict get $places_before $base_name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne [dict get $masters_before $base_name]} {
    lappend resized $name
  }
}
set renamed_names [lmap pair $renamed {lindex $pair 1}]
set new_cells [lsearch -all -inline -not -regexp $added_names "^([join [lmap name $renamed_names {string map {\[ \\\[ \] \\\] . \\. $ \\$} $name}] |])\$"]

set output [open $report_dir/changes.txt w]
foreach pair $renamed {
  puts $output "removed\t[lindex $pair 0]"
  puts $output "added\t[lindex $pair 1]"
}
foreach name $new_cells {
  puts $output "added\t$name"
}
foreach name $new_ports {
  puts $output "port\t$name"
}
foreach name $moved {
  puts $output "moved\t$name"
}
foreach name $resized {
  puts $output "resized\t$name\t-\t-"
}
dict for {name purpose} $spare_for {
  puts $output "spare\t$name\t$purpose"
}
close $output

set output [open $report_dir/figures.txt w]
puts $output [format "%-24s %s" base_stage final]
puts $output [format "%-24s %d" cells_added [llength $new_cells]]
puts $output [format "%-24s %d" spares_used [llength $used_spares]]
puts $output [format "%-24s %d" cells_removed 0]
puts $output [format "%-24s %d" cells_moved [llength $moved]]
puts $output [format "%-24s %d" cells_resized [llength $resized]]
puts $output [format "%-24s %d" nets_rerouted [dict size $touched]]
puts $output [format "%-24s %d" ports_added [llength $new_ports]]
dict for {name slack} $slack_before {
  puts $output [format "%-24s %s" ${name}_slack_before $slack]
}
puts $output [format "%-24s %s" design_slack_before $design_before]
puts $output [format "%-24s %s" design_hold_before $hold_before]
close $output

if {[llength $new_cells] || [llength $moved] || [llength $resized]} {
  error "eco: a metal-only change added [llength $new_cells], moved [llength $moved] and resized [llength $resized] cells"
}

write_db  $build_dir/edit.odb
write_def $build_dir/edit.def
