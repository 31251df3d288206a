name,figure,value
bf_part,bench_points_per_kcycle,1000
bf_part,cell_area_um2,362316
bf_part,core_area_um2,1.08693e+06
bf_part,die_area_um2,1.09252e+06
bf_part,excepted_endpoints,0
bf_part,exceptions,2
bf_part,hold_slack_ns,0.052703
bf_part,period_ns,6.45
bf_part,power_mw,6.58178
bf_part,setup_slack_ns,0.406526
bf_part,synth_cells,16316
bf_part,timed_endpoints,17822
bf_part,wire_length_um,1.02693e+06
bf_top,bench_points_per_kcycle,1000
bf_top,cell_area_um2,660485
bf_top,core_area_um2,2.28317e+06
bf_top,die_area_um2,6.99146e+06
bf_top,excepted_endpoints,2858
bf_top,exceptions,11
bf_top,hold_slack_ns,0.093243
bf_top,max_delays_ns,46.45
bf_top,period_ns,6.45
bf_top,power_mw,38.9138
bf_top,setup_slack_ns,0.247095
bf_top,synth_cells,23416
bf_top,timed_endpoints,51850
bf_top,wire_length_um,3.01866e+06
