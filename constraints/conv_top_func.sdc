# ============================================================================
# conv_top_func.sdc : engine constraints, functional mode
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clock_period     1017.25
set bus_clock_period 2500.0
create_clock -name clk  -period $clock_period     [get_ports clk]
create_clock -name hclk -period $bus_clock_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  75 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves scan_en free so that shift paths get hold repair
if {![info exists ::conv_flow]} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [get_ports {result_* scan_out*}]
set_load 8.0 [get_ports {fft_req_valid fft_req_data* fft_req_last fft_req_inverse fft_rsp_ready}]
set_load 8.0 [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid
                         m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready
                         m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid
                         m_axi_rready}]
set_load 5.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# clk and hclk are asynchronous: every crossing is a synchronizer or held
# handshake data, so each path keeps a 1.0 ns bound and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets assert asynchronously and are released through synchronizers
set_max_delay 1000 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Sample input, west
set_input_delay  {*}$outside -max 400 [get_ports sample_*]
set_input_delay  {*}$outside -min 0   [get_ports sample_*]

# Result output, east
set_output_delay {*}$outside -max 450 [get_ports result_*]
set_output_delay {*}$outside -min 0   [get_ports result_*]

# FFT engine streams, north
set fft_inputs  [get_ports {fft_req_ready fft_rsp_valid fft_rsp_data* fft_rsp_last}]
set fft_outputs [get_ports {fft_req_valid fft_req_data* fft_req_last fft_req_inverse fft_rsp_ready}]
set_input_delay  {*}$outside -max 500 $fft_inputs
set_input_delay  {*}$outside -min 0   $fft_inputs
set_output_delay {*}$outside -max 500 $fft_outputs
set_output_delay {*}$outside -min 0   $fft_outputs

# AXI4 master, north
set axi_inputs  [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid
                            m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid
                            m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready
                            m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid
                            m_axi_rready}]
set_input_delay  {*}$outside -max 550 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 550 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# Scan chains on clk (0 to 22)
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
                                  scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
                                  scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
# Scan ports carry no functional data, so they get a nominal 50 ps here and
# are held to their 1.0 ns budget in shift mode
set_input_delay  {*}$outside -max 50 $core_scan_inputs
set_input_delay  {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 50 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set_input_delay  {*}$outside -max 0 [get_ports scan_en]
set_input_delay  {*}$outside -min 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Bus clock ports
# ----------------------------------------------------------------------------
set bus_outside [at_mean_arrival hclk]

# AHB-Lite slave, south
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot*
                            ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay  {*}$bus_outside -max 1100 $ahb_inputs
set_input_delay  {*}$bus_outside -min 0    $ahb_inputs
set_output_delay {*}$bus_outside -max 1100 $ahb_outputs
set_output_delay {*}$bus_outside -min 0    $ahb_outputs

# Scan chain on hclk (23)
set_input_delay  {*}$bus_outside -max 50 [get_ports {scan_in[23]}]
set_input_delay  {*}$bus_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$bus_outside -max 50 [get_ports {scan_out[23]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[23]}]
