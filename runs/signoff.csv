name,figure,value
bin_slice,bench_cycles,5191
bin_slice,bench_mask_latency_cycles,5
bin_slice,bench_throughput_pct,98.4
bin_slice,cell_area_um2,3037.61
bin_slice,core_area_um2,10078.8
bin_slice,die_area_um2,11022.9
bin_slice,excepted_endpoints,0
bin_slice,exceptions,4
bin_slice,hold_slack_ns,0.013692
bin_slice,period_ns,0.889
bin_slice,power_mw,62.8083
bin_slice,setup_slack_ns,0.041518
bin_slice,synth_cells,18099
bin_slice,timed_endpoints,13352
bin_slice,wire_length_um,158907
binner,bench_cycles,5191
binner,bench_mask_latency_cycles,5
binner,bench_throughput_pct,98.4
binner,cell_area_um2,5771.97
binner,core_area_um2,83484.1
binner,die_area_um2,83484.1
binner,excepted_endpoints,8
binner,exceptions,8
binner,hold_slack_ns,0.014486
binner,max_delays_ns,0.444
binner,period_ns,0.889
binner,power_mw,289.358
binner,setup_slack_ns,0.03699
binner,synth_cells,22136
binner,timed_endpoints,35888
binner,wire_length_um,353073
