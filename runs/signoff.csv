name,figure,value
bf_part,bench_points_per_kcycle,1000
bf_part,cell_area_um2,366785
bf_part,core_area_um2,1.08693e+06
bf_part,die_area_um2,1.09252e+06
bf_part,excepted_endpoints,0
bf_part,exceptions,2
bf_part,hold_slack_ns,0.080835
bf_part,period_ns,6.45
bf_part,power_mw,10.7093
bf_part,setup_slack_ns,0.293388
bf_part,synth_cells,16920
bf_part,timed_endpoints,17760
bf_part,wire_length_um,992089
