# ============================================================================
# flat_timing.tcl : setup and hold of the whole engine, one corner
# ============================================================================
# sta -exit checks/flat_timing.tcl, with FLAT_MODE (func or shift),
# FLAT_CORNER (slow or fast), FLAT_BUILD and FLAT_OUT in the environment.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set build     $::env(FLAT_BUILD)
set out_dir   $::env(FLAT_OUT)
set platform  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tag       ${mode}_$corner
set unread    {}

file mkdir $out_dir

proc note_unread {what} {
  global unread
  lappend unread $what
  puts "flat: not read: $what"
}

proc read_if_present {command path args} {
  if {![file isfile $path]} {
    note_unread $path
    return 0
  }
  if {[catch {$command {*}$args $path} message]} {
    note_unread "$path ($message)"
    return 0
  }
  return 1
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# One corner per session: with both loaded a block's generated latencies mix
# the corners.
set lib_dir $platform/lib/NLDM
set tag_vt  [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag_vt}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag_vt}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag_vt}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag_vt}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag_vt}_nldm_220123.lib
}
# The memories have a typical view only, which serves both corners
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
set levels {conv_cluster conv_tail conv_top}
foreach level $levels {
  set netlist($level) $build/$level/final.v
  if {[info exists ::env(FLAT_NETLIST_$level)]} {
    set netlist($level) $::env(FLAT_NETLIST_$level)
  }
  read_if_present read_verilog $netlist($level)
}
# A session that stops early still leaves its summary
proc stop {reason} {
  global out_dir tag mode corner unread
  set summary [open $out_dir/$tag.txt w]
  puts $summary [format "%-6s %-5s stopped: %s" $mode $corner $reason]
  foreach item $unread {
    puts $summary "unread $item"
  }
  close $summary
  puts "flat: $mode $corner stopped: $reason"
  exit 1
}

if {[catch {link_design conv_top} message]} {
  stop "link failed: $message"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners read the same
# SPEF. The top goes first: a partition's port net is added to the network
# of the top net it hangs from, whereas a top net read later replaces that
# network and drops the partition's side of every crossing net. A SPEF net
# or pin that the netlist lacks is counted as unmatched.
set blocks {
  u_cluster0  conv_cluster
  u_cluster1  conv_cluster
  u_cluster2  conv_cluster
  u_cluster3  conv_cluster
  u_tail      conv_tail
}
foreach level $levels {
  set spef($level) $build/$level/final.spef
  if {[info exists ::env(FLAT_SPEF_$level)]} {
    set spef($level) $::env(FLAT_SPEF_$level)
  }
}

proc read_parasitics {path args} {
  if {![file isfile $path]} {
    note_unread $path
    return
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    note_unread "$path ($message)"
    return
  }
  set unmatched [regexp -all -line {not found\.$} $messages]
  if {$unmatched > 0} {
    regexp -line {^.*not found\.$} $messages first
    note_unread "$unmatched nets or pins of $path, first: $first"
  }
}

read_parasitics $spef(conv_top)
foreach {instance level} $blocks {
  read_parasitics $spef($level) -path $instance
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The tree is built in every level, so clocks are propagated; the port
# budgets then count from the mean clock arrival.
set ::clock_tree_built 1
if {![read_if_present read_sdc constraints/conv_top_$mode.sdc]} {
  stop "constraints not read"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver counts when its flat net reaches a leaf load and either has no
# parasitics or leaves loads out of them. Outputs left open do not count.
set unannotated_allowance 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "bare" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partial"} {
    lappend unannotated $name
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    lappend unannotated $name
    continue
  }
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
      lappend unannotated $name
      break
    }
  }
  $pins finish
}
if {[llength $unannotated] > $unannotated_allowance} {
  note_unread "parasitics of [llength $unannotated] driven nets, over the $unannotated_allowance allowed\
    ([join [lrange $unannotated 0 4] {, }])"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set report $out_dir/$tag.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
report_parasitic_annotation >> $report

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Latency of the rising edge at every flop and macro clock pin, as the
# midpoint of its early and late arrival. Clock gates hold latches and are
# left out. Shift mode is skipped: with the test enable held at 1 the timer
# passes no edge through a clock gate, so the gated registers have none.
if {$mode eq "func"} {
  set arrival_file [open $out_dir/${tag}_clock.tsv w]
  puts $arrival_file "pin\tcell\tclock\tlatency_ps"
  set no_arrival 0

  # A register file's write clock pin has no register arc, so it is added
  set clock_pins [all_registers -edge_triggered -clock_pins]
  foreach pin [get_pins -quiet -hierarchical */wclk] {
    if {[lsearch -exact $clock_pins $pin] < 0} {
      lappend clock_pins $pin
    }
  }
  foreach pin $clock_pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set late   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early  [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL" || ![regexp {\S+ \S+ (\S+) \^ \(clock} [$late tag] -> clock]} {
      incr no_arrival
      continue
    }
    set edge [[sta::find_clock $clock] time rise]
    set latency [expr {([$late arrival] + [$early arrival]) / 2.0 - $edge}]
    puts $arrival_file [format "%s\t%s\t%s\t%.3f" [get_full_name $pin] $cell $clock [sta::time_sta_ui $latency]]
  }
  close $arrival_file
  if {$no_arrival > 0} {
    note_unread "clock arrival at $no_arrival register clock pins"
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $out_dir/$tag.txt w]
puts $summary [format "%-6s %-5s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f hold_tns %10.1f unannotated %d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated]]
foreach item $unread {
  puts $summary "unread $item"
}
close $summary
puts "flat: $mode $corner setup WNS $setup_wns TNS $setup_tns hold WNS $hold_wns TNS $hold_tns ps"

exit [expr {[llength $unread] > 0 || $setup_wns < 0 || $hold_wns < 0}]
