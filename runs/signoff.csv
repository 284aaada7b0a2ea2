name,figure,value
conv_cluster,bench_head_cycles,512
conv_cluster,bench_latency_max,800
conv_cluster,bench_latency_min,800
conv_cluster,bench_tail_cmac_pct,99
conv_cluster,cell_area_um2,2804.59
conv_cluster,core_area_um2,11592.4
conv_cluster,die_area_um2,11826.9
conv_cluster,excepted_endpoints,0
conv_cluster,exceptions,2
conv_cluster,hold_slack_ns,0.011203
conv_cluster,period_ns,1.01725
conv_cluster,power_mw,22.8792
conv_cluster,setup_slack_ns,0.051235
conv_cluster,synth_cells,15406
conv_cluster,timed_endpoints,12508
conv_cluster,wire_length_um,141783
conv_tail,bench_head_cycles,512
conv_tail,bench_latency_max,800
conv_tail,bench_latency_min,800
conv_tail,bench_tail_cmac_pct,99
conv_tail,cell_area_um2,7028.23
conv_tail,core_area_um2,16029.5
conv_tail,die_area_um2,16465.3
conv_tail,excepted_endpoints,0
conv_tail,exceptions,2
conv_tail,hold_slack_ns,0.006877
conv_tail,period_ns,1.01725
conv_tail,power_mw,50.9559
conv_tail,setup_slack_ns,0.009656
conv_tail,synth_cells,37903
conv_tail,timed_endpoints,36628
conv_tail,wire_length_um,325380
conv_top,bench_head_cycles,512
conv_top,bench_latency_max,800
conv_top,bench_latency_min,800
conv_top,bench_tail_cmac_pct,99
conv_top,cell_area_um2,2660.22
conv_top,core_area_um2,76971.6
conv_top,die_area_um2,77636.8
conv_top,excepted_endpoints,364
conv_top,exceptions,16
conv_top,hold_slack_ns,0.010726
conv_top,max_delays_ns,1
conv_top,period_ns,1.01725
conv_top,power_mw,147.088
conv_top,setup_slack_ns,0.059582
conv_top,synth_cells,9518
conv_top,timed_endpoints,16526
conv_top,wire_length_um,335763
conv_top_revb,bench_head_cycles,512
conv_top_revb,bench_latency_max,800
conv_top_revb,bench_latency_min,800
conv_top_revb,bench_tail_cmac_pct,99
conv_top_revb,cell_area_um2,2665.78
conv_top_revb,core_area_um2,76971.6
conv_top_revb,die_area_um2,77636.8
conv_top_revb,excepted_endpoints,364
conv_top_revb,exceptions,16
conv_top_revb,hold_slack_ns,0.010725
conv_top_revb,max_delays_ns,1
conv_top_revb,period_ns,1.01725
conv_top_revb,power_mw,147.089
conv_top_revb,setup_slack_ns,0.0619
conv_top_revb,synth_cells,9607
conv_top_revb,timed_endpoints,16530
conv_top_revb,wire_length_um,337505
