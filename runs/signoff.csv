name,figure,value
agc_quad,bench_baseline_loop_cycles,3
agc_quad,bench_cycles,4351
agc_quad,bench_gain_loop_cycles,7
agc_quad,bench_passthrough_cycles,3
agc_quad,bench_samples_per_cycle,16
agc_quad,cell_area_um2,545998
agc_quad,core_area_um2,1.44545e+06
agc_quad,die_area_um2,1.475e+06
agc_quad,excepted_endpoints,0
agc_quad,exceptions,9
agc_quad,hold_slack_ns,0.044141
agc_quad,period_ns,7.27
agc_quad,power_mw,88.8581
agc_quad,setup_slack_ns,0.116174
agc_quad,synth_cells,26703
agc_quad,timed_endpoints,21255
agc_quad,wire_length_um,2.06164e+06
agc_quad_eco,bench_baseline_loop_cycles,3
agc_quad_eco,bench_cycles,4351
agc_quad_eco,bench_gain_loop_cycles,7
agc_quad_eco,bench_passthrough_cycles,3
agc_quad_eco,bench_samples_per_cycle,16
agc_quad_eco,cell_area_um2,522681
agc_quad_eco,core_area_um2,1.44545e+06
agc_quad_eco,die_area_um2,1.475e+06
agc_quad_eco,excepted_endpoints,0
agc_quad_eco,exceptions,9
agc_quad_eco,hold_slack_ns,0.042906
agc_quad_eco,period_ns,7.27
agc_quad_eco,power_mw,80.9538
agc_quad_eco,setup_slack_ns,0.208228
agc_quad_eco,synth_cells,26703
agc_quad_eco,timed_endpoints,21255
agc_quad_eco,wire_length_um,2.04808e+06
ajka_agc,bench_baseline_loop_cycles,3
ajka_agc,bench_cycles,4351
ajka_agc,bench_gain_loop_cycles,7
ajka_agc,bench_passthrough_cycles,3
ajka_agc,bench_samples_per_cycle,16
ajka_agc,cell_area_um2,395730
ajka_agc,core_area_um2,7.97565e+06
ajka_agc,die_area_um2,8.01383e+06
ajka_agc,excepted_endpoints,288
ajka_agc,exceptions,21
ajka_agc,hold_slack_ns,0.063736
ajka_agc,max_delays_ns,57.27
ajka_agc,period_ns,7.27
ajka_agc,power_mw,399.076
ajka_agc,setup_slack_ns,0
ajka_agc,synth_cells,8819
ajka_agc,timed_endpoints,23230
ajka_agc,wire_length_um,4.33813e+06
ajka_agc_eco,bench_baseline_loop_cycles,3
ajka_agc_eco,bench_cycles,4351
ajka_agc_eco,bench_gain_loop_cycles,7
ajka_agc_eco,bench_passthrough_cycles,3
ajka_agc_eco,bench_samples_per_cycle,16
ajka_agc_eco,cell_area_um2,379464
ajka_agc_eco,core_area_um2,7.97565e+06
ajka_agc_eco,die_area_um2,8.01383e+06
ajka_agc_eco,excepted_endpoints,256
ajka_agc_eco,exceptions,21
ajka_agc_eco,hold_slack_ns,0.093793
ajka_agc_eco,max_delays_ns,57.27
ajka_agc_eco,period_ns,7.27
ajka_agc_eco,power_mw,370.384
ajka_agc_eco,setup_slack_ns,0
ajka_agc_eco,synth_cells,8819
ajka_agc_eco,timed_endpoints,23230
ajka_agc_eco,wire_length_um,4.36881e+06
