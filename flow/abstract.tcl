# ============================================================================
# abstract.tcl : partition LEF and timing view for one corner
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_STAGE)
read_timing_libraries [list $corner]
read_db $build_dir/$stage.odb

# The views are written without the driving cell, which the top adds itself
set ::conv_views 1
if {$stage ni {floorplan pdn scan place}} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage ni {floorplan pdn scan place}} {
  set_propagated_clock [all_clocks]
}
set_layout_layers
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -scene $corner $build_dir/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
