name,figure,value
bin_slice,bench_cycles,5137
bin_slice,bench_mask_latency_cycles,5
bin_slice,bench_throughput_pct,99.4
bin_slice,cell_area_um2,2780.41
bin_slice,core_area_um2,9385.03
bin_slice,die_area_um2,10320.3
bin_slice,excepted_endpoints,0
bin_slice,exceptions,4
bin_slice,hold_slack_ns,0.010777
bin_slice,period_ns,0.889
bin_slice,power_mw,62.8149
bin_slice,setup_slack_ns,0.035787
bin_slice,synth_cells,16909
bin_slice,timed_endpoints,13364
bin_slice,wire_length_um,150458
binner,bench_cycles,5137
binner,bench_mask_latency_cycles,5
binner,bench_throughput_pct,99.4
binner,cell_area_um2,5910.86
binner,core_area_um2,72713.3
binner,die_area_um2,72713.3
binner,excepted_endpoints,8
binner,exceptions,8
binner,hold_slack_ns,0.009636
binner,max_delays_ns,0.444
binner,period_ns,0.889
binner,power_mw,290.005
binner,setup_slack_ns,0.003067
binner,synth_cells,22374
binner,timed_endpoints,35952
binner,wire_length_um,429056
