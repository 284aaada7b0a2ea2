# ============================================================================
# conv_tail_shift.sdc : tail constraints, scan shift mode
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_period 5000.0
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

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

# The register file has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------
# Shift paths leave the top 1.0 ns at each port, as its own ports have
set outside_share 1000.0
set outside [at_mean_arrival clk]

# Samples, tail samples, configuration, memory and transform streams
set data_inputs  [get_ports {rst_n tin_* cfg_enable* cfg_partitions* cfg_dram_base*
                             m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid
                             m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                             fft_req_ready fft_rsp_valid fft_rsp_data* fft_rsp_last}]
set data_outputs [get_ports {tout_* cfg_axi_error cfg_cmac_cycles* cfg_cmac_count*
                             m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid
                             m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready
                             m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid
                             m_axi_rready
                             fft_req_valid fft_req_data* fft_req_last fft_req_inverse fft_rsp_ready}]
set data_outputs [concat $data_outputs [get_ports -quiet tail_idle]]
set_input_delay  {*}$outside -max $outside_share $data_inputs
set_input_delay  {*}$outside -min 0              $data_inputs
set_output_delay {*}$outside -max $outside_share $data_outputs
set_output_delay {*}$outside -min 0              $data_outputs

# Scan
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max $outside_share $scan_inputs
set_input_delay  {*}$outside -min 0              $scan_inputs
set_output_delay {*}$outside -max $outside_share $scan_outputs
set_output_delay {*}$outside -min 0              $scan_outputs
