# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap to scan flops
# ----------------------------------------------------------------------------
# The scan twin of DFFHQNx<n> is SDFHx<n>, with the same drive and the same
# inverting output. Flops with an asynchronous reset have no twin and stay
# off the chains, which keeps the reset synchronizers out.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flops  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  lappend scan_flops $scan_inst
}
puts "scan: [llength $scan_flops] flops swapped"
global_connect

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Follow each flop's clock back through clock gates and buffers to its port,
# and note the first clock gate on the way
proc clock_source {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
    } else {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      break
    }
    set net [$clock_input getNet]
  }
  return [list "" $gate]
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
# Flops are ordered in a snake over columns of the die and cut into chains of
# equal length. With scan_by_clock_gate set, the flops behind one clock gate
# follow each other, in the order of the gate's first flop along the snake,
# since a hop between two gated branches meets its hold only across their
# skew. A synchronizer's first stage never ends a chain, since its output
# would then leave the level.
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {round($scan_column_width * $dbu)}]

foreach {clock ports} $scan_chain_ports {
  set members {}
  foreach inst $scan_flops {
    lassign [clock_source $inst] port gate
    if {$port eq $clock} {
      lassign [$inst getLocation] x y
      set column [expr {$x / $column_width}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend members [list $column $key [$inst getName] $inst $gate]
    }
  }
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]

  set gate_rank [dict create]
  set ranked {}
  foreach member $members {
    set gate [expr {$scan_by_clock_gate ? [lindex $member 4] : ""}]
    if {![dict exists $gate_rank $gate]} {
      dict set gate_rank $gate [dict size $gate_rank]
    }
    lappend ranked [linsert $member end [dict get $gate_rank $gate]]
  }
  set members [lsort -integer -index 5 $ranked]
  puts "scan: flops on clock $clock in [dict size $gate_rank] gated and free branches"

  set chain_count [llength $ports]
  set total       [llength $members]
  puts "scan: $total flops on clock $clock in $chain_count chains"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set chain_members [lrange $members $first $last]
    set tail_name [lindex $chain_members end 2]
    if {[string match $sync_first_stage $tail_name]} {
      set chain_members [concat [lrange $chain_members end end] [lrange $chain_members 0 end-1]]
    }

    set bit      [lindex $ports $chain]
    set in_term  [$block findBTerm "scan_in\[$bit\]"]
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$bit"]
      $in_term connect $net
    }
    foreach member $chain_members {
      set inst [lindex $member 3]
      set si [$inst findITerm SI]
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # The RTL ties the scan output low; the chain takes its place
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            $iterm disconnect
          }
        }
      }
      $out_term disconnect
    }
    $out_term connect $net
    puts "scan: chain $bit of $clock holds [llength $chain_members] flops"
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set iterm [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

save_stage scan
