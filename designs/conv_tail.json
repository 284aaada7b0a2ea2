{
 "top": "conv_tail",
 "files": [
  "rtl/conv_pkg.sv",
  "rtl/conv_clock_gate.sv",
  "rtl/conv_rf_128x64.sv",
  "rtl/conv_tail_fifo.sv",
  "rtl/conv_tail_skid.sv",
  "rtl/conv_tail_axi_read.sv",
  "rtl/conv_tail_axi_write.sv",
  "rtl/conv_tail_burst.sv",
  "rtl/conv_tail_cmac.sv",
  "rtl/conv_tail_fft_port.sv",
  "rtl/conv_tail_input.sv",
  "rtl/conv_tail_prefetch.sv",
  "rtl/conv_tail_sequencer.sv",
  "rtl/conv_tail_tout.sv",
  "rtl/conv_tail.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.01725,
   "target_ns": 1.01725
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "conv_tb",
  "files": [
   "rtl/conv_sram_256x128.sv",
   "rtl/conv_cluster_config.sv",
   "rtl/conv_cluster_queue.sv",
   "rtl/conv_cluster_sched.sv",
   "rtl/conv_cluster_window.sv",
   "rtl/conv_mac_lane.sv",
   "rtl/conv_cluster_reduce.sv",
   "rtl/conv_cluster.sv",
   "rtl/conv_sync.sv",
   "rtl/conv_reset_sync.sv",
   "rtl/conv_ahb_slave.sv",
   "rtl/conv_bus_crossing_hclk.sv",
   "rtl/conv_bus_crossing_core.sv",
   "rtl/conv_registers.sv",
   "rtl/conv_channel_control.sv",
   "rtl/conv_input_stage.sv",
   "rtl/conv_tag_stage.sv",
   "rtl/conv_result_queue.sv",
   "rtl/conv_combiner.sv",
   "rtl/conv_output_stage.sv",
   "rtl/conv_top.sv",
   "tb/conv_tb_pkg.sv",
   "tb/tb_ahb_master.sv",
   "tb/tb_axi_dram.sv",
   "tb/tb_fft_engine.sv",
   "tb/tb_scoreboard.sv",
   "tb/conv_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload +tail_idle",
   "+test=reset_core +tail_idle",
   "+test=reset_ahb +tail_idle",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +tail_idle",
   "+test=macro_overwrite +tail_idle",
   "+test=restart_silence +tail_idle",
   "+test=same_channel +tail_idle",
   "+test=axi_reset +tail_idle",
   "+test=tail_late +tail_idle",
   "+test=tail_scaling +tail_idle",
   "+test=random +tail_idle",
   "+test=limits +tail_idle"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_tail"
 },
 "spec": "doc/specification.rst",
 "model": "model/conv_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/conv_tail_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}