# ============================================================================
# edit.tcl : changed cones copied into the base layout, placed and routed
# ============================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_layout $::env(ECO_BASE)

set block  [ord::get_db_block]
set db     [ord::get_db]
set routed [layout_is_routed]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Slack before
# ----------------------------------------------------------------------------
time_layout
set saturate_before [worst_setup_slack $saturate_pins]
set design_before   [format %.1f [sta::worst_slack -max]]

# ----------------------------------------------------------------------------
# Cells and places before
# ----------------------------------------------------------------------------
# Fill is taken out here and put back by the last stage
remove_fillers
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

if {$routed} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------------
set new_registers [dict create]
set new_cells     [dict create]
set pins          {}
set sources       [dict create]
set input [open $::env(ECO_CONE)]
foreach line [split [read $input] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    register { dict set new_registers [lindex $fields 1] [lrange $fields 2 3] }
    cell     { dict set new_cells     [lindex $fields 1] [lindex $fields 2] }
    pin      { lappend pins [lrange $fields 1 3] }
    source   { dict set sources [lindex $fields 1] [lrange $fields 2 end] }
  }
}
close $input

# ----------------------------------------------------------------------------
# Registers of the base layout
# ----------------------------------------------------------------------------
set base_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set base_registers [register_name [$inst getName]] $inst
  }
}

proc is_repeater {inst kind} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell $kind]}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Changed and added registers
# ----------------------------------------------------------------------------
# An added flop becomes the scan twin of what synthesis chose, as in the scan
# step. Its clock, scan enable and chain place follow once it is placed.
set instances    [dict create]
set touched      [dict create]
set added        {}
set added_flops  {}
set old_nets     {}
dict for {name entry} $new_registers {
  lassign $entry inst_name master_name
  if {[dict exists $base_registers $name]} {
    dict set instances $name [dict get $base_registers $name]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [find_master $master_name] $inst_name]
  dict set instances $name $inst
  lappend added $inst
  lappend added_flops $inst
}

# ----------------------------------------------------------------------------
# Nets from outside the cones
# ----------------------------------------------------------------------------
# A net from outside the cones is the base layout's net of the same register,
# block or port. An input port behind a port buffer is taken after it.
proc source_net {source} {
  global block base_registers instances
  lassign $source kind name pin
  switch -- $kind {
    register {
      if {[dict exists $base_registers $name]} {
        set iterm [[dict get $base_registers $name] findITerm $pin]
      } else {
        set iterm [[dict get $instances $name] findITerm $pin]
      }
    }
    block {
      set iterm [[$block findInst $name] findITerm $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst] is_buffer]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
  }
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [new_net_name]]
  }
  return [$iterm getNet]
}

set net_count 0
proc new_net_name {} {
  global net_count new_net_prefix
  incr net_count
  return $new_net_prefix$net_count
}

set nets [dict create]
dict for {net_name source} $sources {
  dict set nets $net_name [source_net $source]
}

# ----------------------------------------------------------------------------
# Gates of the cones
# ----------------------------------------------------------------------------
# A gate whose inputs are all nets of the base layout, and which a gate of the
# same kind already computes there, is taken from the base layout instead of
# copied. Kinds go by the master's name without drive and threshold, and
# nets behind buffers count as the net before them.
proc gate_kind {master_name} {
  regexp {^(.*?)x[0-9]} $master_name -> kind
  return $kind
}

proc net_origin {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver is_buffer]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
  }
}

proc net_family {net} {
  set result [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend result {*}[net_family [$output getNet]]
        }
      }
    }
  }
  return $result
}

proc equal_gate {master_name inputs} {
  set kind [gate_kind $master_name]
  set first_pin [lindex [dict keys $inputs] 0]
  set origins [dict create]
  dict for {pin net} $inputs {
    dict set origins $pin [net_origin $net]
  }
  foreach net [net_family [dict get $origins $first_pin]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || \
          [gate_kind [$master getName]] ne $kind || [$inst isDoNotTouch]} {
        continue
      }
      set same 1
      set output ""
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [[$other getMTerm] getName]
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        } elseif {![dict exists $origins $pin] || [$other getNet] eq "NULL" || \
                  [net_origin [$other getNet]] ne [dict get $origins $pin]} {
          set same 0
        }
      }
      if {$same && $output ne "" && $output ne "NULL"} {
        return $output
      }
    }
  }
  return ""
}

set cell_pins [dict create]
foreach pin $pins {
  lassign $pin name pin_name net_name
  dict lappend cell_pins $name $pin_name $net_name
}

set reused  {}
set waiting [dict keys $new_cells]
while {[llength $waiting] > 0} {
  set still {}
  foreach name $waiting {
    set master_name [dict get $new_cells $name]
    set master [find_master $master_name]
    set inputs [dict create]
    set outputs {}
    set ready 1
    foreach {pin_name net_name} [dict get $cell_pins $name] {
      if {[[$master findMTerm $pin_name] getIoType] eq "OUTPUT"} {
        lappend outputs $net_name
      } elseif {[dict exists $nets $net_name]} {
        dict set inputs $pin_name [dict get $nets $net_name]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend still $name
      continue
    }
    set existing [expr {[llength $outputs] == 1 ? [equal_gate $master_name $inputs] : ""}]
    if {$existing ne ""} {
      dict set nets [lindex $outputs 0] $existing
      lappend reused $name
      continue
    }
    set inst [odb::dbInst_create $block $master $new_cell_prefix[string trim $name _]]
    dict set instances $name $inst
    lappend added $inst
    foreach net_name $outputs {
      dict set nets $net_name [odb::dbNet_create $block [new_net_name]]
    }
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: cone gates without a source: $still"
  }
  set waiting $still
}
puts "eco: [llength $reused] gates of the cones found in the base layout"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
foreach pin $pins {
  lassign $pin name pin_name net_name
  if {$name in $reused} {
    continue
  }
  set iterm [[dict get $instances $name] findITerm $pin_name]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    if {$old_net eq [dict get $nets $net_name]} {
      continue
    }
    lappend old_nets $old_net
    $iterm disconnect
  }
  $iterm connect [dict get $nets $net_name]
  dict set touched [[dict get $nets $net_name] getName] 1
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# Gates whose outputs no longer reach a pin go, and then what fed only them.
# Registers, blocks and ports stay.
set removed {}
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net_name [lindex $pending end]
  set pending  [lrange $pending 0 end-1]
  set net      [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads   0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set touched $net_name 1
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set live   0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal] && $other ne $net} {
        set live 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$other getName]
      }
    }
    if {$live} {
      continue
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, found by
# repeated averaging with the base layout's cells held; the detailed placer
# then moves it to the nearest free site.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set neighbours [dict create]
foreach inst $added {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}

set fixed_points {}
foreach inst $added {
  foreach other [dict get $neighbours $inst] {
    if {$other ni $added} {
      lappend fixed_points [inst_center $other]
    }
  }
}
set x_sum 0
set y_sum 0
foreach point $fixed_points {
  set x_sum [expr {$x_sum + [lindex $point 0]}]
  set y_sum [expr {$y_sum + [lindex $point 1]}]
}
set start [list [expr {$x_sum / [llength $fixed_points]}] [expr {$y_sum / [llength $fixed_points]}]]

set places [dict create]
foreach inst $added {
  dict set places $inst $start
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $added {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach other [dict get $neighbours $inst] {
      set point [expr {[dict exists $places $other] ? [dict get $places $other] : [inst_center $other]}]
      set x_sum [expr {$x_sum + [lindex $point 0]}]
      set y_sum [expr {$y_sum + [lindex $point 1]}]
      incr count
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
  }
}

foreach inst $added {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of the added flops
# ----------------------------------------------------------------------------
# Each added flop takes the clock leaf and scan enable of the nearest scan
# flop among the registers it reads or feeds, and follows it in its chain.
proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc chain_loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend result $iterm
    } elseif {[is_repeater $inst is_buffer] || [is_repeater $inst is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {[llength [chain_loads [$output getNet]]] > 0 || [llength [[$output getNet] getBTerms]] > 0} {
            lappend result $iterm
          }
        }
      }
    }
  }
  return $result
}

set chained {}
foreach flop $added_flops {
  if {[$flop findITerm SI] eq "NULL"} {
    continue
  }
  set candidates {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      lappend candidates [$other getInst]
    }
  }
  foreach cell $added {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        lappend candidates [$other getInst]
      }
    }
  }
  set reference ""
  foreach candidate [lsort -unique $candidates] {
    if {$candidate in $added || [$candidate findITerm SI] eq "NULL"} {
      continue
    }
    if {$reference eq "" || [distance $candidate $flop] < [distance $reference $flop]} {
      set reference $candidate
    }
  }
  if {$reference eq ""} {
    error "eco: no scan flop near [$flop getName]"
  }

  [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
  [$flop findITerm SE]  connect [[$reference findITerm SE] getNet]

  set chain_net [[$reference findITerm QN] getNet]
  set loads [chain_loads $chain_net]
  set bterms {}
  foreach bterm [$chain_net getBTerms] {
    lappend bterms $bterm
  }
  if {[llength $loads] + [llength $bterms] == 0} {
    error "eco: [$reference getName] ends no chain link"
  }
  set next_net [[$flop findITerm QN] getNet]
  if {$next_net eq "NULL"} {
    set next_net [odb::dbNet_create $block [new_net_name]]
    [$flop findITerm QN] connect $next_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $next_net
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $next_net
  }
  [$flop findITerm SI] connect $chain_net
  dict set touched [$chain_net getName] 1
  dict set touched [[[$reference findITerm CLK] getNet] getName] 1
  dict set touched [[[$reference findITerm SE] getNet] getName] 1
  lappend chained [list [$flop getName] [$reference getName]]
}

global_connect

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# The base layout's cells stay locked until the new ones are placed and
# sized, so that neither the placer nor the repair moves them
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Sizes of the new cells
# ----------------------------------------------------------------------------
# Synthesis saw no wires and may chain gates that the place cannot carry.
# With every base cell and net held, setup repair can only size the new
# gates; held nets also keep it from padding base paths for hold.
set free [dict create]
foreach inst $added {
  dict set free $inst 1
  foreach iterm [$inst getITerms] {
    dict set free [$iterm getNet] 1
  }
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![dict exists $free $object] && ![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}

# Other ends are set apart for the repair, since it goes by the worst end
# and base paths that miss would stop it before it reaches the new ones.
set own_ends [get_pins [concat $saturate_pins $round_pins]]
set other_ends {}
foreach pin [concat [get_pins -quiet [all_registers -data_pins]] [get_pins -quiet */ENA]] {
  if {$pin ni $own_ends} {
    lappend other_ends $pin
  }
}
set_false_path -to $other_ends
set_false_path -to [all_outputs]
estimate_parasitics -placement
repair_timing -setup -sequence {size vt_swap} -setup_margin $setup_margin
unset_path_exceptions -to $other_ends
unset_path_exceptions -to [all_outputs]
foreach object $held {
  $object setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Every net with a new or moved pin loses its wires and is routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
if {$routed} {
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer    $max_layer \
    -output_drc           $report_dir/route_drc.rpt \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set added_names {}
set moved       {}
set present     [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $places_before $name]} {
    lappend added_names $name
  } elseif {[dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $places_before] {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}

set output [open $report_dir/changes.txt w]
foreach name $added_names {
  puts $output "added\t$name"
}
foreach name $removed {
  puts $output "removed\t$name"
}
foreach name $moved {
  puts $output "moved\t$name"
}
foreach pair $chained {
  puts $output "chained\t[join $pair \t]"
}
close $output

set output [open $report_dir/figures.txt w]
puts $output [format "%-24s %s" base_stage $base_stage]
puts $output [format "%-24s %d" cells_added [llength $added_names]]
puts $output [format "%-24s %d" cells_removed [llength $removed]]
puts $output [format "%-24s %d" cells_moved [llength $moved]]
puts $output [format "%-24s %d" nets_rerouted [expr {$routed ? [dict size $touched] : 0}]]
puts $output [format "%-24s %s" saturate_slack_before $saturate_before]
puts $output [format "%-24s %s" design_slack_before $design_before]
close $output

write_db  $build_dir/edit.odb
write_def $build_dir/edit.def

