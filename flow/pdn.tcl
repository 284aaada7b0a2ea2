# ============================================================================
# pdn.tcl : power grid from the rails to the level's top layer
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, vertical straps on M5, and on the upper levels
# horizontal M6 and vertical M7. The level's supply pins are its top straps.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset 1.500
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$grid_top_layer in {M6 M7}} {
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $upper_strap_pitch -offset 1.512
  add_pdn_connect -grid core -layers {M5 M6}
}
if {$grid_top_layer eq "M7"} {
  # Vias between M6 and M7 at the default pitch break the V6 spacing rule
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_strap_pitch -offset 2.016
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# ----------------------------------------------------------------------------
# Straps on the partitions' load lines
# ----------------------------------------------------------------------------
# The drop check loads each supply pin of a partition at one point, the
# middle of its pins' extent, so a tail pin takes 17 mA into one spot of
# its 0.288 um strap. Straps one layer up straddle that line: two M7 pairs
# across the tail's M6 pins, one M6 pair across the clusters' M5 pins.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_low   [expr {double([$core yMin]) / $dbu}]

set load_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $block_supply_layers $master]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach net {VDD VSS} {
    set box [[$inst findITerm $net] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / (4.0 * $dbu)}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / (4.0 * $dbu)}]
  }
  if {[dict get $block_supply_layers $master] eq "M6"} {
    dict set load_lines [list M7 [expr {round($sum_x / 0.008) * 0.008}]] $inst
  } else {
    dict set load_lines [list M6 [expr {round($sum_y / 0.008) * 0.008}]] $inst
  }
}

foreach line [dict keys $load_lines] {
  lassign $line layer centre
  puts [format "pdn: %s straps on the load line at %.3f um" $layer $centre]
  if {$layer eq "M7" && $grid_top_layer eq "M7"} {
    set step [expr {0.544 + 0.128}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch [expr {2 * $step}] \
      -number_of_straps 2 -starts_with GROUND -offset [expr {$centre - 1.5 * $step - $core_left}]
  } elseif {$layer eq "M6"} {
    set step [expr {$m6_strap_width + 0.096}]
    add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $upper_strap_pitch \
      -number_of_straps 1 -starts_with GROUND -offset [expr {$centre - 0.5 * $step - $core_low}]
  }
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The memories carry their supplies on M4 bars, which the core straps cross:
# M5 over upright memories, M6 over turned ones, whose bars run north.
set upright_memories {}
set turned_memories  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned_memories [$master getName]
  } else {
    lappend upright_memories [$master getName]
  }
}

set memory_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {[llength $upright_memories] > 0} {
  define_pdn_grid -name memories_upright -voltage_domains CORE -macro -grid_over_boundary \
    -cells [lsort -unique $upright_memories] -orient {R0 MY MX R180} -halo $memory_halo
  add_pdn_connect -grid memories_upright -layers {M4 M5}
}
if {[llength $turned_memories] > 0} {
  define_pdn_grid -name memories_turned -voltage_domains CORE -macro -grid_over_boundary \
    -cells [lsort -unique $turned_memories] -orient {R90 R270 MXR90 MYR90} -halo $memory_halo
  add_pdn_connect -grid memories_turned -layers {M4 M6}
}

# Partitions bring their own grid up to their top layer; the top's straps
# cross them one layer higher.
foreach {block_master block_layer} $block_supply_layers {
  set upper [expr {$block_layer eq "M5" ? "M6" : "M7"}]
  define_pdn_grid -name grid_$block_master -voltage_domains CORE -macro -cells $block_master -grid_over_boundary
  if {$upper eq "M7"} {
    add_pdn_connect -grid grid_$block_master -layers [list $block_layer $upper] -cut_pitch {0.078 0.078}
  } else {
    add_pdn_connect -grid grid_$block_master -layers [list $block_layer $upper]
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
