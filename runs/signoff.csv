name,figure,value
conv_cluster,bench_head_cycles,512
conv_cluster,bench_latency_max,800
conv_cluster,bench_latency_min,800
conv_cluster,bench_tail_cmac_pct,99
conv_cluster,cell_area_um2,2656.34
conv_cluster,core_area_um2,11592.4
conv_cluster,die_area_um2,11826.9
conv_cluster,excepted_endpoints,0
conv_cluster,exceptions,2
conv_cluster,hold_slack_ns,0.013448
conv_cluster,period_ns,1.01725
conv_cluster,power_mw,22.5074
conv_cluster,setup_slack_ns,0.038297
conv_cluster,synth_cells,15406
conv_cluster,timed_endpoints,12450
conv_cluster,wire_length_um,139821
conv_tail,bench_head_cycles,512
conv_tail,bench_latency_max,800
conv_tail,bench_latency_min,800
conv_tail,bench_tail_cmac_pct,99
conv_tail,cell_area_um2,6991.18
conv_tail,core_area_um2,16029.5
conv_tail,die_area_um2,16465.3
conv_tail,excepted_endpoints,0
conv_tail,exceptions,2
conv_tail,hold_slack_ns,0.007158
conv_tail,period_ns,1.01725
conv_tail,power_mw,51.0062
conv_tail,setup_slack_ns,0.011394
conv_tail,synth_cells,38120
conv_tail,timed_endpoints,36524
conv_tail,wire_length_um,316846
conv_top,bench_head_cycles,512
conv_top,bench_latency_max,800
conv_top,bench_latency_min,800
conv_top,bench_tail_cmac_pct,99
conv_top,cell_area_um2,2415.06
conv_top,core_area_um2,76971.6
conv_top,die_area_um2,77636.8
conv_top,excepted_endpoints,364
conv_top,exceptions,16
conv_top,hold_slack_ns,0.002583
conv_top,max_delays_ns,1
conv_top,period_ns,1.01725
conv_top,power_mw,145.332
conv_top,setup_slack_ns,0.066208
conv_top,synth_cells,9541
conv_top,timed_endpoints,16416
conv_top,wire_length_um,321577
conv_top_revb,bench_head_cycles,512
conv_top_revb,bench_latency_max,800
conv_top_revb,bench_latency_min,800
conv_top_revb,bench_tail_cmac_pct,99
conv_top_revb,cell_area_um2,2421.36
conv_top_revb,core_area_um2,76971.6
conv_top_revb,die_area_um2,77636.8
conv_top_revb,excepted_endpoints,364
conv_top_revb,exceptions,16
conv_top_revb,hold_slack_ns,0.002583
conv_top_revb,max_delays_ns,1
conv_top_revb,period_ns,1.01725
conv_top_revb,power_mw,145.333
conv_top_revb,setup_slack_ns,0.065865
conv_top_revb,synth_cells,9621
conv_top_revb,timed_endpoints,16420
conv_top_revb,wire_length_um,323081
