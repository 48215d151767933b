name,figure,value
csidma,bench_egress_cycles_per_write,9
csidma,bench_overflow_events,0
csidma,bench_write_rate_gbps,62.78
csidma,cell_area_um2,12334.5
csidma,core_area_um2,23051.5
csidma,die_area_um2,24393.4
csidma,excepted_endpoints,41916
csidma,exceptions,29
csidma,hold_slack_ns,0.008977
csidma,max_delays_ns,1
csidma,period_ns,1
csidma,power_mw,49.3762
csidma,setup_slack_ns,0.034885
csidma,synth_cells,61816
csidma,timed_endpoints,103412
csidma,wire_length_um,560498
