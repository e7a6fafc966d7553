name,figure,value
tmu_slice,bench_fill_cycles_w4_latency1,40
tmu_slice,bench_fill_cycles_w4_latency21,42
tmu_slice,bench_fill_cycles_w8_latency1,40
tmu_slice,bench_fill_cycles_w8_latency8,40
tmu_slice,bench_hit_latency_cycles,9
tmu_slice,bench_hit_samples_per_cycle,1
tmu_slice,bench_hit_window_end_ns,7206
tmu_slice,bench_hit_window_start_ns,3405
tmu_slice,bench_throttled_samples_per_cycle_interval0,1
tmu_slice,bench_throttled_samples_per_cycle_interval1,1
tmu_slice,bench_throttled_samples_per_cycle_interval255,0.003
tmu_slice,bench_throttled_samples_per_cycle_interval3,0.333
tmu_slice,bench_throttled_samples_per_cycle_interval5,0.2
tmu_slice,cell_area_um2,3367.46
tmu_slice,core_area_um2,9369.55
tmu_slice,die_area_um2,9796.8
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,4
tmu_slice,hold_slack_ns,0.009722
tmu_slice,period_ns,0.943
tmu_slice,power_mw,52.613
tmu_slice,setup_slack_ns,0.002564
tmu_slice,synth_cells,20152
tmu_slice,timed_endpoints,16772
tmu_slice,wire_length_um,160818
