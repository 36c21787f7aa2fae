name,figure,value
flt,bench_engine_busy_pct,69.7
flt,bench_latency_max_cycles,12
flt,bench_latency_min_cycles,12
flt,bench_learn_drops,0
flt,bench_lookup_mlps,595.2
flt,bench_miss_pct,12.5
flt,bench_queue_peak,1
flt,cell_area_um2,7959.75
flt,core_area_um2,60767.8
flt,die_area_um2,61859.8
flt,excepted_endpoints,0
flt,exceptions,2
flt,hold_slack_ns,0.001924
flt,latency_spread_cycles,0
flt,period_ns,0.84
flt,power_mw,140.156
flt,setup_slack_ns,0.012615
flt,synth_cells,34275
flt,timed_endpoints,47444
flt,wire_length_um,718769
