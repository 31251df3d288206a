run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
top_clock_tree,2026-12-23,c7fa9ad,bf_top,7_cts,-0.306,-0.40,0.10,,,,"skew bound 0.15 ns: clk tree 41 levels, 5 ns latency"
top_clock_tree,2026-12-23,c7fa9ad,bf_top,7_cts,0.16,0.00,0.10,,,,"skew bound 0.4 ns, buffers 800 um apart: 11 levels, 1.6 to 2.0 ns"
