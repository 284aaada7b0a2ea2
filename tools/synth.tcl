# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl LEVEL SDC OUT_DIR THREADS RTL_FILES..

lassign $argv level sdc_file out_dir threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first, so flops, tie cells and port buffers default to it. LVT and
# SLVT follow for late paths; the leakage price below keeps SLVT near a fifth
# of the cells, under the 25% budget.
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir  $::env(PLATFORM_DIR)/lef
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]

read_lef -tech    $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x128.lef \
  $lef_dir/fakeregfile_128x64.lef]

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan step adds the SDF cells
# itself. The tiny x1p and xp cells crowd the pins and are left to repair.
set_dont_use [list \
  DFFHQx4_ASAP7_75t_* \
  DFFLQx4_ASAP7_75t_* \
  SDF*_ASAP7_75t_* \
  DHL*_ASAP7_75t_* \
  DLL*_ASAP7_75t_* \
  *x1p*_ASAP7_75t_* \
  *xp*_ASAP7_75t_*]

set_layout_estimate -figures {leak_price 0.25}
set_wire_rc -layers {M2 M3 M4 M5}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the reference and the
# netlist pair register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level -language 1800-2017 {*}$rtl_files
if {$level eq "conv_top"} {
  read_rtl -blackbox conv_cluster -blackbox conv_tail
}

link_design $level
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stay as instantiated, also those whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high

report_results
write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
