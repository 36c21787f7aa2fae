name,figure,value
flt,bench_budget_engine_busy_pct,98.4
flt,bench_budget_learn_drops,0
flt,bench_budget_queue_peak,1
flt,bench_engine_busy_pct,69.7
flt,bench_lane_dropped,12
flt,bench_lane_requests,40
flt,bench_lane_written,28
flt,bench_latency_max_cycles,12
flt,bench_latency_min_cycles,12
flt,bench_learn_drops,0
flt,bench_lookup_mlps,595.2
flt,bench_miss_pct,12.5
flt,bench_queue_peak,1
flt,bench_refresh_aged_out_hit,0
flt,bench_refresh_burst_dropped,0
flt,bench_refresh_burst_requests,4040
flt,bench_refresh_burst_written,4040
flt,bench_refresh_hits_lost,0
flt,bench_refresh_written,7209
flt,cell_area_um2,8430.65
flt,core_area_um2,60767.8
flt,die_area_um2,61859.8
flt,excepted_endpoints,0
flt,exceptions,2
flt,hold_slack_ns,0.006906
flt,latency_spread_cycles,0
flt,period_ns,0.84
flt,power_mw,142.203
flt,setup_slack_ns,0.04894
flt,synth_cells,39800
flt,timed_endpoints,52268
flt,wire_length_um,734905
flt_area,bench_budget_engine_busy_pct,98.4
flt_area,bench_budget_learn_drops,0
flt_area,bench_budget_queue_peak,1
flt_area,bench_engine_busy_pct,69.7
flt_area,bench_hotbank_dropped,260
flt_area,bench_hotbank_hit_aged_out,0
flt_area,bench_hotbank_limit3_dropped,16
flt_area,bench_hotbank_limit3_early,0
flt_area,bench_hotbank_limit3_requests,48
flt_area,bench_hotbank_requests,512
flt_area,bench_lane_dropped,12
flt_area,bench_lane_requests,40
flt_area,bench_lane_written,28
flt_area,bench_latency_max_cycles,12
flt_area,bench_latency_min_cycles,12
flt_area,bench_learn_drops,0
flt_area,bench_lookup_mlps,595.2
flt_area,bench_miss_pct,12.5
flt_area,bench_queue_peak,1
flt_area,bench_refresh_aged_out_hit,0
flt_area,bench_refresh_burst_dropped,0
flt_area,bench_refresh_burst_requests,4040
flt_area,bench_refresh_burst_written,4040
flt_area,bench_refresh_hits_lost,0
flt_area,bench_refresh_written,7209
flt_area,cell_area_um2,8249.41
flt_area,core_area_um2,60767.8
flt_area,die_area_um2,61859.8
flt_area,excepted_endpoints,0
flt_area,exceptions,2
flt_area,hold_slack_ns,0.007677
flt_area,latency_spread_cycles,0
flt_area,period_ns,0.84
flt_area,power_mw,142.174
flt_area,setup_slack_ns,0.039038
flt_area,synth_cells,40177
flt_area,timed_endpoints,52508
flt_area,wire_length_um,724426
flt_eco1,bench_budget_engine_busy_pct,98.4
flt_eco1,bench_budget_learn_drops,0
flt_eco1,bench_budget_queue_peak,1
flt_eco1,bench_engine_busy_pct,69.7
flt_eco1,bench_hotbank_dropped,260
flt_eco1,bench_hotbank_hit_aged_out,0
flt_eco1,bench_hotbank_limit3_dropped,16
flt_eco1,bench_hotbank_limit3_early,0
flt_eco1,bench_hotbank_limit3_requests,48
flt_eco1,bench_hotbank_requests,512
flt_eco1,bench_lane_dropped,12
flt_eco1,bench_lane_requests,40
flt_eco1,bench_lane_written,28
flt_eco1,bench_latency_max_cycles,12
flt_eco1,bench_latency_min_cycles,12
flt_eco1,bench_learn_drops,0
flt_eco1,bench_lookup_mlps,595.2
flt_eco1,bench_miss_pct,12.5
flt_eco1,bench_queue_peak,1
flt_eco1,bench_refresh_aged_out_hit,0
flt_eco1,bench_refresh_burst_dropped,0
flt_eco1,bench_refresh_burst_requests,4040
flt_eco1,bench_refresh_burst_written,4040
flt_eco1,bench_refresh_hits_lost,0
flt_eco1,bench_refresh_written,7209
flt_eco1,cell_area_um2,8479.95
flt_eco1,core_area_um2,60767.8
flt_eco1,die_area_um2,61859.8
flt_eco1,excepted_endpoints,0
flt_eco1,exceptions,2
flt_eco1,hold_slack_ns,0.00603
flt_eco1,latency_spread_cycles,0
flt_eco1,period_ns,0.84
flt_eco1,power_mw,142.352
flt_eco1,setup_slack_ns,0.045567
flt_eco1,synth_cells,40177
flt_eco1,timed_endpoints,52508
flt_eco1,wire_length_um,738512
flt_eco2,bench_budget_engine_busy_pct,98.1
flt_eco2,bench_budget_learn_drops,0
flt_eco2,bench_budget_queue_peak,1
flt_eco2,bench_engine_busy_pct,69.6
flt_eco2,bench_hotbank_dropped,260
flt_eco2,bench_hotbank_hit_aged_out,0
flt_eco2,bench_hotbank_limit3_dropped,16
flt_eco2,bench_hotbank_limit3_early,0
flt_eco2,bench_hotbank_limit3_requests,48
flt_eco2,bench_hotbank_requests,512
flt_eco2,bench_lane_dropped,12
flt_eco2,bench_lane_full_merges,4
flt_eco2,bench_lane_requests,40
flt_eco2,bench_lane_written,28
flt_eco2,bench_latency_max_cycles,12
flt_eco2,bench_latency_min_cycles,12
flt_eco2,bench_learn_drops,0
flt_eco2,bench_limit_deletes,65
flt_eco2,bench_limit_late_deletes,0
flt_eco2,bench_lookup_mlps,595.2
flt_eco2,bench_miss_pct,12.5
flt_eco2,bench_queue_peak,1
flt_eco2,bench_refresh_aged_out_hit,0
flt_eco2,bench_refresh_burst_dropped,0
flt_eco2,bench_refresh_burst_requests,4040
flt_eco2,bench_refresh_burst_written,4040
flt_eco2,bench_refresh_hits_lost,0
flt_eco2,bench_refresh_written,7229
flt_eco2,cell_area_um2,8334.67
flt_eco2,core_area_um2,60767.8
flt_eco2,die_area_um2,61859.8
flt_eco2,excepted_endpoints,0
flt_eco2,exceptions,2
flt_eco2,hold_slack_ns,0.007794
flt_eco2,latency_spread_cycles,0
flt_eco2,period_ns,0.84
flt_eco2,power_mw,142.407
flt_eco2,setup_slack_ns,0.03122
flt_eco2,synth_cells,41354
flt_eco2,timed_endpoints,52900
flt_eco2,wire_length_um,732148
flt_speed,bench_budget_engine_busy_pct,98.1
flt_speed,bench_budget_learn_drops,0
flt_speed,bench_budget_queue_peak,1
flt_speed,bench_engine_busy_pct,69.6
flt_speed,bench_hotbank_dropped,260
flt_speed,bench_hotbank_hit_aged_out,0
flt_speed,bench_hotbank_limit3_dropped,16
flt_speed,bench_hotbank_limit3_early,0
flt_speed,bench_hotbank_limit3_requests,48
flt_speed,bench_hotbank_requests,512
flt_speed,bench_lane_dropped,12
flt_speed,bench_lane_full_merges,4
flt_speed,bench_lane_requests,40
flt_speed,bench_lane_written,28
flt_speed,bench_latency_max_cycles,12
flt_speed,bench_latency_min_cycles,12
flt_speed,bench_learn_drops,0
flt_speed,bench_limit_deletes,65
flt_speed,bench_limit_late_deletes,0
flt_speed,bench_lookup_mlps,649.4
flt_speed,bench_miss_pct,12.5
flt_speed,bench_queue_peak,1
flt_speed,bench_refresh_aged_out_hit,0
flt_speed,bench_refresh_burst_dropped,0
flt_speed,bench_refresh_burst_requests,4040
flt_speed,bench_refresh_burst_written,4040
flt_speed,bench_refresh_hits_lost,0
flt_speed,bench_refresh_written,7229
flt_speed,cell_area_um2,8345.07
flt_speed,core_area_um2,60767.8
flt_speed,die_area_um2,61859.8
flt_speed,excepted_endpoints,0
flt_speed,exceptions,2
flt_speed,hold_slack_ns,0.00787
flt_speed,latency_spread_cycles,0
flt_speed,period_ns,0.77
flt_speed,power_mw,155.264
flt_speed,setup_slack_ns,0.009957
flt_speed,synth_cells,41288
flt_speed,timed_endpoints,52900
flt_speed,wire_length_um,720920
flt_speed_eco,bench_ageing_off_ageouts_counted,0
flt_speed_eco,bench_ageing_off_deletes,0
flt_speed_eco,bench_ageing_off_kept_over_limit,0
flt_speed_eco,bench_ageing_off_limit_deletes,320
flt_speed_eco,bench_ageing_write_wrong_read,0
flt_speed_eco,bench_ageing_write_wrong_status,0
flt_speed_eco,bench_ageing_zero_read,0
flt_speed_eco,bench_ageing_zero_status,0
flt_speed_eco,bench_budget_engine_busy_pct,98.1
flt_speed_eco,bench_budget_learn_drops,0
flt_speed_eco,bench_budget_queue_peak,1
flt_speed_eco,bench_engine_busy_pct,69.6
flt_speed_eco,bench_held_hit_due_a,2
flt_speed_eco,bench_held_hit_due_b,2
flt_speed_eco,bench_held_hit_early_a,0
flt_speed_eco,bench_held_hit_early_b,0
flt_speed_eco,bench_held_hit_others_aged_a,0
flt_speed_eco,bench_held_hit_others_aged_b,0
flt_speed_eco,bench_hotbank_dropped,260
flt_speed_eco,bench_hotbank_hit_aged_out,0
flt_speed_eco,bench_hotbank_limit3_dropped,16
flt_speed_eco,bench_hotbank_limit3_early,0
flt_speed_eco,bench_hotbank_limit3_requests,48
flt_speed_eco,bench_hotbank_requests,512
flt_speed_eco,bench_lane_dropped,12
flt_speed_eco,bench_lane_full_merges,4
flt_speed_eco,bench_lane_requests,40
flt_speed_eco,bench_lane_written,28
flt_speed_eco,bench_latency_max_cycles,12
flt_speed_eco,bench_latency_min_cycles,12
flt_speed_eco,bench_learn_drops,0
flt_speed_eco,bench_limit_deletes,65
flt_speed_eco,bench_limit_late_deletes,0
flt_speed_eco,bench_lookup_mlps,649.4
flt_speed_eco,bench_miss_pct,12.5
flt_speed_eco,bench_queue_peak,1
flt_speed_eco,bench_refresh_aged_out_hit,0
flt_speed_eco,bench_refresh_burst_dropped,0
flt_speed_eco,bench_refresh_burst_requests,4040
flt_speed_eco,bench_refresh_burst_written,4040
flt_speed_eco,bench_refresh_hits_lost,0
flt_speed_eco,bench_refresh_written,7229
flt_speed_eco,cell_area_um2,8370.8
flt_speed_eco,core_area_um2,60767.8
flt_speed_eco,die_area_um2,61859.8
flt_speed_eco,excepted_endpoints,0
flt_speed_eco,exceptions,2
flt_speed_eco,hold_slack_ns,0.006717
flt_speed_eco,latency_spread_cycles,0
flt_speed_eco,period_ns,0.77
flt_speed_eco,power_mw,155.508
flt_speed_eco,setup_slack_ns,0.033554
flt_speed_eco,synth_cells,40971
flt_speed_eco,timed_endpoints,52896
flt_speed_eco,wire_length_um,739878
