# ============================================================================
# abstract.tcl : partition LEF and timing view for one corner
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
read_timing_libraries [list $corner]
read_db $build_dir/final.odb

# The views are written without the driving cell, which the top adds itself
set ::conv_views       1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set views_dir $build_dir/views
file mkdir $views_dir
write_timing_model -scene $corner $views_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
