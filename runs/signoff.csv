name,figure,value
conv_cluster,bench_head_cycles,512
conv_cluster,bench_latency_max,800
conv_cluster,bench_latency_min,800
conv_cluster,bench_tail_cmac_pct,99
conv_cluster,cell_area_um2,2716.2
conv_cluster,core_area_um2,11592.4
conv_cluster,die_area_um2,11826.9
conv_cluster,excepted_endpoints,0
conv_cluster,exceptions,2
conv_cluster,hold_slack_ns,0.009593
conv_cluster,period_ns,1.01725
conv_cluster,power_mw,22.5793
conv_cluster,setup_slack_ns,0.016797
conv_cluster,synth_cells,15406
conv_cluster,timed_endpoints,12450
conv_cluster,wire_length_um,140609
