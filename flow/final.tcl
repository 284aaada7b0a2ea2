# ============================================================================
# final.tcl : fill, extraction and hand-off views
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every threshold needs its own fillers, since a gap takes the implant of
# its neighbours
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
# Extraction
# ----------------------------------------------------------------------------
# The database and the DEF are written first, since extraction drops the
# router's patches.
save_stage final
write_verilog $build_dir/final.v
write_sdc     $build_dir/final.sdc

# The kit has one set of extraction rules, so both corners share the SPEF.
# Timing sees the extraction only once the SPEF is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef
report_stage final
report_clock_skew -include_internal_latency > $build_dir/reports/final_skew.rpt
