# ============================================================================
# synth_units.tcl : synthesis of one level with every module kept
# ============================================================================
# gatesyn tools/synth_units.tcl LEVEL SDC OUT_DIR THREADS RTL_FILES..

# Cells are grouped into the modules after a flat optimisation, so the
# netlist and its totals are those of synth.tcl.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]

report_cell_usage > $out_dir/units.rpt
