# ============================================================================
# conv_cluster_func.sdc : cluster constraints, functional mode
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_period 1017.25
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow leaves scan_en free so that shift paths get hold repair
if {![info exists ::conv_flow]} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without the driving cell, which would count twice at the top
if {![info exists ::conv_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------
# A path between partitions gets 35% of the period in each and 30% on the top's wire
set outside_share [expr {0.65 * $clock_period}]
set outside [at_mean_arrival clk]

# Sample chain, partials, coefficient access
set data_inputs  [get_ports {rst_n smp_in_* cfg_req cfg_op* cfg_channel* cfg_tap* cfg_wdata*}]
set data_outputs [get_ports {smp_out_* part_* cfg_ack cfg_rdata* cfg_clearing cfg_pass_active}]
set_input_delay  {*}$outside -max $outside_share $data_inputs
set_input_delay  {*}$outside -min 0              $data_inputs
set_output_delay {*}$outside -max $outside_share $data_outputs
set_output_delay {*}$outside -min 0              $data_outputs

# Scan ports carry no functional data, so they get a nominal 50 ps here and
# are held to their 1.0 ns budget in shift mode
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max 50 $scan_inputs
set_input_delay  {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 50 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The flow times scan_en from the clock edge, since it settles over many shift cycles
set scan_enable_delay [expr {[info exists ::conv_flow] ? 0.0 : $outside_share}]
set_input_delay  {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay  {*}$outside -min 0                  [get_ports scan_en]
