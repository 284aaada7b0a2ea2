# ============================================================================
# place.tcl : timing-driven placement with design and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_stage scan

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/spares.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# repair_design also builds the scan_en tree, which the swap left as one net
# with a load at every flop. Long nets get repeaters here, before timing
# repair, which otherwise strings weak inverters along them.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
