run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
top_clock_tree,2026-12-23,c7fa9ad,bf_top,7_cts,-0.306,-0.40,0.10,,,,"skew bound 0.15 ns: clk tree 41 levels, 5 ns latency"
top_clock_tree,2026-12-23,c7fa9ad,bf_top,7_cts,0.16,0.00,0.10,,,,"skew bound 0.4 ns, buffers 800 um apart: 11 levels, 1.6 to 2.0 ns"
part_window_start,2026-12-23,6f874ac,bf_part,synth,-1.059,-129.59,,,,345054,"shadow word pair and prefetch in every slot: 20,704 cells, 3,834 flip-flops; layout estimate +0.12 ns"
part_window_start,2026-12-23,5f3893e,bf_part,synth,-0.758,-105.37,,,,285308,"window runs on across a line start: 16,989 cells, 3,190 flip-flops; layout estimate +0.06 ns"
part_global_route,2026-12-23,44a4122,bf_part,8_groute,,,,45107,,,"Metal5 straps on via stacks as long as their rails wall off Metal2 to Metal4; 20,704-cell netlist"
part_global_route,2026-12-23,6863aca,bf_part,8_groute,0.288,0.00,0.100,59,0,,"rail via stacks of four columns; 20,704-cell netlist; overflow is over the adjusted capacity, every edge has free tracks"
part_tree,2026-12-23,6863aca,bf_part,7_cts,0.207,0.00,0.100,,,,"20,704-cell netlist; buffers 160 um apart: 778 tree buffers, 18 levels, latency 2.17 to 2.22 ns; 360 hold buffers"
part_tree,2026-12-23,6863aca,bf_part,7_cts,0.269,0.00,0.100,,,,"20,704-cell netlist; buffers 400 um apart: 616 tree buffers, 10 levels, latency 1.49 to 1.57 ns; 244 hold buffers"
part_routed,2026-12-23,6863aca,bf_part,11_eco,0.280,0.00,0.066,0,208,361449,"sign-off: setup +0.333 and hold +0.057 ns; KLayout DRC NW.b1 208 markers beside the outer SRAMs with a 2 um halo"
part_routed,2026-12-23,67227a4,bf_part,6_place,0.498,0.00,,,,347022,"netlist of 5f3893e (16,989 cells); 47 output port buffers; 65.9 % utilization"
part_routed,2026-12-23,67227a4,bf_part,7_cts,0.263,0.00,0.100,,,359681,"564 tree buffers, 9 levels, latency 1.62 to 1.68 ns, skew 62 ps; 212 hold buffers"
part_routed,2026-12-23,67227a4,bf_part,8_groute,0.287,0.00,0.100,8,,361053,"overflow over the adjusted capacity, every edge has free tracks; 28 antenna nets repaired"
part_routed,2026-12-23,67227a4,bf_part,9_route,,,,0,0,361053,"32,430 fill cells before routing"
part_routed,2026-12-23,67227a4,bf_part,10_finish,0.299,0.00,0.046,0,0,361053,"extracted, slow and fast loaded together"
part_routed,2026-12-23,67227a4,bf_part,11_eco,0.299,0.00,0.105,0,0,361367,"ECO: 43 hold buffers and 46 resized cells, touched nets routed again with no violation"
part_routed,2026-12-23,67227a4,bf_part,signoff,0.315,0.00,0.099,0,0,361367,"whole sign-off: every layout, timing and power check passes; bench, coverage, mutants and gatesim fail on the bench"
part_routed,2026-12-23,f086c49,bf_part,6_place,0.499,0.00,,,,347438,"edge rows dropped; 65.9 % utilization"
part_routed,2026-12-23,f086c49,bf_part,7_cts,0.303,0.00,0.100,,,358321,"524 tree buffers, 9 levels, latency 1.40 to 1.48 ns, skew 81 ps; 222 hold buffers"
part_routed,2026-12-23,f086c49,bf_part,8_groute,0.344,0.00,0.100,11,,360563,"overflow over the adjusted capacity, every edge has free tracks; 23 antenna nets repaired"
part_routed,2026-12-23,f086c49,bf_part,9_route,,,,0,0,360563,"31,973 fill cells before routing"
part_routed,2026-12-23,f086c49,bf_part,11_eco,0.344,0.00,0.059,0,0,360563,"extracted; ECO found nothing to change"
part_routed,2026-12-23,f086c49,bf_part,signoff,0.369,0.00,0.072,0,0,360563,"whole sign-off: 27 checks pass; mutants fail at 73.3 % (85 %) and 60 % control (70 %)"
top_routed,2026-12-23,9f1529c,bf_top,11_eco,0.105,0.000,0.080,84,0,,"routed to GDS; 2 antenna nets; flat slow +0.105/+0.148, fast +2.011/+0.059"
top_routed,2026-12-23,5077fd2,bf_top,ir_drop,,,,,,,"estimate: VDD 7.99 mV; VDD_SA 5.54 top + 274.16 partition mV, limit 24"
part_ir_drop,2026-12-23,f188a50,bf_part,11_eco,0.221,0.00,0.067,7,0,366787,"Metal5 straps between rails: sign-off VDD_SA 0.90 mV at 10.71 mW (was 5.58 mV); ir-drop at 1.25 times VDD_SA 0.84 top + 2.06 partition, VDD 5.12 (top estimate), limit 21.6"
top_signoff,2026-12-23,276bdea,bf_top,11_eco,0.163,0.000,0.058,98,0,680821,"partition outputs loaded with 0.2 pF; ECO diodes: 11 antenna nets to 0 with 9 diodes"
top_signoff,2026-12-23,276bdea,bf_top,signoff,-0.175,,0.073,,,,"slack and electrical: u_regs.read_addr[1] to u_ring.answer_hold[24] at sign-off extraction; 65 input ports without a buffer"
top_signoff,2026-12-23,0fdeca0,bf_part,6_place,0.424,0.000,,,,349252,"150 input and 47 output port buffers"
top_signoff,2026-12-23,0fdeca0,bf_part,7_cts,0.256,0.000,0.100,,,364744,
top_signoff,2026-12-23,0fdeca0,bf_part,8_groute,0.227,0.000,0.100,7,,366785,
top_signoff,2026-12-23,0fdeca0,bf_part,9_route,,,,0,0,366785,
top_signoff,2026-12-23,0fdeca0,bf_part,11_eco,0.221,0.000,0.067,0,0,366785,"ECO found nothing to change; no antenna net"
top_signoff,2026-12-23,0fdeca0,bf_part,signoff,0.293,0.000,0.081,0,0,366785,"whole sign-off: 26 pass; gatesim fails on the fault64 bist runs; mutants open at 76.7 %"
top_signoff,2026-12-23,0fdeca0,bf_top,6_place,0.377,0.000,,,,638595,"436 input and 63 output port buffers"
top_signoff,2026-12-23,0fdeca0,bf_top,7_cts,0.363,0.000,0.100,,,670866,
top_signoff,2026-12-23,0fdeca0,bf_top,8_groute,0.305,0.000,0.100,76,,682267,
top_signoff,2026-12-23,0fdeca0,bf_top,9_route,,,,0,0,682267,"7 antenna nets left by the router"
top_signoff,2026-12-23,0fdeca0,bf_top,10_finish,0.355,0.000,0.064,,0,682267,
top_signoff,2026-12-23,0fdeca0,bf_top,11_eco,0.402,0.000,0.080,,0,683957,"setup repaired to 0.4 ns: 10 resized, 223 hold buffers; 4 antenna nets to 0 with 5 diodes"
top_signoff,2026-12-23,0fdeca0,bf_top,flat,0.221,0.000,0.067,,,,"flat slow +0.221/+0.198, fast +2.002/+0.067"
top_signoff,2026-12-23,0fdeca0,bf_top,signoff,0.220,0.000,0.103,,25,683957,"whole sign-off: 27 pass; drc TM2.bR 25 markers, levels (partition FAIL), record missing; mutants open at 80 %"
final_signoff,2026-12-23,e267d8d,bf_top,11_eco,0.343,0.000,0.090,,0,684279,"TopMetal2 keep-out bands beside the wide straps; route-check pass"
final_signoff,2026-12-23,e267d8d,bf_part,signoff,0.293,0.000,0.081,,0,366780,"whole sign-off OPEN: 26 pass, mutants open"
final_signoff,2026-12-23,b8b4e60,bf_top,signoff,0.190,0.000,0.105,,0,684279,"whole sign-off OPEN: 26 pass, drc 0 markers; mutants, gatesim tool row, levels open"
final_signoff,2026-12-23,b8b4e60,bf_top,flat,0.221,0.000,0.067,,,,"flat slow +0.221/+0.198, fast +2.108/+0.067"
release_candidate,2026-12-23,1e0ff22,bf_part,signoff,0.293,0.000,0.081,,0,366785,"make signoff from a clean clone: SIGNOFF PASS, 29 checks pass; repeated at 3fe7f77 after the mutant-10 case"
release_candidate,2026-12-23,1e0ff22,bf_top,signoff,0.190,0.000,0.105,,0,684279,"same run: SIGNOFF OPEN, 29 pass, gatesim tool row open"
release_1.0,2026-12-23,3fe7f77,bf_part,signoff,0.293,0.000,0.081,,0,366785,"make signoff from a clean clone: SIGNOFF PASS, 29 checks pass; --release also PASS"
release_1.0,2026-12-23,3fe7f77,bf_top,signoff,0.190,0.000,0.105,,0,684279,"same run: SIGNOFF OPEN, 29 pass, gatesim tool row open"
release_1.0,2026-12-23,3fe7f77,bf_top,flat,0.221,0.000,0.067,,,,"flat slow +0.221/+0.198, fast +2.108/+0.067"
power_baseline,2026-12-24,00b2a6d,bf_part,signoff,0.293,0.000,0.081,,0,366785,"clean make signoff of release 1.0: SIGNOFF PASS, 10.682 mW"
power_baseline,2026-12-24,00b2a6d,bf_top,signoff,0.190,0.000,0.105,,0,684279,"same run: SIGNOFF OPEN on the gatesim tool row, 69.384 mW"
clock_tree_power,2026-12-24,7d72ade,bf_part,7_cts,0.226,0.000,0.100,,,,"default tree cells: 596 cells, 2.112 mW of tree under the workload"
clock_tree_power,2026-12-24,7d72ade,bf_part,7_cts,0.301,0.000,0.100,,,,"drives 2 to 8, drive-2 leaves: 726 cells, 1.822 mW, latency 1.45 to 1.57 ns"
clock_tree_power,2026-12-24,7d72ade,bf_top,7_cts,0.309,0.000,0.100,,,,"default tree cells: 1,446 cells, 3.931 mW"
clock_tree_power,2026-12-24,7d72ade,bf_top,7_cts,0.382,0.000,0.100,,,,"drives 2 to 16, drive-2 leaves: 1,871 cells, 3.264 mW, 729 hold buffers"
power_attempt_1,2026-12-24,7d72ade,bf_part,power,0.205,0.000,0.103,,,,"register banks gated: 7.012 mW (signoff --only power)"
power_attempt_1,2026-12-24,7d72ade,bf_top,power,0.309,0.000,0.100,,,,"top's own cells 12.669 mW; block 40.72 mW with four partitions"
power_attempt_2,2026-12-24,37dba4a,bf_part,signoff,0.238,0.000,0.116,,0,356090,"clean make signoff: SIGNOFF PASS, 6.681 mW"
power_attempt_2,2026-12-24,37dba4a,bf_top,signoff,,,,,,,"same run: sa_off timing stopped, 59 of 188 clamps left after repair; own cells 12.021 mW, block 38.75 mW"
power_attempt_3,2026-12-24,45087de,bf_top,signoff,0.177,0.000,0.090,,,,"clamps kept: signoff --only slack,electrical PASS in every mode"
release_candidate_1.1,2026-12-24,fa74f0d,bf_part,signoff,0.238,0.000,0.116,,0,356090,"make signoff from a clean clone: SIGNOFF PASS, 6.681 mW"
release_candidate_1.1,2026-12-24,fa74f0d,bf_top,signoff,0.177,0.000,0.090,,0,647590,"same run: SIGNOFF PASS, 38.695 mW for the block; stream outputs 0.58 ns later in the timing models"
clock_tree_power,2026-12-24,fa74f0d,bf_top,7_cts,0.101,0.000,0.100,,,,"default tree cells: 1,461 cells, 4.006 mW, latency 0.92 to 2.51 ns"
clock_tree_power,2026-12-24,fa74f0d,bf_top,7_cts,0.278,0.000,0.100,,,,"drives 2 to 16, drive-2 leaves: 3.242 mW, latency 1.25 to 2.80 ns"
clock_tree_power,2026-12-24,fa74f0d,bf_top,7_cts,0.367,0.000,0.100,,,,"drives 4 to 16, drive-4 leaves: 3.679 mW, latency 0.94 to 2.48 ns, 688 hold buffers"
release_1.1,2026-12-24,76a039e,bf_part,signoff,0.238,0.000,0.116,,0,356087,"make signoff from a clean clone: SIGNOFF PASS, 6.681 mW"
release_1.1,2026-12-24,76a039e,bf_top,signoff,0.231,0.000,0.093,,0,650520,"same run: SIGNOFF PASS, 39.180 mW for the block, nothing pending"
release_1.1,2026-12-24,76a039e,bf_top,flat,0.214,0.000,0.088,,,,"flat slow +0.214/+0.280, fast +2.043/+0.088"
release_1.2,2026-12-24,b55df52,bf_part,signoff,0.202,0.000,0.121,,0,361833,"make signoff RELEASE=1.2 from a clean clone: SIGNOFF PASS, 6.624 mW, 475 spares, utilization 67.23 % (66.76 % without)"
release_1.2,2026-12-24,b55df52,bf_top,signoff,0.139,0.000,0.088,,0,657970,"same run: SIGNOFF PASS, 38.989 mW for the block, 850 spares, top DEF digest a9c6aca6"
release_1.2,2026-12-24,b55df52,bf_top,flat,0.161,0.000,0.085,,,,"flat slow +0.161/+0.268, fast +1.971/+0.085"
release_1.2.1,2026-12-24,b55df52,bf_top,eco,0.393,0.000,0.092,,0,,"ECO stage on release 1.2's top: 15 spares joined, 38 nets rerouted, 0 antenna nets"
release_1.2.1,2026-12-24,b55df52,bf_top,signoff,0.139,0.000,0.088,,0,657967,"make signoff from a clean clone: SIGNOFF PASS bf_top_eco with frozen, 38.990 mW; 9 masks changed (make mask-diff)"
scan_chains_1.3,2026-12-24,44225cd,bf_top,11_eco,0.412,0.000,0.095,,0,,"14 top chains, longest 481 flops (19.2 us a pattern); scan shift 0 wrong bits on 46 chains; top DEF digest ddf08312"
bist_rule,2026-12-24,0a71dea,bf_part,bench,,,,,,,"release 1.2.1 RTL, make part-bench: 12 of 18 pass; bist fails at cycle 5 on a test-port access at the first edge after A_BIST_EN rose"
bist_rule,2026-12-24,0a71dea,bf_top,bench,,,,,,,"release 1.2.1 RTL, make bench: 12 of 13 pass; bist fails at core cycle 4713, then a lane A_MEN access before a rise"
bist_rule,2026-12-24,df3f3d4,bf_part,bench,,,,,,,"fixed engine with the benches of 0a71dea: 18 of 18 pass; bist_done at k + 2,568 (was k + 2,565)"
bist_rule,2026-12-24,df3f3d4,bf_top,bench,,,,,,,"fixed engine with the benches of 0a71dea: 13 of 13 pass; TOP_DONE at s + 2,567 (was s + 2,564)"
bist_rule,2026-12-24,df3f3d4,bf_part,mutants,,,,,,,"signoff --only bench,mutants: all 90 %, control 90 %, top's bench alone 80 % (old top bench on the same draw 80 %, release 1.2.1 70 %)"
mutants_1.3,2026-12-24,8d66f89,bf_top,mutants,,,,,,,"signoff --only design,bench,mutants: all 90 % (27 of 30), control 85 % (17 of 20), as at release 1.3; survivors 9, 30, 33, 92 argued"
mutants_1.3,2026-12-24,8d66f89,bf_part,mutants,,,,,,,"signoff --only design,bench,mutants: all 90 %, control 90 %, top's bench alone 85 % (release 1.3 80 %); 108 caught by the moved overrun in backpressure"
release_1.3_trial,2026-12-24,557fe1f,bf_part,signoff,0.407,0.000,0.053,,0,362316,"make signoff from a clean clone: SIGNOFF PASS; release bars PASS"
release_1.3_trial,2026-12-24,557fe1f,bf_top,signoff,0.247,0.000,0.093,,0,660350,"SIGNOFF PASS and release bars PASS, but make handoff-check failed: func-mode scan_out model 24 ps faster than the routed netlist (20 ps allowed)"
release_1.3,2026-12-24,72b3c56,bf_part,signoff,0.407,0.000,0.053,,0,362316,"make signoff from a clean clone, 52 min, exit 0: SIGNOFF PASS 29, then --release PASS 30; 6.582 mW"
release_1.3,2026-12-24,72b3c56,bf_top,eco,,,,,0,,"ECO stage: 20 buffers towards output ports resized to drive 4 (eco/bf_top.tcl)"
release_1.3,2026-12-24,72b3c56,bf_top,signoff,0.247,0.000,0.093,,0,660485,"SIGNOFF PASS 30, then --release PASS 31; 38.914 mW; longest scan chain 481; handoff-check PASS, every port arc within 20 ps"
clock_skew_1.4,2026-12-24,e9f15b5,bf_part,11_eco,-0.229,-14.503,0.059,,0,742451,"5.88 ns without SRAM skew: slot SRAM read into capture misses (flow extraction)"
clock_skew_1.4,2026-12-24,e9f15b5,bf_part,11_eco,0.032,0.000,0.085,,0,749040,"capture registers 0.45 ns late; the whole tree 0.4 ns later"
clock_skew_1.4,2026-12-24,e9f15b5,bf_part,11_eco,0.191,0.000,0.077,,0,750504,"capture registers 0.7 ns late: sign-off clocks FAIL, port skew 0.700 ns (0.5 allowed)"
clock_skew_1.4,2026-12-24,b162b19,bf_part,11_eco,0.219,0.000,0.063,,0,745921,"SRAMs 0.3 ns early, capture 0.4 ns late: sign-off slack, electrical, clocks PASS, +0.249 / +0.066"
clock_skew_1.4,2026-12-24,e9f15b5,bf_top,11_eco,-0.249,-2.249,0.100,,0,5632961,"capture registers 0.5 ns late, scan budget 3.2 ns: scan_in into u_part0 misses"
clock_skew_1.4,2026-12-24,b162b19,bf_top,11_eco,0.189,0.000,0.101,,0,5612843,"split skew, scan budget 2.0 ns: sign-off slack, electrical, clocks PASS, +0.130 / +0.098; flat +0.154 / +0.063"
handoff_ports_1.4,2026-12-24,5c4c8da,bf_top,handoff,,,,,0,,"handoff-check FAIL: func scan output max clock to output -30 ps (delay cell on a long wire at scan_out[43])"
handoff_ports_1.4,2026-12-24,08a15c1,bf_top,handoff,,,,,0,,"handoff-check FAIL: -30 ps, then -31 ps (walk of 3 stages too short), then -33 and -36 ps with clamps and port drivers buffered"
handoff_ports_1.4,2026-12-24,7a00ae2,bf_top,handoff,,,,,0,,"constant test_mode input of a clamp-enable nor2 given its own buffer: handoff-check PASS, worst +8 ps"
release_1.4,2026-12-24,222f455,bf_part,signoff,0.249,0.000,0.066,,0,373198,"make signoff from a clean clone at 5.88 ns, 53 min, exit 0: SIGNOFF PASS 29, then --release PASS 30; 7.569 mW"
release_1.4,2026-12-25,222f455,bf_top,eco,,,,,0,,"ECO stage: 50 buffers towards output ports to drive 4, 31 delay cells and scan clamps buffered, 65 clamp-enable cells to drive 4, 1 constant input buffered, 44 port buffers after hold repair"
release_1.4,2026-12-25,222f455,bf_top,signoff,0.131,0.000,0.098,,0,677541,"SIGNOFF PASS 30, then --release PASS 31; 44.059 mW at 170 MHz full imaging; longest scan chain 481; handoff-check PASS, every port arc within 8 ps"
clock_taps_1.5,2026-12-25,c005ea5,bf_part,signoff,-0.211,,0.097,,,,"base: CLOCK_SKEW=none, read paths miss; latency 1.657 ns, clock trees 1.802 mW, outside the trees 5.361 mW"
clock_taps_1.5,2026-12-25,c005ea5,bf_top,signoff,-0.172,,0.081,,,,"base: CLOCK_SKEW=none; latency 2.693 ns, clock trees 4.523 mW, outside the trees 8.620 mW; block 11.731 / 30.063 mW"
clock_taps_1.5,2026-12-25,932d382,bf_top,signoff,0.094,0.000,0.087,,,,"candidate A (working tree): taps in one pass with 0.05 ns late tolerance; lane 0 only 0.64 ns ahead; ring answer path +0.094"
clock_taps_1.5,2026-12-25,932d382,bf_part,signoff,0.217,0.000,0.097,,,,"candidate B (working tree, then release): taps set twice, each no later than its target; latency 1.685 ns, trees 1.770 mW"
clock_taps_1.5,2026-12-25,932d382,bf_top,signoff,0.160,0.000,0.069,,,,"candidate B: latency 2.763 ns, trees 4.752 mW; block 11.831 / 30.143 mW, outside the trees 0.018 mW over 1.4"
clock_taps_1.5,2026-12-25,932d382,bf_top,signoff,0.162,0.000,0.096,,,,"candidate C (working tree): power recovery at both levels; partition views 4 ps apart move the top's tree: latency 3.102 ns; block 11.826 / 30.069 mW"
clock_taps_1.5,2026-12-25,932d382,bf_top,signoff,0.083,0.000,0.083,,,,"candidate D (working tree): power recovery at the top only; ring answer path +0.083 (+0.015 at a 0.25 ns recovery margin); outside the trees 30.121 mW"
clock_taps_1.5,2026-12-25,932d382,bf_top,signoff,0.166,0.000,0.062,,,,"candidate E (working tree): top hold margin 0.05 ns at the tree stage; 128 fewer hold buffers, outside the trees 30.146 mW"
clock_taps_1.5,2026-12-25,932d382,bf_top,signoff,0.048,0.000,0.053,,,,"candidate F (working tree): lane SRAMs 0.6 ns ahead; ring answer path +0.048, hold +0.053"
clock_taps_1.5,2026-12-25,932d382,bf_top,signoff,0.257,0.000,0.019,,,,"candidate G (working tree): slot SRAMs trimmed to 0.7 ns; top tree 3.155 ns, top hold +0.019"
release_1.5,2026-12-25,c005ea5,bf_part,signoff,0.217,0.000,0.097,,0,372700,"make signoff from a clean clone at 5.88 ns, 56 min, exit 0: SIGNOFF PASS 29, then --release PASS 30; 7.145 mW; latency 1.685 ns"
release_1.5,2026-12-25,c005ea5,bf_top,signoff,0.160,0.000,0.069,,0,673914,"SIGNOFF PASS 30, then --release PASS 31; 41.974 mW, clock trees 11.831 mW (1.4: 13.934); latency 2.763 ns (3.348); handoff-check PASS, every port arc within 7 ps"
base_1.6,2026-12-25,c005ea5,bf_part,signoff,0.217,0.000,0.097,,0,372700,"release 1.5's layouts with the power windows, whole sign-off --record: SIGNOFF PASS; 21.335 mW in the window, clock trees 4.183 mW, IR 0.140 %"
base_1.6,2026-12-25,c005ea5,bf_top,signoff,0.160,0.000,0.069,,0,673914,"release 1.5's layouts with the power windows, whole sign-off --record: SIGNOFF PASS; block 120.735 mW, top's own 35.395 mW, top's trees 7.600 mW, IR 0.209 %"
trunk_1.6,2026-12-25,751e5ed,bf_part,7_cts,,,,,,,"candidate A (working tree): builder on the tap and gated nets alone (-clk_nets); registers 1.644 ns apart at the tree stage"
trunk_1.6,2026-12-25,751e5ed,bf_top,7_cts,,,,,,,"candidate B (working tree): trunk kept, builder from the port, taps not evened out; registers 1.903 ns apart (partition 0.588)"
trunk_1.6,2026-12-25,751e5ed,bf_part,signoff,0.269,0.000,0.089,,,,"candidate C (working tree): taps evened out, drive-8 trunk; 21.373 mW, trees 4.278 mW, latency 1.522 ns"
trunk_1.6,2026-12-25,751e5ed,bf_top,signoff,0.199,0.000,0.093,,,,"candidate C (working tree): latency 2.546 ns, skew 0.428 ns"
trunk_1.6,2026-12-25,c1d7d8a,bf_part,signoff,0.252,0.000,0.094,,,,"candidate D (working tree): drive-4 partition trunk; 21.208 mW, trees 4.115 mW, latency 1.804 ns over the target"
trunk_1.6,2026-12-25,c1d7d8a,bf_part,signoff,0.332,0.000,0.091,,,,"candidate E (working tree): drive-8 spine, drive-4 taps; 21.282 mW, trees 4.124 mW, latency 1.629 ns; the release"
trunk_1.6,2026-12-25,c1d7d8a,bf_part,signoff,0.287,0.000,0.091,,,,"candidate F (working tree): drive-8 root, drive-4 nodes and taps; 21.231 mW, latency 1.698 ns over the target"
trunk_1.6,2026-12-25,c1d7d8a,bf_top,signoff,0.325,0.000,0.102,,,,"candidate G (working tree): E's partition, drive-8 taps; top's own 34.699 mW, trees 6.972 mW, latency 2.536 ns; the release"
trunk_1.6,2026-12-25,c1d7d8a,bf_top,signoff,0.454,0.000,0.102,,,,"candidate H (working tree): drive-4 taps at the top; top's own 35.076 mW, trees 7.254 mW, latency 2.727 ns"
stability_1.6,2026-12-25,c1d7d8a,bf_top,signoff,0.306,0.000,0.096,,,,"top of the release against release 1.4's partition (1.969 ns): latency 2.546 ns (release 2.536); trunk the same but trunk_part_w_net (2.9 um); flat +0.219 / +0.063, edges +0.627 / +0.145"
release_1.6,2026-12-25,c1d7d8a,bf_part,signoff,0.332,0.000,0.091,,0,372299,"make signoff from a clean clone at 5.88 ns, 59 min, exit 0: SIGNOFF PASS 29, then --release PASS 30; 21.282 mW in the window, trees 4.124 mW; latency 1.629 ns"
release_1.6,2026-12-25,c1d7d8a,bf_top,signoff,0.325,0.000,0.102,,0,666288,"SIGNOFF PASS 30, then --release PASS 31; block 119.827 mW in the window (base 120.735), trees 23.466 mW (24.330); latency 2.536 ns (2.763); glitch +13.521 mW on 118.376; handoff-check PASS, port arcs within 6 ps"
stability_1.6,2026-12-25,2cab19d,bf_top,signoff,0.382,0.000,0.087,,,,"top of the release against candidate C's partition (1.551 ns, adjustment dlygate4sd1_1): latency 2.529 ns (release 2.536); trunk the same but the adjustment cell and trunk_part_w_net; flat +0.272 / +0.083, edges +0.461 / +0.135"
repair_trial_1.7,2026-12-25,cb3cb34,bf_top,11_eco,0.367,0.000,0.089,,,,"three toggle stages, offsets and weights taken into a register in each lane: 23,957 synthesized cells; crossings check PASS; superseded after review"
repair_trial_1.7,2026-12-25,cb3cb34,bf_top,11_eco,0.398,0.000,0.085,,,,"four toggle stages with the lane registers: floorplan check FAIL, 12 clk chains of 542 flops over 500"
repair_trial_1.7,2026-12-25,8f8d599,bf_top,11_eco,0.324,0.000,0.095,,,,"four toggle stages, setting writes held in the register file: 23,284 cells, chains 483 flops, floorplan, trunk, flat timing and netlist checks PASS"
release_1.7,2026-12-25,e93628b,bf_part,signoff,0.332,0.000,0.091,,0,372299,"make signoff from a clean clone at 5.88 ns, 49 min, exit 0: SIGNOFF PASS 29, then --release PASS 30; layout as release 1.6 (DEF 3fd31bae); 21.282 mW in the window"
release_1.7,2026-12-25,e93628b,bf_top,signoff,0.104,0.000,0.097,,0,668866,"SIGNOFF PASS 30, then --release PASS 31; block 120.431 mW in the window (1.6 119.827, base 120.735), trees 23.729 mW, outside the trees 96.702 (base 96.405); latency 2.563 ns; worst setup the ring answer path; handoff-check PASS, port arcs within 8 ps"
