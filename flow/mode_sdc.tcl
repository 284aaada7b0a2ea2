# ============================================================================
# mode_sdc.tcl : hand-off constraints of one mode
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set mode      $::env(VIEW_MODE)
set view_name $::env(VIEW_NAME)
set corners   {slow typical fast}

read_timing_libraries $corners
read_db $view_name.odb
foreach corner $corners {
  read_spef -corner $corner ${view_name}_$corner.spef
}

# The constraints are read as sign-off reads them, without the flow's free
# scan_en and scan multicycles. Port budgets then count from the extracted
# clock arrival at every corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
write_sdc ${view_name}_$mode.sdc
