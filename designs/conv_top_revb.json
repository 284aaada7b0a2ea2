{
 "top": "conv_top",
 "files": [
  "build/eco/rtl/conv_pkg.sv",
  "build/eco/rtl/conv_clock_gate.sv",
  "build/eco/rtl/conv_sram_256x128.sv",
  "build/eco/rtl/conv_cluster_config.sv",
  "build/eco/rtl/conv_cluster_queue.sv",
  "build/eco/rtl/conv_cluster_sched.sv",
  "build/eco/rtl/conv_cluster_window.sv",
  "build/eco/rtl/conv_mac_lane.sv",
  "build/eco/rtl/conv_cluster_reduce.sv",
  "build/eco/rtl/conv_cluster.sv",
  "build/eco/rtl/conv_rf_128x64.sv",
  "build/eco/rtl/conv_tail_fifo.sv",
  "build/eco/rtl/conv_tail_skid.sv",
  "build/eco/rtl/conv_tail_axi_read.sv",
  "build/eco/rtl/conv_tail_axi_write.sv",
  "build/eco/rtl/conv_tail_burst.sv",
  "build/eco/rtl/conv_tail_cmac.sv",
  "build/eco/rtl/conv_tail_fft_port.sv",
  "build/eco/rtl/conv_tail_input.sv",
  "build/eco/rtl/conv_tail_prefetch.sv",
  "build/eco/rtl/conv_tail_sequencer.sv",
  "build/eco/rtl/conv_tail_tout.sv",
  "build/eco/rtl/conv_tail.sv",
  "build/eco/rtl/conv_sync.sv",
  "build/eco/rtl/conv_reset_sync.sv",
  "build/eco/rtl/conv_ahb_slave.sv",
  "build/eco/rtl/conv_bus_crossing_hclk.sv",
  "build/eco/rtl/conv_bus_crossing_core.sv",
  "build/eco/rtl/conv_registers.sv",
  "build/eco/rtl/conv_channel_control.sv",
  "build/eco/rtl/conv_input_stage.sv",
  "build/eco/rtl/conv_tag_stage.sv",
  "build/eco/rtl/conv_result_queue.sv",
  "build/eco/rtl/conv_combiner.sv",
  "build/eco/rtl/conv_output_stage.sv",
  "build/eco/rtl/conv_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.01725,
   "target_ns": 1.01725
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "conv_tb",
  "files": [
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
   "+test=workload +revision=B +tail_idle",
   "+test=reset_core +revision=B +tail_idle",
   "+test=reset_ahb +revision=B +tail_idle",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +revision=B +tail_idle",
   "+test=macro_overwrite +revision=B +tail_idle",
   "+test=restart_silence +revision=B +tail_idle",
   "+test=same_channel +revision=B +tail_idle",
   "+test=axi_reset +revision=B +tail_idle",
   "+test=tail_late +revision=B +tail_idle",
   "+test=tail_scaling +revision=B +tail_idle",
   "+test=random +revision=B +tail_idle",
   "+test=limits +revision=B +tail_idle"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/conv_model.py",
 "macros": [
  "conv_cluster",
  "conv_tail",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/conv_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_head_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}