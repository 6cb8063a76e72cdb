name,figure,value
agc_quad,bench_baseline_loop_cycles,3
agc_quad,bench_cycles,4351
agc_quad,bench_gain_loop_cycles,7
agc_quad,bench_passthrough_cycles,3
agc_quad,bench_samples_per_cycle,16
agc_quad,cell_area_um2,511507
agc_quad,core_area_um2,1.37766e+06
agc_quad,die_area_um2,1.40653e+06
agc_quad,excepted_endpoints,0
agc_quad,exceptions,9
agc_quad,hold_slack_ns,0.015149
agc_quad,period_ns,7.27
agc_quad,power_mw,77.5768
agc_quad,setup_slack_ns,0.145199
agc_quad,synth_cells,26697
agc_quad,timed_endpoints,21255
agc_quad,wire_length_um,1.9992e+06
ajka_agc,bench_baseline_loop_cycles,3
ajka_agc,bench_cycles,4351
ajka_agc,bench_gain_loop_cycles,7
ajka_agc,bench_passthrough_cycles,3
ajka_agc,bench_samples_per_cycle,16
ajka_agc,cell_area_um2,359427
ajka_agc,core_area_um2,7.65917e+06
ajka_agc,die_area_um2,7.6966e+06
ajka_agc,excepted_endpoints,266
ajka_agc,exceptions,20
ajka_agc,hold_slack_ns,-0.924822
ajka_agc,max_delays_ns,57.27
ajka_agc,period_ns,7.27
ajka_agc,power_mw,42.1455
ajka_agc,setup_slack_ns,-0.519523
ajka_agc,synth_cells,8793
ajka_agc,timed_endpoints,23084
ajka_agc,wire_length_um,4.42604e+06
