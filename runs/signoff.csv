name,figure,value
agc_quad,bench_baseline_loop_cycles,3
agc_quad,bench_cycles,4351
agc_quad,bench_gain_loop_cycles,7
agc_quad,bench_passthrough_cycles,3
agc_quad,bench_samples_per_cycle,16
agc_quad,cell_area_um2,497980
agc_quad,core_area_um2,1.37766e+06
agc_quad,die_area_um2,1.40653e+06
agc_quad,excepted_endpoints,0
agc_quad,exceptions,9
agc_quad,hold_slack_ns,-0.039851
agc_quad,period_ns,7.27
agc_quad,power_mw,73.4892
agc_quad,setup_slack_ns,0.035222
agc_quad,synth_cells,26697
agc_quad,timed_endpoints,21255
agc_quad,wire_length_um,1.96724e+06
