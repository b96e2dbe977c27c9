name,figure,value
affine_mc,bench_busy_end_ns,7045.8
affine_mc,bench_busy_start_ns,1268.9
affine_mc,bench_hit_latency_cycles,26
affine_mc,bench_idle_end_ns,10523.9
affine_mc,bench_idle_start_ns,8423.9
affine_mc,bench_miss_subblock_cycles,7.375
affine_mc,bench_miss_wide_unit_subblock_cycles,7.156
affine_mc,bench_subblock_cycles,5
affine_mc,cell_area_um2,21237
affine_mc,core_area_um2,40121.8
affine_mc,die_area_um2,40669.8
affine_mc,excepted_endpoints,0
affine_mc,exceptions,4
affine_mc,hold_slack_ns,0.003255
affine_mc,period_ns,1
affine_mc,power_mw,72.1173
affine_mc,setup_slack_ns,0.025033
affine_mc,synth_cells,148423
affine_mc,timed_endpoints,82854
affine_mc,wire_length_um,809686
affine_mc_eco,bench_busy_end_ns,7045.8
affine_mc_eco,bench_busy_start_ns,1268.9
affine_mc_eco,bench_hit_latency_cycles,26
affine_mc_eco,bench_idle_end_ns,10523.9
affine_mc_eco,bench_idle_start_ns,8423.9
affine_mc_eco,bench_miss_subblock_cycles,7.375
affine_mc_eco,bench_miss_wide_unit_subblock_cycles,7.156
affine_mc_eco,bench_subblock_cycles,5
affine_mc_eco,cell_area_um2,21239.4
affine_mc_eco,core_area_um2,40121.8
affine_mc_eco,die_area_um2,40669.8
affine_mc_eco,excepted_endpoints,0
affine_mc_eco,exceptions,4
affine_mc_eco,hold_slack_ns,0.003795
affine_mc_eco,period_ns,1
affine_mc_eco,power_mw,72.486
affine_mc_eco,setup_slack_ns,0.025031
affine_mc_eco,synth_cells,152544
affine_mc_eco,timed_endpoints,82854
affine_mc_eco,wire_length_um,809898
