name,figure,value
conv_cluster,bench_head_cycles,512
conv_cluster,bench_latency_max,800
conv_cluster,bench_latency_min,800
conv_cluster,bench_tail_cmac_pct,99
conv_cluster,cell_area_um2,2676.68
conv_cluster,core_area_um2,11592.4
conv_cluster,die_area_um2,11826.9
conv_cluster,excepted_endpoints,0
conv_cluster,exceptions,2
conv_cluster,hold_slack_ns,0.008915
conv_cluster,period_ns,1.01725
conv_cluster,power_clock_mw,1.08822
conv_cluster,power_combinational_mw,0.50114
conv_cluster,power_internal_mw,3.35173
conv_cluster,power_leakage_mw,0.530752
conv_cluster,power_macro_mw,9.51503
conv_cluster,power_mw,12.9129
conv_cluster,power_release_mw,12.9129
conv_cluster,power_sequential_mw,1.80849
conv_cluster,power_switching_mw,1.0304
conv_cluster,setup_slack_ns,0.037075
conv_cluster,synth_cells,15033
conv_cluster,timed_endpoints,12518
conv_cluster,wire_length_um,140708
conv_tail,bench_head_cycles,512
conv_tail,bench_latency_max,800
conv_tail,bench_latency_min,800
conv_tail,bench_tail_cmac_pct,99
conv_tail,cell_area_um2,7090.24
conv_tail,core_area_um2,16029.5
conv_tail,die_area_um2,16465.3
conv_tail,excepted_endpoints,0
conv_tail,exceptions,2
conv_tail,hold_slack_ns,0.00431
conv_tail,period_ns,1.01725
conv_tail,power_clock_mw,3.60406
conv_tail,power_combinational_mw,0.1939
conv_tail,power_internal_mw,8.91554
conv_tail,power_leakage_mw,0.836608
conv_tail,power_macro_mw,8.33782
conv_tail,power_mw,19.3773
conv_tail,power_release_mw,19.3773
conv_tail,power_sequential_mw,7.24151
conv_tail,power_switching_mw,2.42515
conv_tail,setup_slack_ns,0.030372
conv_tail,synth_cells,38457
conv_tail,timed_endpoints,37372
conv_tail,wire_length_um,331410
conv_top,bench_head_cycles,512
conv_top,bench_latency_max,800
conv_top,bench_latency_min,800
conv_top,bench_tail_cmac_pct,99
conv_top,cell_area_um2,2712.38
conv_top,core_area_um2,76971.6
conv_top,die_area_um2,77636.8
conv_top,excepted_endpoints,364
conv_top,exceptions,16
conv_top,hold_slack_ns,0.003505
conv_top,max_delays_ns,1
conv_top,period_ns,1.01725
conv_top,power_clock_mw,1.93146
conv_top,power_combinational_mw,0.113485
conv_top,power_internal_mw,3.14769
conv_top,power_leakage_mw,0.0260893
conv_top,power_macro_mw,71.0288
conv_top,power_mw,75.408
conv_top,power_release_mw,75.408
conv_top,power_sequential_mw,2.33418
conv_top,power_switching_mw,1.20533
conv_top,power_target_mw,75.408
conv_top,setup_slack_ns,0.057307
conv_top,synth_cells,9517
conv_top,timed_endpoints,16532
conv_top,wire_length_um,349504
conv_top_revb,bench_head_cycles,512
conv_top_revb,bench_latency_max,800
conv_top_revb,bench_latency_min,800
conv_top_revb,bench_tail_cmac_pct,99
conv_top_revb,cell_area_um2,2718.35
conv_top_revb,core_area_um2,76971.6
conv_top_revb,die_area_um2,77636.8
conv_top_revb,excepted_endpoints,364
conv_top_revb,exceptions,16
conv_top_revb,hold_slack_ns,0.003505
conv_top_revb,max_delays_ns,1
conv_top_revb,period_ns,1.01725
conv_top_revb,power_clock_mw,1.93228
conv_top_revb,power_combinational_mw,0.113638
conv_top_revb,power_internal_mw,3.14766
conv_top_revb,power_leakage_mw,0.0261075
conv_top_revb,power_macro_mw,71.0288
conv_top_revb,power_mw,75.4089
conv_top_revb,power_release_mw,75.4089
conv_top_revb,power_sequential_mw,2.33416
conv_top_revb,power_switching_mw,1.20631
conv_top_revb,power_target_mw,75.4089
conv_top_revb,setup_slack_ns,0.057306
conv_top_revb,synth_cells,9580
conv_top_revb,timed_endpoints,16536
conv_top_revb,wire_length_um,351551
