name,figure,value
csidma,bench_egress_cycles_per_write,9
csidma,bench_overflow_events,0
csidma,bench_write_rate_gbps,62.76
csidma,cell_area_um2,14075.8
csidma,core_area_um2,23051.5
csidma,die_area_um2,24393.4
csidma,excepted_endpoints,47534
csidma,exceptions,29
csidma,hold_slack_ns,0.011064
csidma,max_delays_ns,1
csidma,period_ns,1
csidma,power_mw,50.2271
csidma,setup_slack_ns,0.034213
csidma,synth_cells,72171
csidma,timed_endpoints,117376
csidma,wire_length_um,617411
csidma_1_3,bench_egress_cycles_per_write,9
csidma_1_3,bench_overflow_events,0
csidma_1_3,bench_write_rate_gbps,62.78
csidma_1_3,cell_area_um2,12334.5
csidma_1_3,core_area_um2,23051.5
csidma_1_3,die_area_um2,24393.4
csidma_1_3,excepted_endpoints,41916
csidma_1_3,exceptions,29
csidma_1_3,hold_slack_ns,0.008982
csidma_1_3,max_delays_ns,1
csidma_1_3,period_ns,1
csidma_1_3,power_mw,49.4244
csidma_1_3,setup_slack_ns,0.034767
csidma_1_3,synth_cells,62091
csidma_1_3,timed_endpoints,103438
csidma_1_3,wire_length_um,588443
csidma_eco,bench_egress_cycles_per_write,9
csidma_eco,bench_overflow_events,0
csidma_eco,bench_write_rate_gbps,62.76
csidma_eco,cell_area_um2,14075.8
csidma_eco,core_area_um2,23051.5
csidma_eco,die_area_um2,24393.4
csidma_eco,excepted_endpoints,47534
csidma_eco,exceptions,29
csidma_eco,hold_slack_ns,0.011063
csidma_eco,max_delays_ns,1
csidma_eco,period_ns,1
csidma_eco,power_mw,50.2275
csidma_eco,setup_slack_ns,0.034213
csidma_eco,synth_cells,72385
csidma_eco,timed_endpoints,117382
csidma_eco,wire_length_um,617723
