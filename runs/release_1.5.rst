Release 1.5
===========

Release 1.5 takes back the clock tree cost of release 1.4's SRAM read
skew. The RTL, the testbench and its cases, the function at every port,
the core period of 5.88 ns, the outline, every pin, the supplies, the
power sequence, the partition places, the supply grids and the spare plan
are those of release 1.4. Only the clock tree stage changed:

- Each SRAM's clock pins (``A_CLK`` and ``A_BIST_CLK``) hang on a drive-4
  buffer of their own, which the stage feeds from the latest net of the
  SRAM's branch that clocks the SRAM at least 0.7 ns ahead of the mean
  arrival at its capture registers (``flow/sram_taps.tcl``). The capture
  registers and every other register stay where the tree builder put
  them, and the tree buffers that only balanced the SRAMs are removed.
- Release 1.4 set the same 0.7 ns as latencies, 0.3 ns early on the SRAMs
  and 0.4 ns late on the capture registers, which the builder met by
  delaying most other branches. That code is gone; ``CLOCK_SKEW=none``
  builds the tree without any skew, as the base below.

No RTL changed: the worst paths of both levels close in layout. The
release was built and judged in one run from a clean clone of commit
``c005ea5``, placed where the sign-off command finds the locked limits::

   git clone REPOSITORY rel && cd rel
   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/bf_part.toml --release
   signoff run signoff/bf_top.toml --release
   make release-images
   signoff run signoff/bf_part.toml --only power -D power_cases=tests/cases/ \
     --out build/power_locked/bf_part
   signoff run signoff/bf_top.toml --only power -D power_cases=tests/cases/ \
     -D part_report=build/power_locked/bf_part/report.json --out build/power_locked/bf_top

``make signoff`` took 56 minutes and exited 0. It synthesized, placed,
routed and streamed both levels, proved both routed netlists equal to the
RTL, ran the whole sign-off of the partition and then of the top, and ran
the project's own scripts (power breakdown, flat timing, SRAM paths, clock
arrivals, IR drop, unknown-state and power-cycle runs on RTL and
netlists, BIST fault and four-state runs, scan shift on both routed
netlists, floorplan and spare checks) and the hand-off set with its
read-back check.

.. image:: release_1.5_top.png
   :width: 400

The routed top with its spare cells in white (``release_1.5_part.png`` is
the partition).

Base
----

The base is release 1.4's flow with the skew taken out: the same commit,
``make route-part gds-part views-part route-top gds-top CLOCK_SKEW=none``
in a second clean clone, at 5.88 ns. Its tree stage runs the tree builder
as release 1.4's did, without the latencies and without the option that
builds them as skew, and then the same repairs; release 1.4's stage with
its latencies set to zero was not run beside it. Then came sign-off's slack, clocks and
power checks on its routed netlists under the full-imaging case
(``tests/cases/grade/workload``). Its reads miss (partition -0.211 ns,
top -0.172 ns, both on an SRAM's ``A_DOUT``), but its tree is the tree
without skew on the same RTL, period, corner and workload.

The top's power check counts a partition only from a partition run that
passed sign-off, so the base top's run counted the partitions by their
Liberty views, which hold no power. The block figures below are the top's
own plus four times the partition's run, added here, as for every
candidate.

================================= ========= ========= =============
Figure                            Partition Top       Block
================================= ========= ========= =============
Mean clock latency, slow (ns)     1.657     2.693
Clock skew (ns)                   0.198     0.206
Clock trees' power (mW)           1.802     4.523     11.731
Power outside the trees (mW)      5.361     8.620     30.063
Power (mW)                        7.163     13.143    41.794
================================= ========= ========= =============

The targets of this release follow from it: latencies at most 1.757 ns
(partition) and 2.793 ns (top), clock trees at most 12.231 mW, and power
outside the trees at most release 1.4's 30.125 mW.

Candidates
----------

Every candidate was laid out at full size in a copy of the working tree
and judged on its routed ECO database: sign-off's slack, clocks and power
checks (``--only``, each with its own ``--out``), and ``make sram-paths``
on the flow's extraction. The top was always timed with the partition
views of the same candidate. The layouts repeat exactly: the release
build gave the figures of candidate B bit for bit.

A. The taps alone, in one pass that accepted an SRAM up to 0.05 ns later
   than its target. Later taps then loaded the nets that earlier ones hung
   from, and lane 0 ended 0.64 ns ahead of its capture registers; the
   top's ring answer path came out at +0.094 ns.
B. The taps set twice, each no later than its target. This is the
   release.
C. B with power recovery (``repair_timing -recover_power 50``) after setup
   repair at both levels. It saved 9 uW in each partition, but the
   partition's views moved by 4 ps, the top's placement followed them, and
   the tree builder sized the top's trunk with drive-8 cells where B has
   drive-16 ones: the top's latency rose to 3.102 ns.
D. B with power recovery at the top only, at the flow's setup margin and
   at 0.25 ns. The ring answer path fell to +0.083 and +0.015 ns.
E. B with the top's hold margin at the tree stage lowered from 0.1 to
   0.05 ns, since the early SRAM clocks need less hold repair: 128 fewer
   hold buffers, no power saved, and top hold +0.062 ns.
F. B with the lane SRAMs 0.6 ns ahead: the ring answer path fell to
   +0.048 ns and hold to +0.053 ns.
G. B with each slot SRAM trimmed to 0.7 ns by a cell in front of its tap
   buffer: the partition gained setup (+0.302 ns) and 8 uW outside its
   tree, but the top's tree came out 0.39 ns later and its hold fell to
   +0.019 ns.

At the clock tree stage, through the same estimate (``flow/clock_power.tcl``
as ``make clock-power-LEVEL`` runs it: placement parasitics, with the
activity of release 1.4's sign-off power run for every build), against the
base and release 1.4's build:

============================ ========= ========= ========= =========
Tree power at the tree stage Base      Rel. 1.4  B         G
(mW)
============================ ========= ========= ========= =========
Partition                    1.771     2.169     1.737     1.743
Top                          4.055     4.675     4.299     4.029
============================ ========= ========= ========= =========

On the routed ECO databases (sign-off for latency, skew, slack and power;
``make sram-paths`` for the SRAM paths, flow extraction):

=================================== ======= ======= ======= ======= ======= ======= =======
Figure                              Base    1.4     B       C       D       E       G
=================================== ======= ======= ======= ======= ======= ======= =======
Partition latency (ns)              1.657   1.724   1.685   1.672   1.685   1.685   1.686
Partition skew (ns)                 0.198   0.473   0.194   0.203   0.194   0.194   0.190
Top latency (ns)                    2.693   3.348   2.763   3.102   2.759   2.726   3.155
Top skew (ns)                       0.206   0.551   0.311   0.265   0.302   0.299   0.514
Partition setup / hold (ns)         -0.211  +0.249  +0.217  +0.179  +0.217  +0.217  +0.302
                                    +0.097  +0.066  +0.097  +0.102  +0.097  +0.097  +0.091
Top setup / hold (ns)               -0.172  +0.131  +0.160  +0.162  +0.083  +0.166  +0.257
                                    +0.081  +0.098  +0.069  +0.096  +0.083  +0.062  +0.019
Slot SRAM lead, slow (ns)           0.17 to 0.66 to 0.75 to 0.76 to                 0.69 to
                                    0.21    0.70    0.80    0.80                    0.76
Slot read, setup (ns)               -0.229  +0.219  +0.377  +0.237                  +0.280
Slot capture loads, setup (ns)      +2.034  +1.621  +1.733  +1.765                  +1.892
Slot inputs, setup (ns)             +0.411  +0.941  +0.635  +0.191                  +0.780
Slot inputs, hold, fast (ns)        +0.096  +0.063  +0.127  +0.131                  +0.096
Lane read, setup (ns)               -0.180  +0.189  +0.261  +0.342                  +0.293
Lane inputs, setup (ns)             +1.354  +1.426  +1.197  +1.476                  +1.401
Lane inputs, hold, fast (ns)        +0.106  +0.104  +0.107  +0.098                  +0.098
Clock trees, block (mW)             11.731  13.934  11.831  11.826  11.829  11.812  11.588
Outside the trees, block (mW)       30.063  30.125  30.143  30.069  30.121  30.146  30.120
=================================== ======= ======= ======= ======= ======= ======= =======

Candidates A and F are left out of the table; their partitions are B's.
A's top had 2.759 ns of latency and +0.094 / +0.087 ns of setup and hold,
F's 2.730 ns and +0.048 / +0.053 ns. Blank cells were not measured: D and
E change only the top after its tree.

B meets every target but one: the power outside the trees is 30.143 mW,
0.018 mW (0.06 %) over release 1.4's 30.125 mW. C, D and E were the three
attempts at it, and G a fourth. Each that met it broke another target, so
B stands and the miss is listed in the README. What bounds it: the SRAM
inputs lose the lead that the reads gain, and the tree stage's setup
repair upsizes the delay generators' address and enable logic for it
(1,990 cells resized against the base's 1,377), about 15 uW a partition
over the base. Power recovery would take that back, but it shortens the
top's ring answer path, ``u_regs.read_addr`` into ``u_ring.answer_hold``,
whose long mux wires the flow times 0.1 ns more kindly than sign-off, and
any change of the partition moves the top's tree by up to 0.4 ns
(candidates C and G), because the tree builder sizes the top's trunk anew.

Verdicts
--------

From ``make signoff``::

   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat-timing: PASS at the slow and fast corners
   ir-drop: PASS
   scan-shift: PASS (bf_top netlist, seed 1)
   handoff-check: PASS, every view of build/handoff read

The release bars, on the same build::

   SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off at 5.88 ns in every mode (``func``, ``sa_off``
and ``shift``), with every bar of release 1.4. The power-cycle and reset
runs passed on the RTL and on both routed netlists, and the memory test on
the final netlists (``make bist-four-state``) held ``A_BIST_EN`` high for
2,564 edges at each lane and slot macro, as expected, with the listed
break alone: 8 lane and 16 slot test-port accesses on the edge before
``A_BIST_EN`` fell, in core cycle 6,175, where ``rst_n`` stops a running
test. ``make bist-fault`` found the planted faults (``BIST_FAIL`` bits 3
and 19). Every chain shifted with 0 wrong bits: 8 chains of 399 flops in
the partition and 46 at the top, the longest 481 flops.

Figures beside release 1.4
--------------------------

Release 1.4's figures are those of its release run, on the same
full-imaging case at the same clock.

=============================== ============== ==============
Figure                          Release 1.4    Release 1.5
=============================== ============== ==============
Partition setup, slow (ns)      +0.249         +0.217
Partition hold (ns)             +0.066         +0.097
Top setup, slow (ns)            +0.131         +0.160
Top hold (ns)                   +0.098         +0.069
Flat slow setup / hold (ns)     +0.153/+0.170  +0.252/+0.261
Flat fast setup / hold (ns)     +1.679/+0.063  +1.765/+0.085
Hold into slot SRAMs, sign-off  +0.066         +0.125
Hold into lane SRAMs, sign-off  +0.098         +0.088
Partition clock latency (ns)    1.724          1.685
Partition clock skew (ns)       0.473          0.194
Partition port skew (ns)        0.392          0.121
Top clock latency (ns)          3.348          2.763
Top clock skew (ns)             0.551          0.311
Top port skew (ns)              0.375          0.083
Insertion delay in the models   3.63 / 1.97    2.65 / 1.61
(top / partition ``clk``, ns)
Block power (mW)                44.059         41.974
Each partition (mW)             7.569          7.145
Top's own cells (mW)            13.78          13.39
Clock trees, block (mW)         13.934         11.831
Clock trees' share              31.6 %         28.2 %
Outside the trees, block (mW)   30.125         30.143
Energy per image point (nJ)     0.848          0.808
Flops behind a clock gate       89.2 / 99.0 %  89.2 / 99.0 %
(top / partition)
IR drop VDD / VDD_SA (mV)       1.16 / 2.30    1.30 / 1.98
Partition utilization           68.28 %        68.23 %
Top utilization                 80.24 %        80.19 %
Cells, partition / top          16,223/23,179  16,223/23,179
Spare groups, partition / top   20 / 34        20 / 34
Longest scan chain (flops)      481            481
Hand-off, worst port arc (ps)   8              7
=============================== ============== ==============

- Clock. The top's mean latency fell by 0.59 ns and the partition's by
  0.04 ns; both are within 0.1 ns of the base (2.693 and 1.657 ns). The
  skews fell to what the tree builder leaves, since no register is skewed
  on purpose now. The clock trees draw 2.10 mW less than in release 1.4
  (top 4.752 against 5.110 mW, each partition 1.770 against 2.206 mW),
  0.10 mW above the base: the taps and the longer wires to them cost
  0.23 mW at the top, and the partition's trees are 0.03 mW below the
  base, because the four balance chains of its SRAMs are gone.
- Setup. The partition's worst path is now the memory test's compare
  (``u_bist.check_expect`` into ``u_bist.fail[3]``, +0.217 ns); its SRAM
  reads have +0.388 ns at sign-off. The top's worst is the ring answer
  path again (+0.160 ns).
- Hold. The early SRAM clocks give the SRAM inputs more hold margin; the
  partition's worst hold is now ``setup_data[38]`` into its pin register
  (+0.097 ns), and the top's an ADC sample bit into its held register
  (+0.069 ns), both above the repair target of 0.05 ns.
- IR drop. VDD rose by 0.14 mV at a trunk buffer of the top's tree; VDD_SA
  fell with the partitions' power (1.42 + 0.56 mV).

The figures in the table are sign-off's, except flat timing (``make
flat-timing``), the insertion delays (the ``max_clock_tree_path`` arcs of
the hand-off timing models at the smallest input slew), the power split
(``make power-breakdown``) and the IR drop (``make ir-drop``).

Clock latency
-------------

.. image:: clock_latency_1.5.svg

The late clock arrival at every register of ``clk`` in the top at the
slow corner, release 1.4 against release 1.5, with the SRAM clock pins
(short ticks) and the partition clock pins (long ticks) below the axis.
Both sets come from ``make clock-arrivals`` of this commit on each
release build (release 1.4's from its release build of ``222f455``) and
``make latency-histogram LATENCY_REFERENCE=...``. The histogram's means
count the 5,763 registers of ``clk`` alone and read 3.40 and 2.78 ns;
sign-off's latency figure is its own. The lane SRAMs' clock now arrives
at 1.85 to 2.07 ns, against 2.96 to 3.09 ns.

SRAM clock skew
---------------

``make sram-paths`` in the release run, on the flow's extraction (late
arrivals at the slow corner, worst slack of each kind):

====================== ================ ==============
Figure                 Slots (256x64)   Lanes (256x48)
====================== ================ ==============
SRAM ahead of its      0.75 to 0.80     0.76 to 0.95
capture registers (ns)
Read path, setup       +0.377 ns        +0.261 ns
Capture loads, setup   +1.733 ns        +1.544 ns
Address, setup         +0.967 ns        +3.456 ns
Write data, setup      +3.154 ns        +3.764 ns
Enables, setup         +0.635 ns        +1.284 ns
                       (``A_MEN``)      (``A_MEN``)
Memory test, setup     +2.478 ns        +1.197 ns
Worst hold into SRAM,  +0.127 ns        +0.107 ns
fast corner            (``A_BIST_DIN``) (``A_DIN``)
====================== ================ ==============

Each SRAM's tap sits four or five levels above its old leaf, and each
lead came out at or above the 0.7 ns asked. The lead moves in steps of
one tree buffer, so the lanes' spread from 0.76 to 0.95 ns comes from
where each lane's branch divides.

Power at 170 MHz
----------------

Sign-off's power check on the final netlists, slow corner, both workloads
on the same layouts. The block's figure counts each partition with its
own run of the same workload. In the top's run of the 6.45 ns case
sign-off counted the partitions by their Liberty views alone, so that run
gave the top's own cells, and the block's figures in that column are the
top's plus four times the partition's run, added here:

======================== ============ ============ ============ ============
Figure                   1.4, 6.45 ns 1.5, 6.45 ns 1.4, full    1.5, full
                         case         case         imaging      imaging
======================== ============ ============ ============ ============
Image points             26,856       26,856       29,808       29,808
Block (mW)               41.87        39.78        44.059       41.974
Each partition (mW)      7.035        6.609        7.569        7.145
Top's own cells (mW)     13.73        13.34        13.78        13.39
Clock trees (mW)         13.45        11.35        13.93        11.83
Block energy (nJ)        24,022       22,822       25,277       24,081
Energy a point (nJ)      0.894        0.850        0.848        0.808
======================== ============ ============ ============ ============

Both workloads run the whole bench sequence, and about 363 us of its
574 us go to loading the register ring before the first emission, with
the core mostly clock-gated. Sign-off's figures are averages over that
whole run, so they state the workload run's power, not the power while
the block images; the glitch runs below measure the latter.

Glitch power
------------

Sign-off's power comes from a run without cell delays, so the transitions
that unequal path delays add (glitches) were never counted. ``make
glitch-power BUILD=...`` ran on the release build after the release run
(42 minutes, ``glitch-power: PASS``). It writes both levels' delays at
the slow corner as SDF (``flow/sdf.tcl``), then plays the full-imaging case
(``tests/cases/grade/``, test ``workload``) on the routed netlists twice
on the same cycles, once with both SDFs annotated (the top's at the top,
the partition's at each of ``u_part0`` to ``u_part3``) and once without
delays, and computes both powers as sign-off's power check does, in
OpenROAD with the activity set on every pin and the same parasitics and
corner (``tests/glitch/README.rst``).

The window runs from the first core edge after ``adc_valid`` rises for
emission 16 to the first after it rises for emission 17, 536,813.03 to
547,661.63 ns, 1,845 core cycles. From emission 15 on every schedule sums
15 slots, so the window holds one whole schedule with every slot summing,
and the stage-one line of the same emission being written. The two runs
are made comparable as the design review's finding H1 asks:

- Each SRAM gives its read data after its own clock-to-``A_DOUT`` delay.
  The models of ``tests/glitch/`` keep the bench's access counts and take
  that delay from the SDF: the 23 SRAMs read in the window gave their data
  5.074 to 5.352 ns after their clock, as their SDF arcs say (5.074 to
  5.352 ns, the slow Liberty at their loads). The slot being written, slot
  0 of ``u_part0``, has no read in the window.
- Timing checks stay on and turn a violation into an unknown, except on the
  ten first stages of the synchronizers (``stage[0]`` of each
  ``bf_sync`` and ``bf_reset_sync``), whose 170 check entries are taken off
  a copy of the SDF. The annotated run saw no violation.
- Inputs are timed against the mean clock arrival, and the bench drives
  them half a period after its own edge, so the annotated run delays the
  ``clk`` port by 3.232 ns, ``adc_clk`` by 48.667 ns and ``ring_clk`` by
  98.767 ns. The sample-toggle and ring-request crossings are then decided
  within the same 40 ps step of the bench's clock phases in both runs
  (+12.3 and +8.1 ps on the ring request, inside a window of -10 to
  +30 ps). The ring-answer crossing could not be aligned too, and has no
  traffic in the window.
- Every register and output port was sampled once a cycle of its own
  clock: 1,845 core samples of 18,707 bits, 217 ``adc_clk`` samples of 391
  and 109 ``ring_clk`` samples of 126, with no difference between the two
  runs. About 1,900 bits per core sample are unknown in both (SRAM words
  never written) and are compared as unknown. Toggles were counted only
  after that.
- Annotation: every cell with an arc is annotated, 33,759 at the top and
  84,640 in the four partitions, none partly. Left out are cells with
  no arc: fillers, tie cells and the top's 797 antenna diodes
  (``untimed_cells.txt`` of the run). Two sets of wires are not applied:
  the 612 wires from the top into the partitions' pins, since the
  simulator does not annotate a wire that ends on a pin of a hierarchical
  instance, and 18 of the 65 wires to the top's output ports. Their
  cells' delays are applied.

Toggles in the window, by unit:

================================ ========== ========== ========= =======
Unit                             No delays  Delays     Extra     Extra
================================ ========== ========== ========= =======
Slots (16, in 4 partitions)      14,354,142 21,890,334 7,536,192 52.5 %
Lanes (8)                        2,792,357  4,109,289  1,316,932 47.2 %
Partition logic outside slots    635,210    904,346    269,136   42.4 %
Stage-two sum                    505,089    691,647    186,558   36.9 %
Stage-one sum                    451,751    605,081    153,330   33.9 %
Output FIFO                      316,589    338,371    21,782    6.9 %
Stage-one pack, control,         65,071     82,653     17,582    27 %
stage-two sequencer
Clock trees and gates            7,790,859  7,792,452  1,593     0.0 %
Block                            27,543,199 37,047,897 9,504,698 34.5 %
================================ ========== ========== ========= =======

The ring, the ADC capture and the ports toggled alike in both runs,
within two toggles. The block row sums every net of both levels.

Power in the window, slow corner (mW):

================================ ========== ========== ========= =======
Level                            No delays  Delays     Glitch    Glitch
================================ ========== ========== ========= =======
Top's own cells                  35.089     37.522     2.433     6.9 %
Each partition                   20.44 to   23.14 to   2.70 to   13.9 %
                                 21.28      24.24      2.97      at most
Block                            119.309    133.314    14.005    11.7 %
================================ ========== ========== ========= =======

By unit, the slots add 11.21 mW, the lanes 1.78 mW, the partitions' own
logic 0.36 mW, the stage-one and stage-two sums 0.28 and 0.27 mW and the
output FIFO 0.05 mW; the clock trees, the ring and the ADC capture add
nothing. Glitches come where wide adders and multipliers sit behind
registers that change together: the slots' interpolation and weighting and
the lanes' apodization products.

The window is full imaging alone, so its power is not sign-off's
workload average: full imaging draws 119.3 mW without glitches and
133.3 mW with them, where sign-off's 41.97 mW averages the whole run with
its ring loading. The window's 11.7 % on sign-off's figure gives
41.97 x 1.117 = 46.9 mW for the workload run, an estimate that takes the
share of full imaging for the ring loading too, where it was not
measured. The clock trees draw
24.6 mW of the 119.3 mW in the window (20.6 %).

``make ir-drop-imaging BUILD=...`` then ran the IR drop at 1.25 times the
power of full imaging with glitches, with the annotated window's instance
tables (the top's, and the partition copy that draws the most, 24.24 mW):

.. code-block:: text

   rail         top_mV    part_mV   total_mV   limit_mV
   VDD            2.46       0.00       2.46      21.60  ok
   VDD_SA         1.91       3.61       5.53      21.60  ok
   ir-drop: PASS

Both rails stay within 2 %, and each level within its 0.8 % share
(8.64 mV). The target on the tables of an older run, which have no
``total_w`` column, stopped with ``ir: ... has no total_w column``.

The script was seen to fail on a bad input: the partition's SDF given as
the top's, in a scratch folder of the working tree
(``make glitch-power GLITCH_DIR=build/glitch_bad
GLITCH_SDF_bf_top=build/glitch_bad/sdf/bf_part.sdf``)::

   glitch: reading build/glitch_bad/sdf/bf_part.sdf and build/glitch_bad/sdf/bf_part.sdf
   glitch: FAIL, build/glitch_bad/sdf/bf_part.sdf is the SDF of bf_part, not of bf_top
   make: *** [tools/glitch.mk:63: glitch-power] Error 1

Only seed 1 and emission 16 were played. Release 1.4's netlists gave the
same picture in development (121.75 mW without delays, 135.56 mW with
them, +11.3 %).

Hand-off
--------

``make handoff-check`` read back the 28 files of the set: every file
matched the manifest, the abstracts equal release 1.3's (511 and 202 pins,
no pin added), and every port arc of the timing models is within 7 ps of
the routed netlist in every mode. The arcs of the ``func`` models at the
slow corner, against release 1.4's:

============== ========== ==================== ======= =======
Ports          Clock      Arc                  1.4     1.5
============== ========== ==================== ======= =======
sample bus     adc_clk    setup                0.609   0.922
sample bus     adc_clk    hold                 0.410   0.278
stream ready   clk        setup                -0.807  -0.355
stream ready   clk        hold                 2.565   1.790
stream output  clk        max clock to output  4.555   3.914
stream output  clk        min clock to output  3.507   3.234
ring input     ring_clk   setup                3.440   3.838
ring input     ring_clk   hold                 -0.497  -0.729
ring output    ring_clk   max clock to output  2.774   2.640
ring output    ring_clk   min clock to output  2.284   2.153
scan input     clk        setup                -0.408  0.086
scan input     clk        hold                 2.572   1.755
scan output    clk        max clock to output  6.606   5.440
scan output    clk        min clock to output  3.960   3.195
============== ========== ==================== ======= =======

Layout digest
-------------

The routed top has the DEF digest (SHA-256 of ``build/bf_top/final.def``)::

   e56cfe9a494e237e19426f4631e13f1d68e899a4dce3cf1c8da9a65a74f386e5

and the partition ``b9256d3de58afad99560c32633129cd973e77f13480af93b928b6199c26fd568``.
Candidate B's build in the working tree gave the same two digests, and the
base's partition gave the same digest in both of its builds. A metal-only
ECO of release 1.5 names the top's digest in its ``start`` line.

Mutants and coverage
--------------------

================================== ============== ==============
Figure                             Release 1.4    Release 1.5
================================== ============== ==============
Mutants, partition (all / control) 90 / 90 %      90 / 90 %
Mutants, top (all / control)       90 / 85 %      90 / 85 %
Partition control by the top's     85 %           85 %
bench alone
Coverage, partition (lines /       100 / 99.4 %   100 / 99.4 %
branches)
Coverage, top (lines / branches)   99.52 / 97.35  99.52 / 97.35
                                   %              %
Bench check time, partition / top  62 / 76 s      66 / 78 s
================================== ============== ==============

No RTL changed, and the survivors are release 1.4's, with no new one:
partition 14, 26 and 27 (all) and 92 and 100 (control), and 101 by the
top's bench alone; top 9, 30 and 33 (all) and 92, 96 and 109 (control).
Their arguments are in ``runs/partition_mutants_1.2.rst``,
``runs/bench_mutants.rst`` and ``runs/mutants_1.3.rst``. The bench times
are over the 40 s above which sign-off notes that its netlist and mutant
runs slow down; other simulations shared the machine with this run.

Not checked
-----------

- The top's tree is the tree builder's own below the SRAM taps, and its
  trunk sizing follows small changes of the partition views: candidates C
  and G moved the top's latency by 0.34 and 0.39 ns with partitions whose
  insertion delays differ from B's by 4 ps. Any change of the partition
  must be judged again at the top.
- The top's ring answer path (``u_regs.read_addr`` into
  ``u_ring.answer_hold``) moves by up to 0.15 ns with repairs after the
  tree, and the flow times its long mux wires about 0.1 ns more kindly
  than sign-off.
- Power is the slow corner's. Only the slow-corner port arcs of the
  timing models were compared with the routed netlist; the typical and
  fast models were loaded and linked. DRC density was not checked.
