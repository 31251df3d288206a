run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
top_clock_tree,2026-12-23,c7fa9ad,bf_top,7_cts,-0.306,-0.40,0.10,,,,"skew bound 0.15 ns: clk tree 41 levels, 5 ns latency"
top_clock_tree,2026-12-23,c7fa9ad,bf_top,7_cts,0.16,0.00,0.10,,,,"skew bound 0.4 ns, buffers 800 um apart: 11 levels, 1.6 to 2.0 ns"
part_window_start,2026-12-23,6f874ac,bf_part,synth,-1.059,-129.59,,,,345054,"shadow word pair and prefetch in every slot: 20,704 cells, 3,834 flip-flops; layout estimate +0.12 ns"
part_window_start,2026-12-23,5f3893e,bf_part,synth,-0.758,-105.37,,,,285308,"window runs on across a line start: 16,989 cells, 3,190 flip-flops; layout estimate +0.06 ns"
