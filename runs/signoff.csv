name,figure,value
bin_slice,bench_cycles,5137
bin_slice,bench_mask_latency_cycles,5
bin_slice,bench_one_slice_throughput_pct,96.5
bin_slice,bench_throughput_pct,99.4
bin_slice,cell_area_um2,2666.01
bin_slice,core_area_um2,9168.49
bin_slice,die_area_um2,10103.8
bin_slice,excepted_endpoints,0
bin_slice,exceptions,4
bin_slice,hold_slack_ns,0.010366
bin_slice,period_ns,0.889
bin_slice,power_mw,62.8578
bin_slice,setup_slack_ns,0.065971
bin_slice,synth_cells,16720
bin_slice,timed_endpoints,13364
bin_slice,wire_length_um,148714
binner,bench_cycles,5137
binner,bench_mask_latency_cycles,5
binner,bench_one_slice_throughput_pct,96.5
binner,bench_throughput_pct,99.4
binner,cell_area_um2,4868.54
binner,core_area_um2,72713.3
binner,die_area_um2,72713.3
binner,excepted_endpoints,8
binner,exceptions,8
binner,hold_slack_ns,0.009371
binner,max_delays_ns,0.444
binner,period_ns,0.889
binner,power_mw,289.02
binner,setup_slack_ns,0.013274
binner,synth_cells,22345
binner,timed_endpoints,35952
binner,wire_length_um,353247
binner_eco,bench_cycles,5137
binner_eco,bench_mask_latency_cycles,5
binner_eco,bench_one_slice_throughput_pct,96.5
binner_eco,bench_throughput_pct,99.4
binner_eco,cell_area_um2,4875.62
binner_eco,core_area_um2,72713.3
binner_eco,die_area_um2,72713.3
binner_eco,excepted_endpoints,8
binner_eco,exceptions,8
binner_eco,hold_slack_ns,0.009656
binner_eco,max_delays_ns,0.444
binner_eco,period_ns,0.889
binner_eco,power_mw,289.026
binner_eco,setup_slack_ns,0.013279
binner_eco,synth_cells,22309
binner_eco,timed_endpoints,35968
binner_eco,wire_length_um,354741
