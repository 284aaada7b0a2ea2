{
 "top": "conv_tail",
 "files": [
  "build/idle/rtl/conv_pkg.sv",
  "build/idle/rtl/conv_clock_gate.sv",
  "build/idle/rtl/conv_rf_128x64.sv",
  "build/idle/rtl/conv_tail_fifo.sv",
  "build/idle/rtl/conv_tail_skid.sv",
  "build/idle/rtl/conv_tail_axi_read.sv",
  "build/idle/rtl/conv_tail_axi_write.sv",
  "build/idle/rtl/conv_tail_burst.sv",
  "build/idle/rtl/conv_tail_cmac.sv",
  "build/idle/rtl/conv_tail_fft_port.sv",
  "build/idle/rtl/conv_tail_input.sv",
  "build/idle/rtl/conv_tail_prefetch.sv",
  "build/idle/rtl/conv_tail_sequencer.sv",
  "build/idle/rtl/conv_tail_tout.sv",
  "build/idle/rtl/conv_tail.sv"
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
   "build/idle/rtl/conv_sram_256x128.sv",
   "build/idle/rtl/conv_cluster_config.sv",
   "build/idle/rtl/conv_cluster_queue.sv",
   "build/idle/rtl/conv_cluster_sched.sv",
   "build/idle/rtl/conv_cluster_window.sv",
   "build/idle/rtl/conv_mac_lane.sv",
   "build/idle/rtl/conv_cluster_reduce.sv",
   "build/idle/rtl/conv_cluster.sv",
   "build/idle/rtl/conv_sync.sv",
   "build/idle/rtl/conv_reset_sync.sv",
   "build/idle/rtl/conv_ahb_slave.sv",
   "build/idle/rtl/conv_bus_crossing_hclk.sv",
   "build/idle/rtl/conv_bus_crossing_core.sv",
   "build/idle/rtl/conv_registers.sv",
   "build/idle/rtl/conv_channel_control.sv",
   "build/idle/rtl/conv_input_stage.sv",
   "build/idle/rtl/conv_tag_stage.sv",
   "build/idle/rtl/conv_result_queue.sv",
   "build/idle/rtl/conv_combiner.sv",
   "build/idle/rtl/conv_output_stage.sv",
   "build/idle/rtl/conv_top.sv",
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