# ============================================================================
# final.tcl : fill, outputs and figures of an ECO
# ============================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_layout $build_dir/edit.odb
set output_name $build_dir/$::env(ECO_NAME)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The same fillers as the base layout, one set for each threshold
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_db      $output_name.odb
write_def     $output_name.def
write_verilog $output_name.v
write_sdc     $output_name.sdc

# ----------------------------------------------------------------------------
# Slack after
# ----------------------------------------------------------------------------
time_layout $output_name.spef
set design_after [format %.1f [sta::worst_slack -max]]

set report $build_dir/reports/final.rpt
set output [open $report w]
close $output
dict for {name patterns} $slack_pins {
  report_checks -to [get_pins $patterns] -path_delay max -corner slow -fields {slew cap fanout} >> $report
}
report_checks -to [get_pins $own_pins] -path_delay min -corner fast >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report

set figures $build_dir/reports/figures.txt
set output [open $figures a]
dict for {name patterns} $slack_pins {
  puts $output [format "%-24s %s" ${name}_slack_after [worst_setup_slack $patterns]]
}
puts $output [format "%-24s %s" design_slack_after $design_after]
puts $output [format "%-24s %s" design_hold_after [format %.1f [sta::worst_slack -min]]]
close $output

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set input [open $figures]
set text [read $input]
close $input
regexp {cells_added\s+(\d+)} $text -> cells_added
regexp {cells_moved\s+(\d+)} $text -> cells_moved
puts $text
# Over a limit the layout stays for a look, but the database goes, so that
# make does not take the stage as done
if {$cells_added > $cells_added_limit || $cells_moved > $cells_moved_limit} {
  file delete $output_name.odb
  error "eco: $cells_added cells added and $cells_moved moved, over the limits of $cells_added_limit and $cells_moved_limit"
}
