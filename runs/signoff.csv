name,figure,value
bin_slice,bench_cycles,5137
bin_slice,bench_markers_behind_steps,2
bin_slice,bench_mask_latency_cycles,5
bin_slice,bench_queue_push_per_pop_pct,103.5
bin_slice,bench_throughput_pct,99.4
bin_slice,bench_tile_count_lowest_pct,98.2
bin_slice,bench_write_errors_captured,51
bin_slice,bench_write_errors_captured_aw_late,8
bin_slice,bench_write_errors_captured_in_stall,16
bin_slice,bench_write_errors_captured_w_late,3
bin_slice,bench_write_rate_pct_always_ready,100
bin_slice,bench_write_rate_pct_aw_1011,74.9
bin_slice,bench_write_rate_pct_both_1011_apart_1,75.1
bin_slice,bench_write_rate_pct_both_1011_apart_2,50
bin_slice,bench_write_rate_pct_both_1011_apart_3,74.9
bin_slice,bench_write_rate_pct_both_1011_together,75.1
bin_slice,bench_write_rate_pct_delayed_17_35,49.5
bin_slice,bench_write_rate_pct_errors_3_ready_100,100
bin_slice,bench_write_rate_pct_errors_3_ready_30_30,22.8
bin_slice,bench_write_rate_pct_errors_3_ready_50_50,38.3
bin_slice,bench_write_rate_pct_errors_3_ready_70_60,53.7
bin_slice,bench_write_rate_pct_errors_5_aw_0001,25
bin_slice,bench_write_rate_pct_errors_5_ready_100,100
bin_slice,bench_write_rate_pct_errors_5_ready_30_30,21
bin_slice,bench_write_rate_pct_errors_5_ready_50_50,34.3
bin_slice,bench_write_rate_pct_errors_5_ready_70_60,49.4
bin_slice,bench_write_rate_pct_errors_5_w_0001,22.3
bin_slice,bench_write_rate_pct_heads_response_1,100
bin_slice,bench_write_rate_pct_heads_response_14,100
bin_slice,bench_write_rate_pct_heads_response_15,100
bin_slice,bench_write_rate_pct_w_1011,75.3
bin_slice,bench_writes_after_limit,262
bin_slice,bench_writes_after_limit_frame_end,982
bin_slice,bench_writes_in_row_always_ready,513
bin_slice,cell_area_um2,2691.61
bin_slice,core_area_um2,9168.49
bin_slice,die_area_um2,10103.8
bin_slice,excepted_endpoints,0
bin_slice,exceptions,4
bin_slice,hold_slack_ns,0.009962
bin_slice,period_ns,0.889
bin_slice,power_mw,62.948
bin_slice,setup_slack_ns,0.092943
bin_slice,synth_cells,17644
bin_slice,timed_endpoints,13364
bin_slice,wire_length_um,150769
bin_slice_1200,bench_cycles,5137
bin_slice_1200,bench_markers_behind_steps,2
bin_slice_1200,bench_mask_latency_cycles,5
bin_slice_1200,bench_queue_push_per_pop_pct,103.5
bin_slice_1200,bench_throughput_pct,99.4
bin_slice_1200,bench_tile_count_lowest_pct,98.2
bin_slice_1200,bench_write_errors_captured,51
bin_slice_1200,bench_write_errors_captured_aw_late,8
bin_slice_1200,bench_write_errors_captured_in_stall,16
bin_slice_1200,bench_write_errors_captured_w_late,3
bin_slice_1200,bench_write_rate_pct_always_ready,100
bin_slice_1200,bench_write_rate_pct_aw_1011,74.9
bin_slice_1200,bench_write_rate_pct_both_1011_apart_1,75.1
bin_slice_1200,bench_write_rate_pct_both_1011_apart_2,50
bin_slice_1200,bench_write_rate_pct_both_1011_apart_3,74.9
bin_slice_1200,bench_write_rate_pct_both_1011_together,75.1
bin_slice_1200,bench_write_rate_pct_delayed_17_35,49.5
bin_slice_1200,bench_write_rate_pct_errors_3_ready_100,100
bin_slice_1200,bench_write_rate_pct_errors_3_ready_30_30,22.8
bin_slice_1200,bench_write_rate_pct_errors_3_ready_50_50,38.3
bin_slice_1200,bench_write_rate_pct_errors_3_ready_70_60,53.7
bin_slice_1200,bench_write_rate_pct_errors_5_aw_0001,25
bin_slice_1200,bench_write_rate_pct_errors_5_ready_100,100
bin_slice_1200,bench_write_rate_pct_errors_5_ready_30_30,21
bin_slice_1200,bench_write_rate_pct_errors_5_ready_50_50,34.3
bin_slice_1200,bench_write_rate_pct_errors_5_ready_70_60,49.4
bin_slice_1200,bench_write_rate_pct_errors_5_w_0001,22.3
bin_slice_1200,bench_write_rate_pct_heads_response_1,100
bin_slice_1200,bench_write_rate_pct_heads_response_14,100
bin_slice_1200,bench_write_rate_pct_heads_response_15,100
bin_slice_1200,bench_write_rate_pct_w_1011,75.3
bin_slice_1200,bench_writes_after_limit,262
bin_slice_1200,bench_writes_after_limit_frame_end,982
bin_slice_1200,bench_writes_in_row_always_ready,513
bin_slice_1200,cell_area_um2,2691.61
bin_slice_1200,core_area_um2,9168.49
bin_slice_1200,die_area_um2,10103.8
bin_slice_1200,excepted_endpoints,0
bin_slice_1200,exceptions,4
bin_slice_1200,hold_slack_ns,0.009962
bin_slice_1200,period_ns,0.833
bin_slice_1200,power_mw,67.1241
bin_slice_1200,setup_slack_ns,0.057287
bin_slice_1200,synth_cells,17644
bin_slice_1200,timed_endpoints,13364
bin_slice_1200,wire_length_um,150769
binner,bench_cycles,5137
binner,bench_markers_behind_steps,2
binner,bench_mask_latency_cycles,5
binner,bench_queue_push_per_pop_pct,103.5
binner,bench_throughput_pct,99.4
binner,bench_tile_count_lowest_pct,98.2
binner,bench_write_errors_captured,51
binner,bench_write_errors_captured_aw_late,8
binner,bench_write_errors_captured_in_stall,16
binner,bench_write_errors_captured_w_late,3
binner,bench_write_rate_pct_always_ready,100
binner,bench_write_rate_pct_aw_1011,74.9
binner,bench_write_rate_pct_both_1011_apart_1,75.1
binner,bench_write_rate_pct_both_1011_apart_2,50
binner,bench_write_rate_pct_both_1011_apart_3,74.9
binner,bench_write_rate_pct_both_1011_together,75.1
binner,bench_write_rate_pct_delayed_17_35,49.5
binner,bench_write_rate_pct_errors_3_ready_100,100
binner,bench_write_rate_pct_errors_3_ready_30_30,22.8
binner,bench_write_rate_pct_errors_3_ready_50_50,38.3
binner,bench_write_rate_pct_errors_3_ready_70_60,53.7
binner,bench_write_rate_pct_errors_5_aw_0001,25
binner,bench_write_rate_pct_errors_5_ready_100,100
binner,bench_write_rate_pct_errors_5_ready_30_30,21
binner,bench_write_rate_pct_errors_5_ready_50_50,34.3
binner,bench_write_rate_pct_errors_5_ready_70_60,49.4
binner,bench_write_rate_pct_errors_5_w_0001,22.3
binner,bench_write_rate_pct_heads_response_1,100
binner,bench_write_rate_pct_heads_response_14,100
binner,bench_write_rate_pct_heads_response_15,100
binner,bench_write_rate_pct_w_1011,75.3
binner,bench_writes_after_limit,262
binner,bench_writes_after_limit_frame_end,982
binner,bench_writes_in_row_always_ready,513
binner,cell_area_um2,4913.82
binner,core_area_um2,72713.3
binner,die_area_um2,72713.3
binner,excepted_endpoints,32
binner,exceptions,12
binner,hold_slack_ns,0.009242
binner,max_delays_ns,5.566
binner,period_ns,0.889
binner,power_mw,289.606
binner,setup_slack_ns,0.080219
binner,synth_cells,23053
binner,timed_endpoints,35702
binner,wire_length_um,362035
binner_1200,bench_cycles,5137
binner_1200,bench_markers_behind_steps,2
binner_1200,bench_mask_latency_cycles,5
binner_1200,bench_queue_push_per_pop_pct,103.5
binner_1200,bench_throughput_pct,99.4
binner_1200,bench_tile_count_lowest_pct,98.2
binner_1200,bench_write_errors_captured,51
binner_1200,bench_write_errors_captured_aw_late,8
binner_1200,bench_write_errors_captured_in_stall,16
binner_1200,bench_write_errors_captured_w_late,3
binner_1200,bench_write_rate_pct_always_ready,100
binner_1200,bench_write_rate_pct_aw_1011,74.9
binner_1200,bench_write_rate_pct_both_1011_apart_1,75.1
binner_1200,bench_write_rate_pct_both_1011_apart_2,50
binner_1200,bench_write_rate_pct_both_1011_apart_3,74.9
binner_1200,bench_write_rate_pct_both_1011_together,75.1
binner_1200,bench_write_rate_pct_delayed_17_35,49.5
binner_1200,bench_write_rate_pct_errors_3_ready_100,100
binner_1200,bench_write_rate_pct_errors_3_ready_30_30,22.8
binner_1200,bench_write_rate_pct_errors_3_ready_50_50,38.3
binner_1200,bench_write_rate_pct_errors_3_ready_70_60,53.7
binner_1200,bench_write_rate_pct_errors_5_aw_0001,25
binner_1200,bench_write_rate_pct_errors_5_ready_100,100
binner_1200,bench_write_rate_pct_errors_5_ready_30_30,21
binner_1200,bench_write_rate_pct_errors_5_ready_50_50,34.3
binner_1200,bench_write_rate_pct_errors_5_ready_70_60,49.4
binner_1200,bench_write_rate_pct_errors_5_w_0001,22.3
binner_1200,bench_write_rate_pct_heads_response_1,100
binner_1200,bench_write_rate_pct_heads_response_14,100
binner_1200,bench_write_rate_pct_heads_response_15,100
binner_1200,bench_write_rate_pct_w_1011,75.3
binner_1200,bench_writes_after_limit,262
binner_1200,bench_writes_after_limit_frame_end,982
binner_1200,bench_writes_in_row_always_ready,513
binner_1200,cell_area_um2,4913.82
binner_1200,core_area_um2,72713.3
binner_1200,die_area_um2,72713.3
binner_1200,excepted_endpoints,32
binner_1200,exceptions,12
binner_1200,hold_slack_ns,0.009242
binner_1200,max_delays_ns,5.566
binner_1200,period_ns,0.833
binner_1200,power_mw,308.805
binner_1200,setup_slack_ns,0.024219
binner_1200,synth_cells,23053
binner_1200,timed_endpoints,35702
binner_1200,wire_length_um,362035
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
