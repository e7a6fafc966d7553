name,figure,value
ketou_tmu,bench_fill_cycles_w4_latency1,40
ketou_tmu,bench_fill_cycles_w4_latency21,42
ketou_tmu,bench_fill_cycles_w8_latency1,40
ketou_tmu,bench_fill_cycles_w8_latency8,40
ketou_tmu,bench_hit_latency_cycles,9
ketou_tmu,bench_hit_samples_per_cycle,1
ketou_tmu,bench_hit_window_end_ns,7206
ketou_tmu,bench_hit_window_start_ns,3405
ketou_tmu,bench_throttled_samples_per_cycle_interval0,1
ketou_tmu,bench_throttled_samples_per_cycle_interval1,1
ketou_tmu,bench_throttled_samples_per_cycle_interval255,0.003
ketou_tmu,bench_throttled_samples_per_cycle_interval3,0.333
ketou_tmu,bench_throttled_samples_per_cycle_interval5,0.2
ketou_tmu,cell_area_um2,4590.72
ketou_tmu,core_area_um2,51767.7
ketou_tmu,die_area_um2,52731.5
ketou_tmu,excepted_endpoints,1650
ketou_tmu,exceptions,24
ketou_tmu,hold_slack_ns,0.008748
ketou_tmu,max_delays_ns,0.943
ketou_tmu,period_ns,0.943
ketou_tmu,power_mw,249.202
ketou_tmu,setup_slack_ns,0.012625
ketou_tmu,synth_cells,24106
ketou_tmu,timed_endpoints,22166
ketou_tmu,wire_length_um,302388
tmu_slice,cell_area_um2,3371.99
tmu_slice,core_area_um2,9325.81
tmu_slice,die_area_um2,9752.12
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,4
tmu_slice,hold_slack_ns,0.003825
tmu_slice,period_ns,0.943
tmu_slice,power_mw,56.6945
tmu_slice,setup_slack_ns,0.005664
tmu_slice,synth_cells,19973
tmu_slice,timed_endpoints,16772
tmu_slice,wire_length_um,159758
