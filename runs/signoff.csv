name,figure,value
bf_part,bench_points_per_kcycle,1000
bf_part,cell_area_um2,361833
bf_part,core_area_um2,1.08693e+06
bf_part,die_area_um2,1.09252e+06
bf_part,excepted_endpoints,0
bf_part,exceptions,2
bf_part,hold_slack_ns,0.120656
bf_part,period_ns,6.45
bf_part,power_mw,6.62366
bf_part,setup_slack_ns,0.202335
bf_part,synth_cells,16287
bf_part,timed_endpoints,17812
bf_part,wire_length_um,991990
bf_top,bench_points_per_kcycle,1000
bf_top,cell_area_um2,657967
bf_top,core_area_um2,2.28317e+06
bf_top,die_area_um2,6.99146e+06
bf_top,excepted_endpoints,2858
bf_top,exceptions,11
bf_top,hold_slack_ns,0.087746
bf_top,max_delays_ns,46.45
bf_top,period_ns,6.45
bf_top,power_mw,38.9887
bf_top,setup_slack_ns,0.139333
bf_top,synth_cells,23447
bf_top,timed_endpoints,51828
bf_top,wire_length_um,2.99984e+06
bf_top_eco,bench_points_per_kcycle,1000
bf_top_eco,cell_area_um2,657967
bf_top_eco,core_area_um2,2.28317e+06
bf_top_eco,die_area_um2,6.99146e+06
bf_top_eco,excepted_endpoints,2858
bf_top_eco,exceptions,11
bf_top_eco,hold_slack_ns,0.087746
bf_top_eco,max_delays_ns,46.45
bf_top_eco,period_ns,6.45
bf_top_eco,power_mw,38.9898
bf_top_eco,setup_slack_ns,0.139333
bf_top_eco,synth_cells,23511
bf_top_eco,timed_endpoints,51828
bf_top_eco,wire_length_um,3.00182e+06
