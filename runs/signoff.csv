name,figure,value
fersmite_vp,bench_cycles,2800
fersmite_vp,bench_latency_cycles,6
fersmite_vp,bench_predictions_per_cycle,4
fersmite_vp,bench_uops_per_cycle,8
fersmite_vp,cell_area_um2,11525.5
fersmite_vp,core_area_um2,27980.5
fersmite_vp,die_area_um2,29505.3
fersmite_vp,excepted_endpoints,5176
fersmite_vp,exceptions,19
fersmite_vp,hold_slack_ns,0.013248
fersmite_vp,max_delays_ns,5.293
fersmite_vp,period_ns,0.893
fersmite_vp,power_mw,94.1017
fersmite_vp,setup_slack_ns,0.034482
fersmite_vp,synth_cells,62009
fersmite_vp,timed_endpoints,125205
fersmite_vp,wire_length_um,868630
fersmite_vp_eco,bench_cycles,2800
fersmite_vp_eco,bench_latency_cycles,6
fersmite_vp_eco,bench_predictions_per_cycle,4
fersmite_vp_eco,bench_uops_per_cycle,8
fersmite_vp_eco,cell_area_um2,11707.4
fersmite_vp_eco,core_area_um2,27980.5
fersmite_vp_eco,die_area_um2,29505.3
fersmite_vp_eco,excepted_endpoints,5192
fersmite_vp_eco,exceptions,20
fersmite_vp_eco,hold_slack_ns,0.013248
fersmite_vp_eco,max_delays_ns,5.293
fersmite_vp_eco,period_ns,0.893
fersmite_vp_eco,power_mw,95.2172
fersmite_vp_eco,setup_slack_ns,0.034373
fersmite_vp_eco,synth_cells,62107
fersmite_vp_eco,timed_endpoints,125245
fersmite_vp_eco,wire_length_um,874308
fersmite_vp_metal,bench_cycles,2800
fersmite_vp_metal,bench_latency_cycles,6
fersmite_vp_metal,bench_predictions_per_cycle,4
fersmite_vp_metal,bench_uops_per_cycle,8
fersmite_vp_metal,cell_area_um2,11707.4
fersmite_vp_metal,core_area_um2,27980.5
fersmite_vp_metal,die_area_um2,29505.3
fersmite_vp_metal,excepted_endpoints,5208
fersmite_vp_metal,exceptions,20
fersmite_vp_metal,hold_slack_ns,0.013248
fersmite_vp_metal,max_delays_ns,5.293
fersmite_vp_metal,period_ns,0.893
fersmite_vp_metal,power_mw,95.2264
fersmite_vp_metal,setup_slack_ns,0.034456
fersmite_vp_metal,synth_cells,62501
fersmite_vp_metal,timed_endpoints,125305
fersmite_vp_metal,wire_length_um,875078
