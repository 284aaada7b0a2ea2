# ============================================================================
# setup.tcl : libraries, corners and level settings for every stage
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)

source $flow_dir/$level.cfg.tcl

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# ----------------------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------------------
proc read_physical_libraries {} {
  global platform build_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  # Run-time copies with their supply bars clear of the pins (memory_lef.tcl)
  read_lef $build_dir/macros/fakeram_256x128.lef
  read_lef $build_dir/macros/fakeregfile_128x64.lef
  foreach block [env_list BLOCK_LEFS] {
    read_lef $block
  }
}

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at FF, and the typical corner serves the
# hand-off views alone. The memories have a typical view only, so the same
# file serves every corner and the constraints derate it. A library name is
# read once per session, so the other corners get a copy of each single-view
# library under a name of its own, made in the build folder.
proc corner_view {source corner} {
  global build_dir
  if {$corner eq "slow"} {
    return $source
  }
  file mkdir $build_dir/libraries
  set copy $build_dir/libraries/[file rootname [file tail $source]]_$corner.lib
  set input [open $source]
  set text [read $input]
  close $input
  regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)" text
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}

proc read_timing_libraries {{corners {slow fast}}} {
  global platform
  set lib_dir $platform/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach memory {fakeram_256x128 fakeregfile_128x64} {
      read_liberty -corner $corner [corner_view $lib_dir/$memory.lib $corner]
    }
    foreach block_lib [env_list BLOCK_LIBS_[string toupper $corner]] {
      read_liberty -corner $corner [corner_view $block_lib $corner]
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The flow leaves scan_en and scan_mode free, so that shift paths get hold
# repair alongside the functional ones.
proc read_constraints {} {
  global platform
  set ::conv_flow 1
  read_sdc $::env(SDC_FUNC)

  # With scan_en free the shift hops between registers are timed at the
  # functional period. Their setup is moved to five cycles, which covers the
  # 5 ns shift clock, and their hold stays at the launching edge. scan_en
  # settles over many shift cycles and gets the same five. The scan ports
  # keep the functional budget, at which sign-off times them.
  set scan_hops [get_pins -quiet */SI]
  if {[llength $scan_hops] > 0} {
    set_multicycle_path -setup 5 -from [all_registers] -to $scan_hops
    set_multicycle_path -hold  4 -from [all_registers] -to $scan_hops
  }
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] > 0} {
    set_multicycle_path -setup 5 -from $scan_enable
    set_multicycle_path -hold  4 -from $scan_enable
  }

  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A partition's register latency is measured with this cell driving its
# clock ports, as the top's leaf buffers drive them. The latency file records
# it, and the top's clock balance refuses a file measured with another cell.
set clock_port_driver BUFx4_ASAP7_75t_R

# Tiny cells crowd the pins, and the x4 flops have no scan twin
proc set_layout_dont_use {} {
  set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
}

proc set_layout_layers {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# Behind the tree the clocks are propagated, and the port budgets count from
# the mean register arrival
proc load_stage {stage} {
  global build_dir
  read_timing_libraries
  read_db $build_dir/$stage.odb
  source_tool_settings
  set tree_built [expr {$stage ni {floorplan pdn scan place}}]
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layout_dont_use
  set_layout_layers
}

# Clock buffers join no region when the tree builder or the balance makes
# them, and legalization then puts those whose registers stand in a region
# outside it: leaves of the partial stages' registers in the channel came to
# rest 50 um away, in the west column and on the strip above the tail. A
# clock buffer whose loads all lie in one region therefore joins it, from the
# leaves upwards; returns how many joined.
proc join_clock_regions {} {
  global clock_buffers
  set block  [ord::get_db_block]
  set joined 0
  set again  1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getName] ni $clock_buffers} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set group ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load_group [[$iterm getInst] getGroup]
        if {$load_group eq "NULL" || ($group ne "" && [$load_group getName] ne [$group getName])} {
          set group ""
          break
        }
        set group $load_group
      }
      if {$group ne ""} {
        $group addInst $inst
        incr joined
        set again 1
      }
    }
  }
  return $joined
}

# Settings that only the layout tool knows come from the tool layer
set hold_repair_options {}
proc source_tool_settings {} {
  if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_SETTINGS)]
  }
}

proc save_stage {stage} {
  global build_dir
  write_db  $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -corner fast -group_path_count 3 >> $report
  report_design_area >> $report
  set output [open $report a]
  puts $output [threshold_shares]
  close $output
}

# Shares of the standard cells by threshold voltage, taps and fill left out
proc threshold_shares {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {max(1, [dict get $counts R] + [dict get $counts L] + [dict get $counts SL])}]
  set line "cells $total"
  dict for {vt count} $counts {
    append line [format "  %sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
  }
  return $line
}

set_thread_count $::env(THREADS)
