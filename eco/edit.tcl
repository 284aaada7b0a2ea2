# ============================================================================
# edit.tcl : changed cones wired into the base layout, on spares where possible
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
# A routed base is timed by its own extraction, copied beside it
if {$routed} {
  if {![file exists $build_dir/base.spef]} {
    error "eco: the base is routed but has no SPEF beside it"
  }
  read_spef $build_dir/base.spef
} else {
  estimate_parasitics -placement
}
set slack_before [dict create]
dict for {name patterns} $slack_pins {
  dict set slack_before $name [worst_setup_slack $patterns]
}
set design_before   [format %.1f [sta::worst_slack -max]]
set hold_before     [format %.1f [sta::worst_slack -min]]

# The buffer rounds further down time by placement estimates, so their aim
# comes from the same estimate of the base
estimate_parasitics -placement
set watched_aim ""
if {[llength $watched_pins] > 0} {
  set watched_aim [expr {[worst_setup_slack $watched_pins] - $watched_slack_loss}]
}
if {$routed} {
  read_spef $build_dir/base.spef
}

# ----------------------------------------------------------------------------
# Cells and places before
# ----------------------------------------------------------------------------
# Fill is taken out here and put back by the last stage
remove_fillers
set places_before  [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before  [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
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
# Free spares
# ----------------------------------------------------------------------------
# Kinds go by the master's name without drive and threshold. A spare gate is
# free while none of its outputs is wired. A spare flop sits on a scan chain,
# so its output is always wired, and it is free while its data input is
# still tied.
proc gate_kind {master_name} {
  regexp {^(.*?)x[0-9]} $master_name -> kind
  return $kind
}

proc gate_drive {master_name} {
  regexp {^.*?x([0-9]+)} $master_name -> drive
  return $drive
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

set free_gates [dict create]
set free_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_gate_pattern $name] && ![string match $spare_flop_pattern $name]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [string match $spare_tie_net_pattern [$data getName]]} {
      lappend free_flops $inst
    }
    continue
  }
  set wired 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set wired 1
    }
  }
  if {!$wired} {
    dict lappend free_gates [gate_kind [[$inst getMaster] getName]] $inst
  }
}
puts "eco: [llength $free_flops] free spare flops, [llength [concat {*}[dict values $free_gates]]] free spare gates"

# A spare's inputs leave their tie nets here. Gates and tie nets are held in
# the base, so the hold is lifted to wire them and put back at the end.
set touched     [dict create]
set used_spares {}
set tie_nets    [dict create]
set spare_for   [dict create]
proc take_spare {spare purpose} {
  global touched used_spares tie_nets spare_for spare_tie_net_pattern
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match $spare_tie_net_pattern [$net getName]]} {
      continue
    }
    $net setDoNotTouch 0
    $iterm disconnect
    dict set touched [$net getName] 1
    dict set tie_nets [$net getName] 1
  }
  lappend used_spares $spare
  dict set spare_for [$spare getName] $purpose
}

# ----------------------------------------------------------------------------
# Changed and added registers
# ----------------------------------------------------------------------------
# An added plain register takes a free spare flop, which already sits on a
# clock leaf and a scan chain beside the output stage, and the register's
# name, so that reports and the equivalence checks find it. Otherwise it
# becomes a new scan twin of what synthesis chose, as in the scan step. Scan
# enable and chain place follow once it is placed.
set instances    [dict create]
set added        {}
set added_flops  {}
set old_nets     {}
dict for {name entry} $new_registers {
  lassign $entry inst_name master_name
  if {[dict exists $base_registers $name]} {
    dict set instances $name [dict get $base_registers $name]
    continue
  }
  if {[llength $free_flops] > 0 && [string match DFFHQN* $master_name]} {
    set inst       [lindex $free_flops 0]
    set free_flops [lrange $free_flops 1 end]
    take_spare $inst $name
    $inst rename $inst_name
  } else {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      set master_name SDFHx${drive}_ASAP7_75t_$vt
    }
    set inst [odb::dbInst_create $block [find_master $master_name] $inst_name]
    lappend added $inst
  }
  dict set instances $name $inst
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

# Copies of a net behind buffers count as the net itself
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

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc feeds_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst is_buffer]} {
      return 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [feeds_logic [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# The base registers among the changed ones mark where the cones end
set anchor_x 0
set anchor_y 0
set anchor_count 0
dict for {name inst} $base_registers {
  foreach pattern $changed_registers {
    if {[string match $pattern $name]} {
      lassign [inst_center $inst] x y
      incr anchor_x $x
      incr anchor_y $y
      incr anchor_count
      break
    }
  }
}
if {$anchor_count == 0} {
  error "eco: no register of the base layout matches $changed_registers"
}
set anchor_x [expr {$anchor_x / $anchor_count}]
set anchor_y [expr {$anchor_y / $anchor_count}]

proc driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set pin  [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "eco: no timing pin $name"
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        return $slack
      }
    }
  }
  return 1e30
}

# A cone input takes the buffered copy of its net that reaches nearest the
# output stage, among those with some slack in the base. Sum bits whose
# registers lie up to 300 um west otherwise bring a long new branch onto
# revision A's shift paths at the register. Copies that lead only to scan
# inputs are passed over. Where every copy is tight the nearest one is
# taken, and its new loads get a buffer further down.
set critical_taps {}
proc nearest_copy {net} {
  global anchor_x anchor_y tap_slack critical_taps
  set best          $net
  set best_distance ""
  set best_slack    1e30
  foreach member [net_family $net] {
    if {![feeds_logic $member]} {
      continue
    }
    set slack [driver_slack $member]
    foreach iterm [$member getITerms] {
      lassign [inst_center [$iterm getInst]] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      set fits      [expr {$slack >= $tap_slack}]
      set best_fits [expr {$best_slack >= $tap_slack}]
      if {$best_distance eq "" || ($fits == $best_fits && $distance < $best_distance) || ($fits && !$best_fits)} {
        set best          $member
        set best_distance $distance
        set best_slack    $slack
      }
    }
  }
  if {$best_slack < $tap_slack && $best ni $critical_taps} {
    lappend critical_taps $best
  }
  return $best
}

set nets [dict create]
dict for {net_name source} $sources {
  dict set nets $net_name [nearest_copy [source_net $source]]
}

# ----------------------------------------------------------------------------
# Gates of the cones
# ----------------------------------------------------------------------------
# A gate whose inputs are all nets of the base layout, and which a gate of the
# same kind already computes there, is taken from the base layout instead of
# copied. Its output counts as a tap like the sources above.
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

set reused     {}
set cone_names [dict create]
set waiting    [dict keys $new_cells]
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
      if {[driver_slack $existing] < $tap_slack && $existing ni $critical_taps} {
        lappend critical_taps $existing
      }
      continue
    }
    set inst [odb::dbInst_create $block $master $new_cell_prefix[string trim $name _]]
    dict set instances $name $inst
    dict set cone_names $inst $name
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
# repeated averaging with all other cells held; the detailed placer then
# moves it to the nearest free site.
proc average_places {cells} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  set neighbours [dict create]
  foreach inst $cells {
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

  set x_sum 0
  set y_sum 0
  set count 0
  foreach inst $cells {
    foreach other [dict get $neighbours $inst] {
      if {![dict exists $moving $other]} {
        lassign [inst_center $other] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
      }
    }
  }
  set start [list [expr {$x_sum / max($count, 1)}] [expr {$y_sum / max($count, 1)}]]

  set places [dict create]
  foreach inst $cells {
    dict set places $inst $start
  }
  for {set round 0} {$round < 50} {incr round} {
    foreach inst $cells {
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
  return $places
}

# ----------------------------------------------------------------------------
# Spares for the new gates
# ----------------------------------------------------------------------------
# Each new gate moves onto a free spare of its kind and at least its drive,
# the closest pairs first by the places above. Gates without one stay new
# cells.
set places [average_places $added]
set pairs  {}
foreach inst $added {
  set master [$inst getMaster]
  set kind   [gate_kind [$master getName]]
  if {[$master isSequential] || ![dict exists $free_gates $kind]} {
    continue
  }
  lassign [dict get $places $inst] x y
  foreach spare [dict get $free_gates $kind] {
    if {[signal_pins [$spare getMaster]] ne [signal_pins $master] ||
        [gate_drive [[$spare getMaster] getName]] < [gate_drive [$master getName]]} {
      continue
    }
    lassign [inst_center $spare] spare_x spare_y
    lappend pairs [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $inst $spare]
  }
}

set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance inst spare
  if {[dict exists $taken $inst] || [dict exists $taken $spare]} {
    continue
  }
  dict set taken $inst  1
  dict set taken $spare 1
  take_spare $spare [dict get $cone_names $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    $iterm disconnect
    [$spare findITerm $pin_name] connect $net
  }
  odb::dbInst_destroy $inst
}
set added [lmap inst $added {
  if {[dict exists $taken $inst]} {
    continue
  }
  set inst
}]
foreach spare $used_spares {
  set kind [gate_kind [[$spare getMaster] getName]]
  if {[dict exists $free_gates $kind]} {
    dict set free_gates $kind [lsearch -all -inline -not -exact [dict get $free_gates $kind] $spare]
  }
}
puts "eco: [llength $used_spares] spares used, [llength $added] new cells"

set places [average_places $added]
foreach inst $added {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of the added flops
# ----------------------------------------------------------------------------
# Each added flop takes the scan enable of the nearest scan flop among the
# registers it reads or feeds, and follows it in its chain. A spare flop
# keeps its clock leaf, scan enable and place in its chain, which its new
# loads share with the next link; a new flop takes the clock of that flop.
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
  set scan_input [$flop findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
    continue
  }
  set candidates {}
  foreach cell [concat [list $flop] $added $used_spares] {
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
    if {$candidate in $added_flops || [$candidate findITerm SI] eq "NULL"} {
      continue
    }
    if {$reference eq "" || [distance $candidate $flop] < [distance $reference $flop]} {
      set reference $candidate
    }
  }
  if {$reference eq ""} {
    error "eco: no scan flop near [$flop getName]"
  }

  if {[[$flop findITerm CLK] getNet] eq "NULL"} {
    [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
    dict set touched [[[$reference findITerm CLK] getNet] getName] 1
  }
  [$flop findITerm SE] connect [[$reference findITerm SE] getNet]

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
  dict set touched [[[$reference findITerm SE] getNet] getName] 1
  lappend chained [list [$flop getName] [$reference getName]]
}

global_connect

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# The base layout's cells, used spares among them, stay locked until the new
# ones are placed and sized, so that neither the placer nor the repair moves
# them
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
# gates and used spares; held nets also keep it from padding base paths for
# hold. Other ends are set apart for the repair, since it goes by the worst
# end and base paths that miss would stop it before it reaches the new ones.
# Placement estimates read the new wires short, so the repair aims further
# than the flow's margin.
proc size_new_cells {} {
  global block added used_spares own_pins new_cell_margin
  set free [dict create]
  foreach inst [concat $added $used_spares] {
    $inst setDoNotTouch 0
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

  set own_ends [get_pins $own_pins]
  set other_ends {}
  foreach pin [concat [get_pins -quiet [all_registers -data_pins]] [get_pins -quiet */ENA]] {
    if {$pin ni $own_ends} {
      lappend other_ends $pin
    }
  }
  set_false_path -to $other_ends
  set_false_path -to [all_outputs]
  estimate_parasitics -placement
  repair_timing -setup -sequence {size vt_swap} -setup_margin $new_cell_margin
  unset_path_exceptions -to $other_ends
  unset_path_exceptions -to [all_outputs]
  foreach object $held {
    $object setDoNotTouch 0
  }
}

size_new_cells

# ----------------------------------------------------------------------------
# Buffers on shift-stage nets
# ----------------------------------------------------------------------------
# The new cones read the shift amount and the sum that revision A's shift
# stage reads. A buffer takes the new loads off such a net where the base
# had little slack on it, and then wherever that stage's worst path, by
# estimate, still runs through a net with new loads. The buffer is a free
# spare beside the driver if there is one, else a new cell there, so that
# the buffer and not the base driver carries the wire to the new loads.
proc pin_iterm {pin_name} {
  global block
  set slash [string last / $pin_name]
  set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

proc new_loads {net} {
  global new_set buffers
  set loads  {}
  set shared 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $buffers} {
      continue
    }
    if {[dict exists $new_set $inst]} {
      lappend loads $iterm
    } else {
      set shared 1
    }
  }
  return [expr {$shared ? $loads : {}}]
}

proc buffer_new_loads {net loads} {
  global block free_gates added new_set buffers touched spare_buffer_reach
  global buffer_master new_cell_prefix
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [inst_center $driver] x y

  set buffer ""
  set buffer_distance $spare_buffer_reach
  foreach spare [expr {[dict exists $free_gates BUF] ? [dict get $free_gates BUF] : {}}] {
    lassign [inst_center $spare] spare_x spare_y
    set spare_distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$spare_distance < $buffer_distance} {
      set buffer          $spare
      set buffer_distance $spare_distance
    }
  }
  if {$buffer ne ""} {
    dict set free_gates BUF [lsearch -all -inline -not -exact [dict get $free_gates BUF] $buffer]
    take_spare $buffer "buffer of [$net getName]"
  } else {
    set master [find_master $buffer_master]
    set buffer [odb::dbInst_create $block $master ${new_cell_prefix}buffer_[llength $buffers]]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  dict set new_set $buffer 1
  lappend buffers $buffer

  set output_net [odb::dbNet_create $block [new_net_name]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  dict set touched [$net getName] 1
  dict set touched [$output_net getName] 1
  puts "eco: [$buffer getName] takes [llength $loads] new loads off [$net getName]"
}

set new_set [dict create]
foreach inst [concat $added $used_spares] {
  dict set new_set $inst 1
}
set spare_buffer_reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set buffers {}

foreach net $critical_taps {
  set loads [new_loads $net]
  if {[llength $loads] > 0} {
    buffer_new_loads $net $loads
  }
}
if {[llength $buffers] > 0} {
  global_connect
  detailed_placement
}

for {set round 0} {$watched_aim ne "" && $round < $buffer_rounds} {incr round} {
  estimate_parasitics -placement
  set slack [worst_setup_slack $watched_pins]
  puts "eco: watched endpoints' slack $slack ps, aim [format %.1f $watched_aim] ps"
  if {$slack >= $watched_aim} {
    break
  }

  set path       [lindex [find_timing_paths -to [get_pins $watched_pins] -path_delay max -group_path_count 1] 0]
  set best_net   ""
  set best_loads {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [pin_iterm [get_full_name $pin]]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [new_loads [$iterm getNet]]
    if {[llength $loads] > [llength $best_loads]} {
      set best_net   [$iterm getNet]
      set best_loads $loads
    }
  }
  if {$best_net eq ""} {
    puts "eco: the watched endpoints' worst path drives no new cell"
    break
  }
  buffer_new_loads $best_net $best_loads
  global_connect
  detailed_placement
}

if {[llength $buffers] > 0} {
  size_new_cells
}

# Used spare gates are held again; flops stay free for the tree builder
foreach spare $used_spares {
  if {![[$spare getMaster] isSequential]} {
    $spare setDoNotTouch 1
  }
}

# A sized spare may have grown, so used spares are legalized with the new cells
foreach inst $locked {
  if {$inst in $used_spares} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------
# A tie net left without loads goes, and its tie cell stays as a spare
foreach net_name [dict keys $tie_nets] {
  set net [$block findNet $net_name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    set ties [lmap iterm [$net getITerms] {$iterm getInst}]
    foreach tie $ties {
      $tie setDoNotTouch 0
    }
    dict unset touched $net_name
    odb::dbNet_destroy $net
    foreach tie $ties {
      $tie setDoNotTouch 1
    }
  } else {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Every net with a new or moved pin loses its wires and is routed again
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    lappend added $inst
  }
}
foreach inst [concat $added $used_spares] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
if {$routed} {
  route_changed_nets [dict keys $touched] $report_dir
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set added_names {}
set moved       {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    lappend added_names $name
  } elseif {[dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
set resized {}
foreach name [dict keys $places_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    lappend resized $name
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
foreach name $resized {
  puts $output "resized\t$name\t[dict get $masters_before $name]\t[[[$block findInst $name] getMaster] getName]"
}
dict for {name purpose} $spare_for {
  puts $output "spare\t$name\t$purpose"
}
foreach pair $chained {
  puts $output "chained\t[join $pair \t]"
}
close $output

set output [open $report_dir/figures.txt w]
puts $output [format "%-24s %s" base_stage $base_stage]
puts $output [format "%-24s %d" cells_added [llength $added_names]]
puts $output [format "%-24s %d" spares_used [llength $used_spares]]
puts $output [format "%-24s %d" buffers [llength $buffers]]
puts $output [format "%-24s %d" tight_taps [llength $critical_taps]]
puts $output [format "%-24s %d" cells_removed [llength $removed]]
puts $output [format "%-24s %d" cells_moved [llength $moved]]
puts $output [format "%-24s %d" cells_resized [llength $resized]]
puts $output [format "%-24s %d" nets_rerouted [expr {$routed ? [dict size $touched] : 0}]]
dict for {name slack} $slack_before {
  puts $output [format "%-24s %s" ${name}_slack_before $slack]
}
puts $output [format "%-24s %s" design_slack_before $design_before]
puts $output [format "%-24s %s" design_hold_before $hold_before]
close $output

write_db  $build_dir/edit.odb
write_def $build_dir/edit.def
