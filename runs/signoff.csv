name,figure,value
bf_part,bench_points_per_kcycle,1000
bf_part,cell_area_um2,372299
bf_part,core_area_um2,1.08693e+06
bf_part,die_area_um2,1.09252e+06
bf_part,excepted_endpoints,0
bf_part,exceptions,2
bf_part,hold_slack_ns,0.091051
bf_part,period_ns,5.88
bf_part,power_mw,21.2819
bf_part,setup_slack_ns,0.331938
bf_part,synth_cells,16223
bf_part,timed_endpoints,17822
bf_part,wire_length_um,994901
bf_top,bench_points_per_kcycle,1000
bf_top,cell_area_um2,668866
bf_top,core_area_um2,2.28317e+06
bf_top,die_area_um2,6.99146e+06
bf_top,excepted_endpoints,2854
bf_top,exceptions,11
bf_top,hold_slack_ns,0.097178
bf_top,max_delays_ns,45.88
bf_top,period_ns,5.88
bf_top,power_mw,120.431
bf_top,setup_slack_ns,0.104206
bf_top,synth_cells,23272
bf_top,timed_endpoints,52087
bf_top,wire_length_um,2.9828e+06
