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
ketou_tmu,cell_area_um2,4171.27
ketou_tmu,core_area_um2,47903.6
ketou_tmu,die_area_um2,48830.6
ketou_tmu,excepted_endpoints,1654
ketou_tmu,exceptions,24
ketou_tmu,hold_slack_ns,0.007601
ketou_tmu,max_delays_ns,0.943
ketou_tmu,period_ns,0.943
ketou_tmu,power_mw,243.298
ketou_tmu,setup_slack_ns,0.019683
ketou_tmu,synth_cells,21408
ketou_tmu,timed_endpoints,20234
ketou_tmu,wire_length_um,284084
tmu_slice,cell_area_um2,2953.5
tmu_slice,core_area_um2,8540.73
tmu_slice,die_area_um2,8948.85
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,4
tmu_slice,hold_slack_ns,0.007285
tmu_slice,period_ns,0.943
tmu_slice,power_mw,55.3757
tmu_slice,setup_slack_ns,0.036899
tmu_slice,synth_cells,14831
tmu_slice,timed_endpoints,16720
tmu_slice,wire_length_um,123135
