Top closing and whole sign-off
==============================

The routed top of ``runs/top_routed.rst`` left two antenna nets after its
ECO stage, and the partition's outputs arrived at the top with slow edges.
This record covers the fixes to both levels and the first whole sign-off of
``bf_top``. The final layouts were built from a clean checkout of commit
``0fdeca0`` (which contains the partition grid of ``f188a50`` and the RTL
freeze of ``239a5e2``) with::

   make route-part gds-part views-part route-top gds-top

The crossing entries of ``a0e2eb6`` were added to that checkout before the
top's sign-off. Both levels ran from the floorplan, because the partition's
views changed.

.. image:: bf_top_routed.png
   :width: 300

Antenna nets after the ECO
--------------------------

The router repairs antennas with jumpers alone. Two input nets of the
sample bus kept a gate under a long TopMetal2 run::

   [WARNING GRT-0243] Unable to repair antennas on 2 net(s), adc_data[213] among them.
   Net: adc_data[213]  Pin: hold11597/A  TopMetal2 cumulative area ratio 274.75, required 200.00 (VIOLATED)

The ECO stage now checks the antennas after its own route, and where any
net is over the limit it runs ``repair_antennas`` with the kit's diode and
routes again before the rows are filled. On the final top, the route stage
left 7 antenna nets, the ECO's own route 4, and 5 diodes took them to 0.
The stricter antenna deck, which counts no driver that only a higher metal
joins, gave no marker on the final top GDS (13 minutes).

Partition output slew
---------------------

Each partition output crosses up to 1 mm of top wire to its clamp and edge
diode. In the routed top these nets carried up to 0.19 pF, and the
partition drove them from drive-1 buffers::

   u_part3/psum_valid  slew 1.199 ns  0.192 pF
   u_part0/psum_data[12]  slew 1.192 ns  0.190 pF

The top cannot size a cell inside the partition. The partition constraints
now load every output with 0.2 pF and limit its slew to 0.5 ns, so the
partition's repair puts a strong driver at each pin. The slow view of
``scan_out[6]`` then shows a pin capacitance of 1.2 fF and a maximum
capacitance of 2.4 pF, where it had 47 fF and 0.3 pF. The partition's
``--only slack,electrical,sdc`` run passed all 75 items.

Top slack and port buffers
--------------------------

The first top run of ``--only slack,electrical`` on the new views failed::

   fail port_buffers: 65 ports meet logic with no buffer or pad between: adc_data[115], adc_data[119], ...
   fail setup/func/slow_1p08V_125C: -0.17534 ns (at least 0), u_regs.read_addr[1]$_DFFE_PP0P_/Q to u_ring.answer_hold[24]$_DFFE_PP_/D

Placement buffered only the output ports, and some sample bus bits reached
their capture register directly. Placement now runs ``buffer_ports`` on
inputs and outputs (436 and 63 cells at the top, 150 and 47 in the
partition).

The setup path passed at +0.163 ns in the ECO stage. Sign-off extracts the
slow corner with 1.12 times the capacitance of the flow's rules, and the
path drives 84 fF from a ``sg13g2_nand4_1`` with a 1.5 ns edge, so it lost
0.34 ns. The top's ECO now repairs setup to 0.4 ns on the flow's extraction
(``eco_setup_target``). The partition keeps 0.0, because its sign-off slack
was above the flow's. After both changes the run passed, setup +0.050 ns and
hold +0.102 ns.

Crossings
---------

The first whole run of the top failed on crossings that had no entry::

   fail unlisted/func: 474 crossings with no [[crossing]] entry: adc_rst_n (asynchronous) to u_adc_capture.u_sender_reset.stage[1] (clk), ...

The top's sign-off configuration now lists the three toggles as
synchronizers, the three resets with their copies in the other domain, and
the held sample, request and answer words as qualified by those toggles.
The check then passed 12 of 12 items.

Results
-------

Setup and hold up to the finish come from the stage's own estimate, and
from the flow's extraction after it. The top's area is its standard cells,
diodes included, without the lane macros and partitions.

=========== ======= ========= ========= ======== ====== ============
Level       Stage   Setup     Hold      Overflow Router Area (um2)
                    (ns)      (ns)               DRC
=========== ======= ========= ========= ======== ====== ============
bf_part     place   +0.424                              349,252
bf_part     cts     +0.256    +0.100                    364,744
bf_part     groute  +0.227    +0.100    7               366,785
bf_part     route                       0        0      366,785
bf_part     finish  +0.221    +0.067             0      366,785
bf_part     eco     +0.221    +0.067             0      366,785
bf_top      place   +0.377                              638,595
bf_top      cts     +0.363    +0.100                    670,866
bf_top      groute  +0.305    +0.100    76              682,267
bf_top      route                       0        0      682,267
bf_top      finish  +0.355    +0.064             0      682,267
bf_top      eco     +0.402    +0.080             0      683,957
=========== ======= ========= ========= ======== ====== ============

The top's ECO resized 10 cells and added 223 hold buffers and 5 diodes. The
top holds 801 diodes in all, 796 of them at the partition edges.

============================== ============ ============ ============
Figure                         Before       After fixes  Final
============================== ============ ============ ============
Antenna nets after the ECO     2            0            0
Top setup, ECO stage (ns)      +0.105       +0.163       +0.402
Top hold, ECO stage (ns)       +0.080       +0.058       +0.080
Top setup, sign-off (ns)                    -0.175       +0.220
Top hold, sign-off (ns)                     +0.073       +0.103
Ports without a buffer                      65           0
Flat setup, slow / fast (ns)   +0.105 /     +0.291 /     +0.221 /
                               +2.011       +2.026       +2.002
Flat hold, slow / fast (ns)    +0.148 /     +0.280 /     +0.198 /
                               +0.059       +0.090       +0.067
Partition setup, sign-off (ns) +0.369       +0.312       +0.293
Partition hold, sign-off (ns)  +0.072       +0.089       +0.081
============================== ============ ============ ============

"Before" is the routed top of ``c356a4c``. "After fixes" is the run with
the antenna repair and the output load, on the layouts of ``276bdea``, and
for flat timing and the partition on those of ``ce15883``.

Sign-off
--------

``signoff run signoff/bf_part.toml -j 8 --record`` gave 26 checks a pass,
DRC and LVS among them, with 10.71 mW of power and the static drop within
limits. It failed gatesim, on the two runs of the bench that plant a memory
fault::

   fail final/test=bist,fault64_scope=u_part0.g_slot_1_.,...: BENCH FAIL bist: register 08 reads 00000000, expected 00000200

The fault model finds its macro by instance path, and the netlists name it
``\g_slot[1].u_slot.u_sram.u_macro``, so no fault is planted there. Mutants
stayed open at 76.7 %. The new partition figures are recorded in
``runs/signoff.csv``.

``signoff run signoff/bf_top.toml -j 8`` gave these verdicts:

27 checks passed, the layout, timing, crossings, equivalence, bench,
gate-level, power, IR and LVS checks among them. Setup was +0.220 ns and
hold +0.103 ns over 51,552 endpoints, at 69.96 mW. Three checks failed and
one stayed open::

   FAIL  drc          3 of 4 items passed, 1798 s
        fail rule/TM2.bR: 25 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at (2685.20, 1781.49) in bf_top, (2115.65, 1781.49) in bf_top, (1092.62, 1763.49) in bf_top and 22 more
   FAIL  levels       0 of 1 items passed, 0 s
        fail bf_part: build/signoff/bf_part/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for bf_top: run once with --record, and commit it
   OPEN  mutants      1 of 2 items passed, 1101 s
        fail all: 80 % (at least 85), 24 of 30 caught

The TM2.bR markers lie about 2.5 um below the 8 um TopMetal2 straps of the
north mesh (a strap spans 1,784 to 1,792 um), where the router laid signal
wires on TopMetal2 at the LEF's spacing. The technology LEF does not carry
the 5 um spacing to wide lines on long parallel runs, so the router's own
check passes them. Levels fails because the partition's run failed
gatesim, and record has no top figures yet.

Static drop at the top was 0.14 % on VDD and 0.02 % on VDD_SA, with the
workload's power. The four partitions count with the power of their own run.

Not checked
-----------

The TM2.bR fix (keeping signal wires off TopMetal2 beside the straps, or
ending signal routing on TopMetal1) has not been tried, and the top has not
yet run with ``--record``.

The top's scan shift simulation fails since the port buffers, because its
chain trace stops at a repair inverter inside ``u_part1``. Later commits
that change only the bench and the sign-off lists were not in the signed
layouts.
