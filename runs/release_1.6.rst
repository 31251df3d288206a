Release 1.6
===========

Release 1.6 designs the core clock's trunk at both levels from the
floorplan and moves sign-off's power check to full imaging. The RTL, the
testbench and its cases, the function at every port, the core period of
5.88 ns, the outline, every pin, the supplies, the power sequence, the
supply grids and the spare plan are those of release 1.5. What changed:

- Clock trunk (Brachiumo-BF design specification, Clock trunk). At each
  level the clock tree stage builds fixed buffers from the ``clk`` port
  down to regional taps, placed from the floorplan by query
  (``flow/trunk.tcl``, ``flow/bf_part/trunk.tcl``, ``flow/bf_top/trunk.tcl``),
  with the routing rule ``bf_trunk`` (twice the width and spacing of
  Metal3 to Metal5) on its nets. The cells and nets are kept, so no repair
  changes them. The tree builder makes the trees below the taps, the stage
  evens out the taps' regions with delay cells below them, and the top's
  four partition pins hang on one adjustment cell chosen from the
  partition's insertion delay. The trunk is routed on the floorplan alone
  in a stage of its own (``7_trunk``, ``flow/trunk_route.tcl``), and its
  wires are given to the design before detailed routing.
- Power window (Brachiumo-BF design specification, Power window).
  Sign-off's power check, and its IR drop, read one full-imaging emission
  interval of the workload run: the top from 536,807.15 to 547,661.63 ns,
  the partition (``u_part0``) from 547,661.63 to 558,516.11 ns, 1,846 core
  cycles each. ``make power-window-check`` derives both from the case and
  the period.
- Power goals (Power goals): the base below plus 2 %, 123.15 mW for the
  block and 21.76 mW for the partition. Release 1.1's whole-run goals
  (59.0 and 9.6 mW) are retired with their basis.

No RTL changed: no path report asked for it. The release was built and
judged in one run from a clean clone of commit ``c1d7d8a``, placed where the
sign-off command finds the locked limits::

   git clone REPOSITORY rel && cd rel
   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/bf_part.toml --release
   signoff run signoff/bf_top.toml --release
   make release-images
   make glitch-power
   make ir-drop-imaging

``make signoff`` took 59 minutes and exited 0. It synthesized, placed, routed and streamed both
levels, proved both routed netlists equal to the RTL, ran the whole
sign-off of the partition and then of the top, and ran the project's own
scripts (power window check, power breakdown, flat timing, SRAM paths,
clock arrivals, IR drop, unknown-state and power-cycle runs, BIST fault
and four-state runs, the trunk check and the trunk window, scan shift on
both routed netlists, floorplan and spare checks, the hand-off set and
its check). Both levels gave SIGNOFF PASS at 5.88 ns in every mode
(``func``, ``sa_off``, ``shift``) with the lock present. Excerpts::

   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make glitch-power`` was started on the same build while the project's
scripts of ``make signoff`` ran, since it reads only the routed levels.

Base
----

The base is release 1.5 on the new basis: release 1.5's layouts, the
release build of ``c005ea5`` with the same DEF digests (top
``e56cfe9a...``, partition ``b9256d3d...``), in a clean clone of
``c005ea5`` with only the two power windows added and the power goals taken
out, through the whole sign-off of the partition and then of the top
(``--record``, since the recorded figures of that commit are on the old
basis). Both gave SIGNOFF PASS, so the top counted each partition from the
partition's whole run (I1). A first pass without ``--record`` failed the
partition's record check on its power figure (21.335 against 7.569 mW
recorded) and was run again.

=========================================== ============ =================
Figure, base in the window                  Whole runs   Glitch runs, zero
                                            of both      delay (release
                                            levels       1.5's record)
=========================================== ============ =================
Block (mW)                                  120.735      119.309
Each partition (mW)                         21.335       20.44 to 21.28
Top's own cells (mW)                        35.395       35.089
Clock trees, top's own (mW)                 7.600
Clock trees, each partition (mW)            4.183
Clock trees, block (mW)                     24.330
Outside the trees, block (mW)               96.405
IR drop, sign-off, top / partition          0.209 % /
                                            0.140 %
=========================================== ============ =================

The two agree within 1.2 %. The glitch runs' window starts one clock edge
later (536,813.03 ns, 1,845 cycles) and plays the netlists in another
simulator with shifted clock ports, and its per-copy figures are the four
copies in the top's window, of which the written copy draws least; the
partition's own window has all four of its slots summing, so 21.335 mW
lies above every copy (Power window). For the record, release 1.5's
figures on the old whole-run basis were 41.974 mW for the block, 7.145 mW
for each partition and 13.39 mW for the top's own cells.

Clock trunk
-----------

The trunk as built in the release run (``make trunk-check``, excerpts)::

   trunk-check: build/bf_part/final.def: 4 trunk nets, 3 trunk cells, 4 regional taps
   trunk-check: PASS, every trunk net carries bf_trunk (width 0.4, spacing 0.42 um or more) on Metal3 to Metal5, with 0 pin stubs below them of 5.0 um at most
   trunk-check: build/bf_top/final.def: 11 trunk nets, 10 trunk cells, 8 regional taps
   trunk-check: PASS, every trunk net carries bf_trunk (width 0.4, spacing 0.42 um or more) on Metal3 to Metal5, with 3 pin stubs below them of 5.0 um at most

The pictures draw each trunk from the release build's final DEF
(``flow/trunk_image.py``): ``runs/trunk_bf_part_1.6.svg`` and
``runs/trunk_bf_top_1.6.svg``.

The check was seen to fail twice on bad inputs, on copies of a trial
build's top DEF (candidate C's trunk, before the trunk was routed on the
floorplan alone): with the rule taken off one net
(``sed`` on ``trunk_west_net``), and with the layer range narrowed to
Metal3 and Metal4::

   trunk-check: trunk_west_net carries no non-default rule
   trunk-check: FAIL, 1 faults

   trunk-check: trunk_east_net: 45.60 um of wire on Metal5, off Metal3 to Metal4
   trunk-check: FAIL, 86 faults

Its first version also failed on a real build: a taper of 2.31 um into a
tap's pin, over the 2 um that it then allowed. The bound was set to 5 um,
about one cell row, since the router tapers a ruled wire to default width
only on its way into a pin.

The partition's plan put the trunk's root buffer at the pin, its north
node at (366.7, 1130.2) and south node at (366.7, 793.8), and the taps at
the centres of the two north halves and of the two logic columns. The
top's plan put the root at the port, the adjustment cell and the
partition branch's driver at the middle of the four partition pins, and
the top logic branch's delay cells, centre and side buffers in the strip
at the gaps of the lower SRAM row. Every place comes from the outline,
the pins and the macros alone.

Candidates
----------

Each candidate was laid out at full size in a copy of the working tree and
judged on its routed ECO database with sign-off's slack, clocks and power
checks (``--only``, each with its own ``--out``) and ``make sram-paths``.
The top's ``--only`` power runs count each partition by its Liberty view,
since they have no whole partition run of the same layout (I1), so their
figure is the top's own cells.

- A. The builder on the tap nets and the gated nets alone
  (``clock_tree_synthesis -clk_nets``): it built each net's tree on its
  own, and the partition's registers lay 1.644 ns apart at the tree stage.
  Dropped there.
- B. The trunk kept, and the builder on the whole clock from its port,
  without evening out the taps: it balanced each tap's tree but not the
  taps against each other. The partition's registers lay 588 ps apart and
  the top's 1,903 ps apart at the tree stage, where the tree builder of
  release 1.5 had 404 and 1,035 ps. Dropped there.
- C. B with the taps evened out by delay cells below them, every trunk
  cell of drive 8 in the partition.
- D. C with drive 4 throughout the partition's trunk.
- E. C with drive-4 taps in the partition and a drive-8 spine. This is
  the release.
- F. C with a drive-8 root and drive-4 nodes and taps in the partition.
- G. E's partition with the top's taps of drive 8. This is the release.
- H. E's partition with the top's taps of drive 4.

================================= ======= ======= ======= ======= =======
Partition, routed ECO database    Base    C       D       E       F
================================= ======= ======= ======= ======= =======
Power in the window (mW)          21.335  21.373  21.208  21.282  21.231
Clock trees (mW)                  4.183   4.278   4.115   4.124   4.116
Clock latency (ns)                1.685   1.522   1.804   1.629   1.698
Setup / hold (ns)                 +0.217  +0.269  +0.252  +0.332  +0.287
                                  +0.097  +0.089  +0.094  +0.091  +0.091
Tree at the tree stage (mW)       4.210   4.093   4.003   3.993   4.002
================================= ======= ======= ======= ======= =======

================================= ======= ======= ======= =======
Top, routed ECO database          Base    C       G       H
================================= ======= ======= ======= =======
Top's own cells (mW)              35.395          34.699  35.076
Top's clock trees (mW)            7.600           6.972   7.254
Clock latency (ns)                2.763   2.546   2.536   2.727
Setup / hold (ns)                 +0.160  +0.199  +0.325  +0.454
                                  +0.069  +0.093  +0.102  +0.102
Lane SRAM leads, slow (ns)        0.76 to 0.78 to 0.87 to 0.77 to
                                  0.95    0.95    0.96    1.10
Tree at the tree stage (mW)       7.120   6.069   5.883   6.292
================================= ======= ======= ======= =======

The tree-stage rows come from ``flow/clock_power.tcl`` (as ``make
clock-power-LEVEL`` runs it) at ``7_cts``, with the activity of the base's
windowed sign-off runs for every build, the base's own included (I4). The
estimate annotates the activity by pin name, and the trunk's new nets have
no name in the base's netlist, so it takes them at the clock's own rate;
it also reads placement parasitics. It puts C highest of the four
partitions, as sign-off does, and D, E and F within 0.011 mW of each other
(sign-off: within 0.009 mW), but it puts C 0.12 mW under the base, where
sign-off puts it 0.10 mW over. C's top was not run through ``--only power``; its row is blank there.

D and F missed the partition's latency target (1.804 and 1.698 against at
most 1.685 ns): drive 4 on the spine made the clock later. H's drive-4 taps
made the top's clock 0.19 ns later and its power higher; the evening out
padded four of the top's regions there, against two in G.

Three ways of routing the trunk were compared on the stability pair below
(the top against this release's partition and against release 1.4's):
routed with everything else, its routes followed the placement, and five
of the eleven nets differed, one by 335 um of Metal5; routed first
(``detailed_route -first_nets``), the same five differed; routed on the
floorplan alone (``7_trunk``) and given to the design before detailed
routing, only one net differs (next section). The third is the release.

Stability
---------

The top of the release was built again from the same code against two
other partitions with the same pins and outline, each beside the release
build for ``flow/trunk_compare.py`` (``make trunk-compare``):

- release 1.4's partition, laid out again from ``222f455``: insertion
  delay 1.969 ns in its slow view, against this release's 1.696 ns, and
  other antenna values on its clk pin (57.0 um2 of Metal4 behind it
  against 4.8 um2). It picks ``sg13g2_buf_8``, as the release does.
- candidate C's partition (drive-8 trunk, 1.551 ns), with the clk pin of
  this release's. It picks ``sg13g2_dlygate4sd1_1``, so the adjustment
  point changes.

Against release 1.4's partition (``build/stability_top``)::

   trunk-compare: adjustment point trunk_adjust: sg13g2_buf_8 and sg13g2_buf_8, at (1574880, 1496880) and (1574880, 1496880)
   trunk-compare: net trunk_adjust_net on the adjustment point, the same
   trunk-compare: net trunk_root_net on the adjustment point, the same
   trunk-compare: 18 trunk cells and 11 trunk nets in build/bf_top/final.def, 18 and 11 in build/stability_top/final.def
   trunk-compare: net trunk_part_w_net is connected or routed differently
   trunk-compare: FAIL, 1 differences

Against candidate C's partition (``build/stability2_top``)::

   trunk-compare: adjustment point trunk_adjust: sg13g2_buf_8 and sg13g2_dlygate4sd1_1, at (1574880, 1496880) and (1574880, 1496880)
   trunk-compare: net trunk_adjust_net on the adjustment point, routed differently
   trunk-compare: net trunk_root_net on the adjustment point, routed differently
   trunk-compare: 18 trunk cells and 11 trunk nets in build/bf_top/final.def, 18 and 11 in build/stability2_top/final.def
   trunk-compare: net trunk_part_w_net is connected or routed differently
   trunk-compare: FAIL, 1 differences

In both, every trunk cell, its master and its place are the same, apart
from the adjustment cell's master, and nine of the eleven nets are routed
exactly alike; the two nets on the adjustment cell differ only where the
other master's pins are. The one other net is ``trunk_part_w_net``,
which drives the clk pins of ``u_part0`` and ``u_part1``:

- Its route from the ``7_trunk`` stage is the same with candidate C's
  partition, and differs with release 1.4's, whose clk pin brings other
  antenna values: the router cures the antenna ratio at that pin.
- Its final route differs from its ``7_trunk`` route in every build: the
  detailed router moved its wire at the partition pins to make way for
  other nets, which follow the placement. It has 821.5 um of wire in the
  release, 821.5 um with C's partition (a jog of 0.5 um moved between
  Metal4 and Metal5) and 818.6 um with release 1.4's.

This is listed as open in the README. The other ten nets' final routes
equal their ``7_trunk`` routes in the release build.

=========================================== ============ ============ ============
Figure                                      This         Release      Candidate
                                            release's    1.4's        C's
                                            partition    partition    partition
=========================================== ============ ============ ============
Partition insertion delay, slow view (ns)   1.696        1.969        1.551
Adjustment cell                             buf_8        buf_8        dlygate4sd1
Top's mean clock latency, sign-off (ns)     2.536        2.546        2.529
Top setup / hold, sign-off (ns)             +0.325 /     +0.306 /     +0.382 /
                                            +0.102       +0.096       +0.087
Flat setup, slow (ns)                       +0.322       +0.219       +0.272
Flat hold, fast (ns)                        +0.081       +0.063       +0.083
Across the partitions' edges, setup slow    +0.466       +0.627       +0.461
(ns)
Across the partitions' edges, hold fast     +0.196       +0.145       +0.135
(ns)
=========================================== ============ ============ ============

The top's latency moved by 0.010 and 0.007 ns. Flat timing linked each top
with its own partition's netlist and SPEF (``flow/flat_timing.tcl``, which
now also reports the worst path through the partitions' pins); the flat
hold of +0.063 ns with release 1.4's partition lies inside that partition,
as in release 1.4. The stability tops were run through sign-off's slack,
clocks and electrical checks (``--only``), flat timing and the trunk
check, not through the whole sign-off.

Window of the adjustment point
------------------------------

``make trunk-window`` in the release run timed the block flat with the
adjustment cell's delay moved by -0.15 and +0.30 ns at the slow corner
(scaled at the fast corner by the partition's insertion delays in its two
views, 0.709 / 1.696 of them), which stands for a partition that much
faster or slower. It passed at both edges:

=================== =================== =================== ===============
Shift (ns, slow)    Flat setup, slow    Edges' setup, slow  Edges' hold,
                                                            fast
=================== =================== =================== ===============
-0.15               +0.322              +0.439              +0.223
0 (as built)        +0.322              +0.466              +0.196
+0.30               +0.151              +0.151              +0.064
=================== =================== =================== ===============

At +0.35 ns, run on a trial build of the same layout, the edges' setup
came to +0.098 and their hold to +0.042 ns, under the release's bars, so
the window stops at +0.30 ns.

Figures beside the base
-----------------------

The base's figures are those of its whole runs above. Block figures are
the top's own cells plus four times the partition, as the top's whole run
counts them.

=============================== ============== ============== ============
Figure                          Base           Release 1.6    Target
=============================== ============== ============== ============
Top mean clock latency (ns)     2.763          2.536          at most
                                                              2.763
Partition mean clock latency    1.685          1.629          at most
(ns)                                                          1.685
Clock trees, block (mW)         24.330         23.466         at most base
Outside the trees, block (mW)   96.405         96.361         at most base
Block power (mW)                120.735        119.827        at most
                                                              base; goal
                                                              123.15
Each partition (mW)             21.335         21.282         goal 21.76
Top's own cells (mW)            35.395         34.699
Clock trees' share              20.2 %         19.6 %
Energy per image point (nJ)     0.710          0.705
Partition setup / hold (ns)     +0.217 /       +0.332 /       +0.10 /
                                +0.097         +0.091         +0.05
Top setup / hold (ns)           +0.160 /       +0.325 /       +0.10 /
                                +0.069         +0.102         +0.05
Flat setup, slow / hold, fast   +0.252 /       +0.322 /       +0.10 /
(ns)                            +0.085         +0.081         +0.05
Hold into slot / lane SRAMs,    +0.125 /       +0.091 /       +0.066
sign-off fast (ns)              +0.088         +0.104
SRAM lead over its capture      0.75 to 0.95   slots 0.74 to  at least 0.7
registers, slow (ns)                           0.99, lanes
                                               0.87 to 0.96
IR drop at sign-off, window,    0.209 % /      0.188 % /      each 0.8 %
top / partition                 0.140 %        0.145 %
Partition / top clock skew (ns) 0.194 / 0.311  0.321 / 0.480
Port skew, partition / top (ns) 0.121 / 0.083  0.199 / 0.175
Flops behind a clock gate       89.2 / 99.0 %  89.2 / 99.0 %
(top / partition)
=============================== ============== ============== ============

The energy per image point is the block's power times the core period, at
one point a cycle. The SRAM leads come from ``make sram-paths`` on the
flow's extraction, the rest from sign-off. The base's flat timing is
release 1.5's (same layouts). The skews rose: the builder balances each
tap's tree, and the evening out of the taps leaves up to 0.06 ns between
regions; the port skews stay within sign-off's bound.

``make ir-drop`` (1.25 times the windowed power of both whole runs) gave
VDD 2.38 mV and VDD_SA 4.99 mV (partition 3.31 plus top 1.68), against
21.6 mV.

Clock latency
-------------

``runs/clock_latency_1.6.svg`` (``make clock-arrivals`` and ``make
latency-histogram``) draws the top's register arrivals of release 1.5's
and 1.6's release builds: mean 2.780 ns, 2.620 to 2.920 ns, against mean
2.560 ns, 2.301 to 2.739 ns, with the lane SRAMs' clock pins at 1.850 to
2.070 ns against 1.640 to 1.718 ns.

Power window check
------------------

``make power-window-check`` in the release run (excerpt)::

   power-window: bf_top: emission 16 to 17, 536807.15 to 547661.63 ns, 1846 core cycles; its schedule ends by 547391.38 ns by the timing rule, 45 cycles before the end
   power-window: bf_part: u_part0, emission 17, one emission interval of 10850.0 ns rounded up to 1846 core cycles, 547661.63 to 558516.11 ns; its schedule ends by 558241.38 ns, 46 cycles before the end
   power-window: PASS

Sign-off's power runs confirm the windows: "activity is counted from
536807 to 547662 ns of the run's 573716" at the top, and from 547662 to
558516 ns at the partition. The check's derivation was compared with a
simulated run, and seen to fail on a changed period, as
``tests/power_window/README.rst`` records.

Release bars
------------

The release bars on the same build (``signoff run --release``)::

   SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's mutants by the top's bench scored 90 % of all and 85 % of
control logic, as in release 1.5. The layout pictures of the release build
(``make release-images``) are ``runs/release_1.6_part.png``,
``runs/release_1.6_top.png`` and ``runs/release_1.6_small.png``.

Glitch power and IR drop at full imaging
----------------------------------------

``make glitch-power`` played emission 16 of the full-imaging case
(536,813.03 to 547,661.63 ns, 1,845 core cycles, one edge after the
sign-off window) on both routed levels with and without their SDF, under
the conditions of release 1.5's record: 0 timing violations, every
annotatable instance annotated (33,027 at the top and 84,608 in the
partitions), the memories giving read data 5.070 to 5.343 ns after their
clock net as their SDF arcs say, and registers and ports equal in every
sample of the window. Excerpt of ``build/glitch/power_summary.txt``::

   level       zero-delay mW  annotated mW  glitch mW  glitch %
   top                34.384        36.764      2.380      6.92
   u_part0            20.389        22.981      2.592     12.71
   u_part1            21.221        24.073      2.852     13.44
   u_part2            21.192        24.038      2.846     13.43
   u_part3            21.190        24.041      2.851     13.45
   block             118.376       131.898     13.521     11.42

Release 1.5 gave 119.309 and 133.314 mW. The zero-delay block is 1.2 %
under sign-off's 119.827 mW in its own window, and every partition copy
lies under the partition's 21.282 mW, as the window's bound says. The
slots add 10.83 mW of glitches and the lanes 1.78 mW.

``make ir-drop-imaging`` at 1.25 times the annotated power::

   rail         top_mV    part_mV   total_mV   limit_mV
   VDD            2.53       0.00       2.53      21.60  ok
   VDD_SA         1.90       3.60       5.50      21.60  ok
   ir-drop: PASS

Each level stays within its 0.8 % (8.6 mV at 1.08 V): the top 2.53 and
1.90 mV, the partition 3.60 mV.

Hand-off
--------

``make handoff`` wrote the 28 files of the hand-off set and ``make
handoff-check`` read every one back, with ``abstract-check: PASS, both
abstracts as in release 1.3`` (202 and 511 pins, 237 and 524 pin shapes).
Every port arc of the top's three timing models was within 6 ps of the
routed netlist (release 1.5: 7 ps); the ``func`` table is in the
integration notes. The insertion delay of ``clk`` in the slow models is
2.55 ns at the top (2.65) and 1.70 ns in the partition (1.61).

Both levels' scan chains are those of release 1.5: ``flow/scan_compare.py``
found the partition's 3,212 and the top's 6,311 flop-to-flop links of the
two release builds' routed netlists the same, and was seen to report a
difference on a copy of the partition netlist with one scan input renamed.
The shift runs passed on every chain (``make scan-shift``: 8 chains of 399
flops in the partition, 46 at the top, the longest 481).

Other runs of the release passed: the unknown-state and power-cycle runs
on the RTL and on both routed netlists, BIST with a faulty memory model,
and the floorplan and spare checks (20 groups in the partition, 34 at the
top, 0 used). The partition's spare groups stand where release 1.5 had
them; the top's moved by up to 43 um with the placement around them, since
the top's timing-driven placement reads the new partition views
(``runs/spares_release_1.6_part.txt``, ``runs/spares_release_1.6_top.txt``). The memory test on the final netlists (``make
bist-four-state``) held ``A_BIST_EN`` high for 2,564 edges at each lane and
slot macro, as expected, with the listed break alone: 8 lane and 16 slot
test-port accesses on the edge before ``A_BIST_EN`` fell, in core cycle
6,175, where ``rst_n`` stops a running test.

Layout digest
-------------

SHA-256 of the release build's DEFs: top ``build/bf_top/final.def``
``e63bc86aa4825863...``, partition ``build/bf_part/final.def``
``3fd31baeae34adfa...``. The trial build of the same code in a working copy
(candidates E and G) gave the same top DEF byte for byte.

Mutants and coverage
--------------------

No RTL changed, and sign-off's scores are release 1.5's: mutants 90 % of
all and 90 % of control logic in the partition, 90 % and 85 % at the top;
lines and branches 100 / 99.4 % in the partition and 99.52 / 97.35 % at
the top. The survivors are those listed in the README.

Not checked
-----------

- Nothing was run at 6.45 ns. Power is the slow corner's.
- The partition's power figure is ``u_part0`` in its own window; the four
  copies in the top's window were not run through sign-off one by one.
- The stability runs' tops were not taken through the whole sign-off, only
  their slack, clocks and electrical checks (``--only``), flat timing and
  the trunk check.
- DRC density was not checked.
