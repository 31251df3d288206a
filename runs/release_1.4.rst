Release 1.4
===========

Release 1.4 is the 170 MHz speed grade of release 1.3. The core clock of
both levels goes from 6.45 to 5.88 ns. The RTL, the testbench and its
cases, the function at every port, the outline, every pin, the supplies,
the power sequence, the RTL-level UPF, the partition places, the supply
taps and grids, the spare plan of release 1.2 and the scan port widths are
those of release 1.3. Both levels were synthesized, placed and routed
again from release 1.3's floorplans and flow settings, with these changes:

- The core period stands once, as the first clock of ``design.json``. The
  constraints of both levels read it there, make passes it to every
  simulation as ``+period_ns``, and ``make period-check`` fails when the
  partition's design file differs (specification, Clocking).
- The clock tree stage clocks each SRAM 0.3 ns ahead of the tree and its
  read-data capture registers 0.4 ns after it (``runs/clock_skew_1.4.rst``).
- The functional scan port budgets of the top are derived from the
  tester's use of the ports, 2.0 ns instead of half a core period
  (specification, Scan port budgets).
- The top's ECO stage keeps the timing models within 20 ps of the routed
  netlist (below).
- Sign-off's power workload is the full-imaging case sized at 5.88 ns,
  ``tests/cases/grade/workload`` (N = 414), which ``make test`` plays too.
- ``make abstract-check`` compares both abstracts with release 1.3's.

No RTL changed: no path report showed a path that the layout could not
close, the ring answer path included. No lane SRAM moved, since the skew
closed every read and input path at their release 1.3 places.

The release was built and judged in one run from a clean clone of commit
``222f455``, placed where the sign-off command finds the locked limits::

   git clone REPOSITORY rel && cd rel
   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/bf_part.toml --release
   signoff run signoff/bf_top.toml --release
   make release-images
   signoff run signoff/bf_part.toml --only power -D power_cases=tests/cases/ \
     --out build/power_locked/bf_part
   signoff run signoff/bf_top.toml --only power -D power_cases=tests/cases/ \
     -D part_report=build/power_locked/bf_part/report.json --out build/power_locked/bf_top

``make signoff`` took 53 minutes and exited 0. It synthesized, placed,
routed and streamed both levels, proved both routed netlists equal to the
RTL, ran the whole sign-off of the partition and then of the top, wrote
the power breakdown, and ran the project's own scripts (flat timing, SRAM
paths, IR drop, unknown-state and power-cycle runs on RTL and netlists,
BIST fault and four-state runs, scan shift on both routed netlists,
floorplan and spare checks) and the hand-off set with its read-back check.
The release bars then ran on the same build, the pictures were drawn from
it, and the last two runs gave the power of the 6.45 ns workload case on
the same layouts.

.. image:: release_1.4_top.png
   :width: 400

The routed top with its spare cells in white (``release_1.4_part.png`` is
the partition).

Hand-off port check
-------------------

The first full builds at 5.88 ns in the development tree passed sign-off,
and then failed the hand-off read-back on one arc::

   scan output    clk        max clock to output     44   6.573   6.603    -30
   ports: FAIL, func mode, scan output max clock to output to clk differs by -30 ps

The path runs from the clamp enable register ``u_power_ctl.clamp_open``
across the die to the partitions' scan clamps and out at ``scan_out``. Two
fixes of slow edges on that path left the difference where it was: a
drive-4 buffer after each delay cell that hold repair had put at a scan
output (-31 ps), then a drive-4 buffer after each scan clamp that drives a
long wire, drive 4 for every buffer of the clamp enable and a drive-4
buffer at every output port (-33 and -36 ps). Timing the path stage by
stage in the layout tool and in the timer of the check found the cause in
one gate:

.. code-block:: text

   stage                 timer delay  layout tool delay  timer slew  layout tool slew
   _17468_/Y (nor2_2)    0.0864       0.0864             0.145       0.055
   rebuffer16219/Y       0.1116       0.0799             0.090       0.074
   rebuffer7707/X        0.1640       0.1552             0.071       0.071

The nor2's other input is the ``test_mode`` net, 0.34 pF with 0.58 ns
edges, which the func mode holds at 0. The timer still carries that
constant input's slow edge into the gate's output, while the layout tool,
which writes the timing models, does not. The model's own arc agreed with
the layout tool's timing of the netlist within 6 ps. The ECO stage now
gives that input a buffer of its own beside the gate, and keeps the other
edits, which make the port arcs less sensitive to the model's two load
points. The worst difference is then +8 ps (``eco/bf_top.tcl``).

Layout digest
-------------

The routed top has the DEF digest (SHA-256 of ``build/bf_top/final.def``)::

   1fafbed953f707b2a233a02d8f1a7be6e4d1ec71d872b6f35ff28fc5cbf001e3

and the partition ``7a0a9ddd3a99552e042b8986947f0bb4bddf8e7e0959d04293baf5b84728363c``.
A build of the same commit in the development tree gave the same two
digests. A metal-only ECO of release 1.4 names the top's digest in its
``start`` line.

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
and ``shift``), with every bar of release 1.3.

Figures beside release 1.3
--------------------------

Release 1.3's figures are those of its release run, at 6.45 ns and with
the workload case sized for 6.45 ns.

============================== ============== ==============
Figure                         Release 1.3    Release 1.4
============================== ============== ==============
Core period (ns)               6.45           5.88
Partition setup, slow (ns)     +0.407         +0.249
Partition hold (ns)            +0.053         +0.066
Top setup, slow (ns)           +0.247         +0.131
Top hold (ns)                  +0.093         +0.098
Flat slow setup / hold (ns)    +0.381/+0.164  +0.153/+0.170
Flat fast setup / hold (ns)    +1.944/+0.055  +1.679/+0.063
Partition clock latency (ns)   1.66           1.72
Partition clock skew (ns)      0.14           0.47
Partition port skew (ns)       0.07           0.39
Top clock latency (ns)         2.58           3.35
Top clock skew (ns)            0.20           0.55
Top port skew (ns)             0.05           0.37
Block power (mW)               38.914         44.059
Each partition (mW)      6.582        7.035          7.569
Top's own cells (mW)     12.59        13.73          13.78
Clock trees' share             28.7 %         31.6 %
Energy per image point (nJ)    0.832          0.848
IR drop VDD / VDD_SA (mV)      1.12 / 1.77    1.16 / 2.30
Partition utilization          67.28 %        68.28 %
Top utilization                80.00 %        80.24 %
Partition wire (mm)            1,027          997
Top wire (mm)                  3,019          3,040
Cells, partition / top         16,316/23,416  16,223/23,179
Placed cells, partition / top  20,158/33,736  21,357/35,515
Spare groups, partition / top  19 / 33        20 / 34
Longest scan chain (flops)     481            481
Hand-off, worst port arc (ps)  6              8
============================== ============== ==============

The flow repeats exactly: the development build and the release build of
``222f455`` gave the same DEF digests, and so did two runs of the
partition's ECO stage. Every move above therefore has a cause in the
changes of this release:

- Setup. The period is 0.57 ns shorter. The partition's worst path is
  the slot SRAM read that the skew rescued (+0.249 ns, from -0.229 ns
  without skew); the top's is the ring answer register, ``u_regs.read_addr``
  into ``u_ring.answer_hold`` (+0.131 ns), which the layout closed without
  an RTL change.
- Clock latency and skew. The skew between each SRAM and its capture
  registers is on purpose (0.69 ns in the partition and 0.74 ns at the top
  by late arrival at the slow corner), and the registers' spread and port
  skew grow with it. The top's mean latency rose by 0.77 ns, because the
  tree builder met the SRAMs' early clock by delaying most other branches
  rather than shortening theirs: the lane SRAMs' clock itself arrives at
  2.96 to 3.09 ns, against 2.25 to 2.42 ns in release 1.3. In the partition
  the SRAMs' clock came 0.18 ns earlier (1.47 against 1.65 ns) and the
  capture registers' 0.47 ns later, with the mean moving by 0.06 ns. The
  longer top tree costs every cross-tree path its 5 % derate, and the
  timing models carry it as insertion delay. Release 1.3's arrivals were
  measured with ``flow/sram_paths.tcl`` on its release build.
- Hold. The partition's worst hold (``wr_data_pin[53]`` into a slot SRAM's
  ``A_DIN``) moved with the new tree; the top's did not move.
- Power and IR drop. Power rises with the clock (5.88 against 6.45 ns, a
  factor of 1.097) and with the larger workload: the same 18 emissions
  carry 29,808 image points instead of 26,856. The drops follow the
  power; the VDD_SA figure adds partition and top, 1.70 + 0.60 mV.
- Area, cells and utilization. Synthesis and repair at the shorter period
  give fewer synthesized cells and more placed ones (repair buffers); the
  partition's cell area rose 3.0 %. The spare plan takes 1.5 % of the
  logic area, which now rounds to one more group at each level.
- Wire. The partition's wire fell 3 % and the top's rose 0.7 % with the
  new placement; both are within what placement moves between layouts.

Fastest period
--------------

At the slow corner, the period less the worst setup slack:

=========== ========= ===================================================
Level       Period    Bounding path
=========== ========= ===================================================
partition   5.631 ns  ``g_slot[1].u_slot.u_sram.u_macro`` ``A_DOUT[60]``
                      into ``g_slot[1].u_slot.capture[60]``
top         5.749 ns  ``u_regs.read_addr[2]`` into
                      ``u_ring.answer_hold[21]``
flat        5.727 ns  ``m_axis_tready`` into ``u_out.stored[5]``
=========== ========= ===================================================

The partition and top figures are sign-off's, the flat one is ``make
flat-timing``'s on the flow's extraction of both routed levels.

SRAM clock skew
---------------

``make sram-paths`` in the release run, on the flow's extraction (late
arrivals at the slow corner, worst slack of each kind):

====================== ============== ==============
Figure                 Slots (256x64) Lanes (256x48)
====================== ============== ==============
SRAM clock pins        0.3 ns early   0.3 ns early
Capture registers      0.4 ns late    0.4 ns late
SRAM to capture, slow  0.69 ns        0.74 ns
Read path, setup       +0.219 ns      +0.189 ns
Capture loads, setup   +1.621 ns      +1.113 ns
Address, setup         +0.941 ns      +4.087 ns
Write data, setup      +3.648 ns      +3.931 ns
Enables, setup         +0.999 ns      +1.657 ns
                       (``A_MEN``)    (``A_MEN``)
Memory test, setup     +2.240 ns      +1.426 ns
Worst hold into SRAM,  +0.063 ns      +0.104 ns
fast corner            ``A_DIN[53]``  ``A_ADDR[5]``
====================== ============== ==============

In release 1.3 the tree's own spread already put each lane SRAM's clock
0.18 to 0.35 ns ahead of its capture registers, and each slot SRAM's 0.02
to 0.05 ns (``flow/sram_paths.tcl`` on release 1.3's build).

Sign-off gives the partition's worst hold, ``wr_data_pin[53]`` into slot
3's ``A_DIN``, +0.066 ns at the fast corner (release 1.3: +0.053 ns on
``wr_data_pin[56]``).

Partition port budgets
----------------------

The budgets of 2.0 ns (inputs), 2.5 ns (``rst_n``) and 4.2 ns (outputs)
are derived again at 5.88 ns in the specification (Partition port
budgets), and stay. Flat timing of both routed levels met them: at the
slow corner +0.153 ns setup and +0.170 ns hold, at the fast corner
+1.679 ns setup and +0.063 ns hold, the last on ``wr_data_pin[53]`` into a
slot SRAM inside ``u_part0``.

Power at 170 MHz
----------------

Sign-off's power check on the final netlists, slow corner, both workloads
on the same layouts. The block's figure counts each partition with its
own run of the same workload. In the top's run of the 6.45 ns case
sign-off counted the partitions by their Liberty views alone, which hold no
power, so that run gave the top's own cells (13.73 mW, 7,877 nJ), and the
block's figures in that column are the top's plus four times the
partition's run, added here:

======================== ============ ============== ===============
Figure                   1.3, 6.45 ns 1.4, 6.45 ns   1.4, full
                         case         case at 5.88   imaging at 5.88
======================== ============ ============== ===============
Image points             26,856       26,856         29,808
Block (mW)               38.914       41.87          44.059
Each partition (mW)      6.582        7.035          7.569
Top's own cells (mW)     12.59        13.73          13.78
Clock trees (mW)         11.18        13.45          13.93
Block energy (nJ)        22,343       24,022         25,277
Energy a point (nJ)      0.832        0.894          0.848
======================== ============ ============== ===============

The 6.45 ns case at 5.88 ns leaves about 14 % of each emission interval
idle, so it understates full imaging, as the design review's finding G1
says. The power goals and the IR drop are judged on the full-imaging case.

Period in one place
-------------------

Every simulation of the release run printed the core clock that make
passed it. The partition's own bench ran by ``make part-bench`` in the
release clone after the release run (18 passed, 0 failed):

.. code-block:: text

   bench run workload, seed 1, clk 5.880 ns      (sign-off bench, each of the 12 runs)
   partition bench run lines, seed 1, clk 5.880 ns  (make part-bench, each of the 18 runs)
   xcheck: clk 5.880 ns                          (RTL and both routed netlists)
   bench run power, seed 1, clk 5.880 ns         (power-cycle, RTL and netlists)
   bench run bist, seed 1, clk 5.880 ns          (bist-four-state, routed netlists)
   period-check: PASS, both levels at 5.88 ns

``make period-check`` was seen to fail on a copy of the partition's design
file with 6.45 ns. The excerpt comes from a rerun of the check on such a
copy under ``build/`` (``make period-check
PART_DESIGN=build/bf_part_6.45.json``)::

   period-check: core clock 5.88 ns in design.json, against build/bf_part_6.45.json
   period-check: FAIL, build/bf_part_6.45.json has 6.45 ns and design.json 5.88 ns

and the reset check stops without a period (``xcheck: bench FAIL, no core
clock period given (+period_ns=)``). The case generator keeps the 6.45 ns
at which it made the fixed cases, which are played at the design's period.

The bench's twelve runs took 62 s in sign-off's partition bench check and
76 s in the top's (release 1.3's release run: 62 s and 57 s), over the
40 s above which sign-off notes that its netlist and mutant runs slow down.
The cases are fixed, and at 5.88 ns the same ADC and ring traffic takes
10 % more core cycles to simulate.

Mutants and coverage
--------------------

================================== ============== ==============
Figure                             Release 1.3    Release 1.4
================================== ============== ==============
Mutants, partition (all / control) 90 / 90 %      90 / 90 %
Mutants, top (all / control)       90 / 85 %      90 / 85 %
Partition control by the top's     80 % release   85 %
bench alone                        run, 85 % at
                                   ``b8f4479``
Coverage, partition (lines /       100 / 99.4 %   100 / 99.4 %
branches)
Coverage, top (lines / branches)   99.52 / 97.56  99.52 / 97.35
                                   %              %
================================== ============== ==============

The survivors are those of release 1.3, with no new one: partition 14, 26
and 27 (all) and 92 and 100 (control), and 101 by the top's bench alone;
top 9, 30 and 33 (all) and 92, 96 and 109 (control). Their arguments are in
``runs/partition_mutants_1.2.rst``, ``runs/bench_mutants.rst`` and
``runs/mutants_1.3.rst``. The top lost one branch: the ``CLOSE`` state of
``bf_s2_seq`` holding for a second cycle, when a schedule abort waits for
a credit for its closing beat. At 6.45 ns the fixed cases reached it; at
5.88 ns their ring frames and samples fall on other core cycles and none
does. No case was added for it: sign-off's coverage reads the twelve bench
runs, which play the fixed cases, so a case beside them would not count.

Not checked
-----------

- Nothing was run at 6.45 ns for this release. The 155 MHz specification
  is met because every setup check gains 0.57 ns there and no hold check
  depends on the period.
- Power is the slow corner's, from zero-delay activity, so glitch power is
  not included. DRC density was not checked.
- Only the slow-corner port arcs of the timing models were compared with
  the routed netlist; the typical and fast models were loaded and linked.
- The survivors' arguments rest on reading the RTL; none was checked by a
  simulation of its own.
