# ============================================================================
# clock_balance.tcl : delay the early leaves of the top's clock tree
# ============================================================================

# The tree builder balances a partition's clock pin by the latest register
# of its timing view, and the top's gated and free branches only coarsely.
# Each leaf of the top and each partition's pin is therefore measured, a
# partition by its pin arrival plus the mean latency of its own registers,
# and every group that comes early is delayed by one more buffer ahead of
# its driver in each round, until all lie within the tolerance of the
# target, the partitions' mean. A buffer for a partition adds about 35 ps,
# twice a leaf's step, so partitions get a wider tolerance.
#
# Latencies are taken midway between the early and late arrival, as flat
# timing measures them. A stage session holds the slow corner's late arrival
# and the fast corner's early one, so the midpoint comes from the late
# arrival and the constraints' derates on clock paths. The timer has no
# query for derates, so the loaded constraints are written out and read
# back. Each edge needs one value for cells and wires alike, and a missing
# one stops the stage.
proc clock_path_derates {} {
  set sdc [file join $::build_dir clock_balance_derates.sdc]
  write_sdc -digits 6 $sdc
  set input [open $sdc]
  set text [read $input]
  close $input
  file delete $sdc

  set values [dict create]
  foreach line [split $text \n] {
    if {![string match "set_timing_derate *" $line] || [string first "\[" $line] >= 0} {
      continue
    }
    if {"-data" in $line || "-cell_check" in $line} {
      continue
    }
    set kinds [lsearch -all -inline -regexp $line {^-(cell|net)_delay$}]
    if {[llength $kinds] == 0} {
      set kinds {-cell_delay -net_delay}
    }
    foreach edge {early late} {
      if {"-$edge" in $line} {
        foreach kind $kinds {
          dict lappend values $edge$kind [lindex $line end]
        }
      }
    }
  }

  set derates [dict create]
  foreach edge {early late} {
    set found {}
    foreach kind {-cell_delay -net_delay} {
      if {![dict exists $values $edge$kind]} {
        error "clock balance: $::env(SDC_FUNC) sets no $edge derate on the [string map {-cell_delay cell -net_delay net} $kind] delays of clock paths"
      }
      lappend found {*}[dict get $values $edge$kind]
    }
    set found [lsort -unique -real $found]
    if {[llength $found] != 1} {
      error "clock balance: $edge derates on clock paths differ ([join $found {, }]), the midpoint needs one"
    }
    dict set derates $edge [lindex $found 0]
  }
  return $derates
}

set clock_derates [clock_path_derates]
set clock_midpoint_share [expr {(1.0 + [dict get $clock_derates early] / [dict get $clock_derates late]) / 2.0}]
puts [format "clock balance: derates %g early and %g late, midpoint at %.6f of the late arrival" \
  [dict get $clock_derates early] [dict get $clock_derates late] $clock_midpoint_share]

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return [expr {$arrival * $::clock_midpoint_share}]
}

# The instance that drives the net of a register's clock pin, or ""
proc clock_pin_driver {pin} {
  return [net_driver [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]]
}

# The driving instance of a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock input of a buffer, clock gate or register, or NULL
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Each partition instance's register latency, from its hand-off views
proc partition_latencies {clock} {
  set latencies [dict create]
  foreach file $::env(BLOCK_LATENCIES) {
    set level [string map {_latency.tcl {}} [file tail $file]]
    unset -nocomplain register_latency clock_port_driver
    source $file
    # The latency files of release 1.0 name no driver; they were measured
    # with the same BUFx4 as the settings give
    if {[info exists clock_port_driver] && $clock_port_driver ne $::clock_port_driver} {
      error "clock balance: $file was measured with $clock_port_driver on the clock ports, the settings give $::clock_port_driver"
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $level} {
        dict set latencies [$inst getName] $register_latency($clock)
      }
    }
  }
  if {[dict size $latencies] == 0} {
    error "clock balance: no partition latency in BLOCK_LATENCIES"
  }
  return $latencies
}

proc leaf_groups {clock block_latency} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set driver [clock_pin_driver $pin]
    if {$driver ne ""} {
      dict lappend groups [$driver getName] $arrival
    }
  }
  dict for {name latency} $block_latency {
    foreach pin [get_pins -quiet $name/clk] {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} {
        dict set groups [get_full_name $pin] [list [expr {$arrival + $latency}]]
      }
    }
  }
  set means [dict create]
  dict for {key arrivals} $groups {
    dict set means $key [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  }
  return $means
}

# The clock input of a group: the leaf driver's input, or a partition's pin.
# A buffer ahead of a partition's pin drives the pin's wire and load and
# added about 40 ps there, so where the pin's driver feeds that pin alone,
# the delay goes ahead of that driver.
proc group_input {key} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $key]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver ne "" && $loads == 1 && [$driver findITerm A] ne "NULL"} {
      return [$driver findITerm A]
    }
    return $iterm
  }
  set input [clock_input [$block findInst $key]]
  return [expr {$input eq "NULL" ? "" : $input}]
}

# Group keys are leaf drivers, or the clock pins of partitions
proc is_partition_pin {key block_latency} {
  return [dict exists $block_latency [lindex [split $key /] 0]]
}

# ----------------------------------------------------------------------------
# Late groups
# ----------------------------------------------------------------------------
# Buffers only delay, so a group that comes late on routed wires is brought
# forward in three ways, each judged on the delays that the timer gives:
# - a tree buffer above it is taken out, its loads joining the net that
#   drives it, where it drives only tree buffers and clock gates and every
#   group below it is late;
# - a clock gate or a leaf joins the net one level up, as if the buffer that
#   drives it were taken out for it alone;
# - a leaf buffer becomes the next larger clock buffer.
# A move is made only where all groups that it shifts are late by more than
# the tolerance, the largest error among them shrinks, and none ends more
# than the overshoot early. The tree builder balances gated branches against
# free ones only coarsely, and the balance at the tree stage had delayed
# leaves on the 3.2 um strip above the tail that routed wires then put up to
# 100 ps late.

# The instances from a net up to a port, nearest first, or "" where the way
# ends elsewhere
proc clock_path_up {net} {
  set path {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 ? $path : ""}]
    }
    if {[llength $path] > 64} {
      return ""
    }
    lappend path $driver
    set input [clock_input $driver]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Midpoint delay of a tree buffer, input to output
proc buffer_delay {inst} {
  set in  [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {![string is double -strict $in] || ![string is double -strict $out] || abs($out) > 1e6} {
    return ""
  }
  return [expr {($out - $in) * $::clock_midpoint_share}]
}

# Whether a buffer drives only tree buffers and clock gates
proc drives_tree_only {inst} {
  global clock_buffers
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] ni $clock_buffers && ![string match ICG* [$master getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# Loads of the driving net once a tree buffer is taken out
proc joined_fanout {inst} {
  set count -1
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr count
      }
    }
  }
  return $count
}

# Takes a tree buffer out: its loads join the net that drives it, and its
# own net goes. Returns that driving net.
proc take_out_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

# Whether taking a delay away from the groups below serves: all of them are
# late by more than the tolerance, the largest error among them shrinks, and
# none ends earlier than the overshoot allows. Returns the least lateness and
# the decision.
proc advance_gain {name keys remaining delay tolerance} {
  set least 1e30
  set most -1e30
  foreach key $keys {
    set late [dict get $remaining $key]
    set least [expr {min($least, $late)}]
    set most  [expr {max($most, $late)}]
  }
  set take [expr {$least > $tolerance && $delay < $least + $most && $least - $delay >= -$::clock_advance_overshoot}]
  return [list $least $take]
}

# Whether the slew repair on routed wires has changed a net (route.tcl keeps
# their names in clock_slew_nets). Such a net takes no loads from the moves
# below: a clock gate's net that they loaded with its leaves missed the
# buffer slew limit, and the split that mended it was taken out again in the
# next pass, round after round.
proc slew_bound {net} {
  return [expr {[info exists ::clock_slew_nets] && [$net getName] in $::clock_slew_nets}]
}

# Removes tree buffers above late groups; returns the nets whose pins changed
proc remove_late_buffers {stage means target tolerance} {
  global clock_buffers
  set block [ord::get_db_block]
  # The earliest lateness below each tree buffer, and its depth
  set lateness [dict create]
  set depth    [dict create]
  set below    [dict create]
  set remaining [dict create]
  dict for {key mean} $means {
    set iterm [$block findITerm $key]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set net [[clock_input [$block findInst $key]] getNet]
    }
    set path [clock_path_up $net]
    set late [expr {$mean - $target}]
    dict set remaining $key $late
    set level [llength $path]
    foreach inst $path {
      set name [$inst getName]
      dict lappend below $name $key
      dict set depth $name $level
      incr level -1
      if {![dict exists $lateness $name] || $late < [dict get $lateness $name]} {
        dict set lateness $name $late
      }
    }
  }

  set candidates {}
  dict for {name late} $lateness {
    set inst [$block findInst $name]
    if {$late <= $tolerance || [[$inst getMaster] getName] ni $clock_buffers || ![drives_tree_only $inst]} {
      continue
    }
    set delay [buffer_delay $inst]
    if {$delay eq "" || $late - $delay < -$::clock_advance_overshoot} {
      continue
    }
    lappend candidates [list $name [dict get $depth $name] $late $delay]
  }

  # Each group's lateness falls by the delay of every buffer taken out above
  # it, so that buffers in a row go only while the groups below stay late
  set touched {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate name level late delay
    lassign [advance_gain $name [dict get $below $name] $remaining $delay $tolerance] least take
    if {!$take || [joined_fanout [$block findInst $name]] > $::clock_take_out_fanout} {
      continue
    }
    if {[slew_bound [[[$block findInst $name] findITerm A] getNet]]} {
      puts [format "%s: %s stays, its input net was mended for slew" $stage $name]
      continue
    }
    foreach key [dict get $below $name] {
      dict set remaining $key [expr {[dict get $remaining $key] - $delay}]
    }
    set input [take_out_buffer [$block findInst $name]]
    lappend touched [$input getName]
    puts [format "%s: %s taken out (%.1f ps), every group below it %.1f ps or more late" $stage $name $delay $least]

    # The driver now carries the loads of both, so it becomes the largest
    # clock buffer. Left small, a BUFx4 that took over a BUFx12f's loads
    # came 198 ps slow, and the groups below ended later than before.
    set driver [net_driver $input]
    set largest [lindex $clock_buffers end]
    if {$driver ne "" && [[$driver getMaster] getName] in $clock_buffers && [[$driver getMaster] getName] ne $largest} {
      $driver swapMaster [[ord::get_db] findMaster $largest]
      lappend touched [[[$driver findITerm A] getNet] getName]
      puts "$stage: [$driver getName] takes the loads and becomes $largest"
    }
  }
  lappend touched {*}[bypass_late_pins $stage $lateness $below remaining $tolerance]
  lappend touched {*}[upsize_late_leaves $stage remaining $tolerance]
  return $touched
}

# A leaf whose group stays late after that gets the next larger clock buffer
# (the settings list them from the smallest), which drives its registers
# faster.
proc upsize_late_leaves {stage remaining_name tolerance} {
  global clock_buffers
  upvar 1 $remaining_name remaining
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set touched {}
  dict for {key late} $remaining {
    set inst [$block findInst $key]
    if {$inst eq "NULL" || $late <= $tolerance} {
      continue
    }
    set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$index < 0 || $index + 1 >= [llength $clock_buffers]} {
      continue
    }
    set larger [lindex $clock_buffers [expr {$index + 1}]]
    $inst swapMaster [$db findMaster $larger]
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    puts [format "%s: %s comes %.1f ps late and becomes %s" $stage $key $late $larger]
  }
  return $touched
}

# A clock gate or a leaf whose groups all stay late after that joins the
# net one level up, that of the tree buffer that drives it, as if that
# buffer were taken out for it alone: the wire keeps its way, and the group
# gains the buffer's delay. Gates go first, and a buffer left driving
# nothing goes too.
proc bypass_late_pins {stage lateness below remaining_name tolerance} {
  global clock_buffers
  upvar 1 $remaining_name remaining
  set block [ord::get_db_block]
  set movable {}
  dict for {name late} $lateness {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      lappend movable [list $name [$inst findITerm CLK] [dict get $below $name]]
    }
  }
  dict for {key late} $remaining {
    set inst [$block findInst $key]
    if {$inst ne "NULL" && [$inst findITerm A] ne "NULL"} {
      lappend movable [list $key [$inst findITerm A] [list $key]]
    }
  }

  set touched {}
  foreach item $movable {
    lassign $item name pin keys
    set net    [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
      continue
    }
    set delay [buffer_delay $driver]
    if {$delay eq ""} {
      continue
    }
    lassign [advance_gain $name $keys $remaining $delay $tolerance] least take
    if {!$take} {
      continue
    }
    set up [[$driver findITerm A] getNet]
    if {[slew_bound $up]} {
      puts [format "%s: %s stays below %s, whose input net was mended for slew" $stage $name [$driver getName]]
      continue
    }
    $pin disconnect
    $pin connect $up
    lappend touched [$up getName]
    puts [format "%s: %s comes %.1f ps late and passes %s (%.1f ps)" $stage $name $least [$driver getName] $delay]
    foreach key $keys {
      dict set remaining $key [expr {[dict get $remaining $key] - $delay}]
    }
    # Buffers left driving nothing go, up the way
    while {1} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      set driver [net_driver $net]
      if {$loads > 0 || $driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
        if {$loads > 0} {
          lappend touched [$net getName]
        }
        break
      }
      puts "$stage: [$driver getName] drives nothing and is taken out"
      set net [take_out_buffer $driver]
    }
  }
  return $touched
}

# Rounds of measurement and delay; returns the nets whose pins changed
proc balance_clock {stage update_parasitics rounds {advance 1}} {
  global clock_balance_clock clock_balance_tolerance clock_balance_partition_tolerance
  global clock_balance_buffer
  set block_register_latency [partition_latencies $clock_balance_clock]
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set count   0
  set moves   0
  set touched {}
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $update_parasitics
    set means  [leaf_groups $clock_balance_clock $block_register_latency]
    set values [lsort -real [dict values $means]]

    # The target is taken once a stage: delays on the partitions' pins would
    # otherwise raise it round after round
    set partition_means {}
    dict for {key mean} $means {
      if {[is_partition_pin $key $block_register_latency]} {
        lappend partition_means $mean
      }
    }
    if {![info exists ::clock_balance_target]} {
      set ::clock_balance_target [expr {[tcl::mathop::+ {*}$partition_means] / double([llength $partition_means])}]
    }
    set target $::clock_balance_target

    # Late groups come forward first, and the next round measures again
    if {$advance && [info exists ::clock_advance_tolerance] && $stage in $::clock_advance_stages} {
      set advanced [remove_late_buffers $stage $means $target $::clock_advance_tolerance]
      if {[llength $advanced] > 0} {
        lappend touched {*}$advanced
        incr moves
        join_clock_regions
        detailed_placement
        continue
      }
    }

    set early {}
    dict for {key mean} $means {
      set tolerance $clock_balance_tolerance
      if {[is_partition_pin $key $block_register_latency]} {
        set tolerance $clock_balance_partition_tolerance
      }
      if {$mean < $target - $tolerance} {
        lappend early $key
      }
    }
    puts [format "%s: balance round %d, %d groups from %.1f to %.1f ps, partitions %s, target %.1f ps, %d early" \
      $stage $round [dict size $means] [lindex $values 0] [lindex $values end] \
      [join [lmap mean $partition_means {format %.1f $mean}] /] $target [llength $early]]
    if {[llength $early] == 0} {
      break
    }

    foreach key $early {
      set input [group_input $key]
      if {$input eq ""} {
        continue
      }
      lappend touched [[$input getNet] getName]
      lassign [$input getAvgXY] found x y
      set pin_name "[[$input getInst] getName]/[[$input getMTerm] getName]"
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance -net_name clock_balance
      lappend touched [[$input getNet] getName]
      incr count
    }
    join_clock_regions
    detailed_placement
  }
  puts "$stage: $count balance buffers, $moves rounds that took buffers out"
  return [lsort -unique $touched]
}

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------
# A leaf whose registers lie far apart can miss the clock slew limit, and its
# driver may already be the largest clock buffer. Such a leaf gets a second
# driver of the same kind, fed from the same net and placed among its farther
# half of registers, so that both halves keep about the same arrival. Its
# net is named apart from it, since parasitics files cannot tell an instance
# from a net of the same name.
proc split_slow_leaves {clock limit} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set drivers {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set driver [clock_pin_driver $pin]
    if {$driver ne ""} {
      lappend drivers [$driver getName]
    }
  }
  set touched {}
  set count 0
  foreach name [lsort -unique $drivers] {
    set driver [$block findInst $name]
    set input  [$driver findITerm A]
    if {$input eq "NULL"} {
      puts "route: clock leaf $name has no buffer input to share"
      continue
    }
    set net [[$driver findITerm Y] getNet]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
      }
    }
    set sinks [lsort -real -index 0 $sinks]
    set far   [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set split_name "clock_split_$count"
    set clone [odb::dbInst_create $block [$driver getMaster] $split_name]
    $clone setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
    $clone setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block ${split_name}_net]
    $split_net setSigType CLOCK
    [$clone findITerm A] connect [$input getNet]
    [$clone findITerm Y] connect $split_net
    foreach sink $far {
      set iterm [lindex $sink 3]
      $iterm disconnect
      $iterm connect $split_net
    }
    lappend touched [[$input getNet] getName] [$net getName] ${split_name}_net
    puts [format "route: %s split, %d of %d registers moved to %s" $name [llength $far] [llength $sinks] $split_name]
    incr count
  }
  if {$count > 0} {
    join_clock_regions
    detailed_placement
  }
  return $touched
}

# Input slew of a tree buffer on a clock net where it is over the limit, or ""
proc slow_tree_input {inst limit} {
  global clock_buffers
  set input [$inst findITerm A]
  if {[[$inst getMaster] getName] ni $clock_buffers || [[$input getNet] getSigType] ne "CLOCK"} {
    return ""
  }
  set slew [get_property [get_pins [$inst getName]/A] slew_max_rise]
  if {![string is double -strict $slew] || $slew <= $limit} {
    return ""
  }
  return $slew
}

# A tree buffer whose input slew is over the limit gets the largest clock
# buffer, or a clock gate the ICGx5 of its threshold, as its driver; returns
# the nets to route again
proc upsize_slow_clock_drivers {limit} {
  global clock_buffers
  set block   [ord::get_db_block]
  set largest [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set touched {}
  foreach inst [$block getInsts] {
    set slew [slow_tree_input $inst $limit]
    if {$slew eq ""} {
      continue
    }
    set input  [$inst findITerm A]
    set driver [net_driver [$input getNet]]
    set master ""
    if {$driver ne "" && [[$driver getMaster] getName] in $clock_buffers} {
      set master $largest
    } elseif {$driver ne "" && [regexp {^ICGx\d+(_ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> flavour]} {
      set master [[ord::get_db] findMaster ICGx5$flavour]
    }
    if {$master eq "" || $master eq "NULL" || [$driver getMaster] eq $master} {
      puts [format "route: %s input slew %.1f ps, driver not upsized" [$inst getName] $slew]
      continue
    }
    puts [format "route: %s upsized to %s for %s (input slew %.1f ps)" [$driver getName] \
      [$master getName] [$inst getName] $slew]
    $driver swapMaster $master
    set output [expr {[$driver findITerm Y] ne "NULL" ? [$driver findITerm Y] : [$driver findITerm GCLK]}]
    lappend touched [[$output getNet] getName]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $touched] > 0} {
    detailed_placement
  }
  return [lsort -unique $touched]
}

# A clock net whose tree buffer loads stay over the limit after the upsizing
# gives its far half to a new largest clock buffer at their centre; returns
# the nets to route again
proc split_slow_tree_loads {limit} {
  global clock_buffers
  set block   [ord::get_db_block]
  set largest [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set nets {}
  foreach inst [$block getInsts] {
    if {[slow_tree_input $inst $limit] ne ""} {
      lappend nets [[[$inst findITerm A] getNet] getName]
    }
  }
  set touched {}
  set count 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set output [expr {[$driver findITerm Y] ne "NULL" ? [$driver findITerm Y] : [$driver findITerm GCLK]}]
    lassign [$output getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set split_name "clock_tree_split_$count"
    set buffer [odb::dbInst_create $block $largest $split_name]
    $buffer setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block ${split_name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach load $far {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $split_net
    }
    lappend touched $name ${split_name}_net
    puts [format "route: %s split, %d of %d tree buffers moved to %s" $name [llength $far] [llength $loads] $split_name]
    incr count
  }
  if {$count > 0} {
    global_connect
    detailed_placement
  }
  return $touched
}
