Routed partition
================

The partition was taken from the placed netlist of commit ``5f3893e``
(16,989 cells) through the clock tree, global and detailed routing, the
finish and the ECO stage to GDS and its views, with the flow of commit
``f086c49``::

   make route-part gds-part views-part

Every stage runs with the slow and fast corners loaded. Timing below is the
slow corner for setup and the worse of both for hold, with 5 % derates and
0.2 ns of setup uncertainty.

.. image:: bf_part_routed.png
   :width: 200

Results
-------

Setup and hold up to the finish come from the stage's own estimate, and
from extracted parasitics after it. Overflow is counted over the capacity
left by the layer adjustments, and every edge that exceeds it still has free
tracks. The standard-cell area leaves out the four macros.

============ ========== ========== ========== ========== ============
Stage        Setup (ns) Hold (ns)  Overflow   Router DRC Area (um2)
============ ========== ========== ========== ========== ============
6_place      +0.499                                      347,438
7_cts        +0.303     +0.100                           358,321
8_groute     +0.344     +0.100     11                    360,563
9_route                            0          0          360,563
10_finish    +0.344     +0.059                0          360,563
11_eco       +0.344     +0.059                0          360,563
============ ========== ========== ========== ========== ============

The tree has 524 buffers in 9 levels, with a latency of 1.40 to 1.48 ns and
81 ps of skew. The extracted hold slack of the finish was above the ECO
stage's target of 0.05 ns, so that stage changed nothing. In the run of
commit ``67227a4`` it was +0.046 ns, and the stage added 43 hold buffers,
resized 46 cells and routed the touched nets again without a violation.

Decisions
---------

**Abstracts.** The layout now reads the platform's technology, cell and
SRAM LEFs, as sign-off does. With the kit's own technology LEF the early
run could not read the placed DEF::

   ERROR placement    0 of 1 items passed, 0 s
        error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

After the change the early run gave lock, sdc, constrained and exceptions
a pass, with 20,940 timed endpoints.

**Tree buffer distance.** With buffers at most 160 um apart, the trunk from
the north-edge clock pin to the capture registers at the south end took 18
levels and 2.2 ns of latency. At 400 um it took 10 levels and 1.5 ns, so
the 5 % derate costs less on every path, and hold repair needed 244
buffers instead of 360 (both on the 20,704-cell netlist).

**No useful skew at the SRAM outputs.** The worst setup path after routing
is still the read path, ``g_slot[0].u_slot.u_sram.u_macro`` to
``g_slot[0].u_slot.capture[8]``, with +0.28 ns extracted and +0.31 ns at
sign-off. The capture registers keep the clock of the tree.

**Output port buffers.** The first sign-off of timing and limits failed::

   FAIL  electrical   18 of 19 items passed, 22 s
        fail port_buffers: 4 ports meet logic with no buffer or pad between: bist_fail[0], bist_fail[2], bist_fail[3], scan_out[3]

Placement now puts a buffer on every output port (47 cells).

**Macro halo.** The first whole sign-off failed the KLayout deck beside the
two outer SRAMs, 104 markers along each pin edge::

   FAIL  drc          3 of 4 items passed, 488 s
        fail rule/NW.b1: 208 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (619.34, 774.90) in bf_part, ...

The macros' n-well lies 0.22 um inside their edge, and the cells' n-well
ended 1.72 um from it. The halo went from 2.0 to 2.5 um, and the deck then
passed.

**Edge rows.** The rows on the south and north edges put their rails half
outside the die, and the vias from them to the TopMetal1 straps reached
0.63 um below and above it, so the abstract's obstructions ran from -0.63
to 1,478.61 um. Those rows are now dropped (four segments), and nothing of
the partition lies outside its outline.

Sign-off
--------

The whole run on the first routed layout failed only the deck among the
layout checks. On the final layout, ``signoff run signoff/bf_part.toml
--record`` passed 27 checks, the layout, timing, power, bench and
gate-level runs among them, and failed only mutants (73.3 % of all
mutants caught against 85 %, 60 % of the control mutants against 70 %),
which rests on the testbench.

============================== ============ ============
Figure                         Halo 2.0 um  Final
============================== ============ ============
Setup slack, slow (ns)         +0.333       +0.369
Hold slack, worst corner (ns)  +0.057       +0.072
Clock latency, slow (ns)       1.59         1.41
Clock skew (ns)                0.103        0.079
Static drop, worst net         0.43 %       0.38 %
Power, workload (mW)           9.74         9.43
Utilization                    67.2 %       67.5 %
DRC markers                    208          0
LVS, routing, antennas         pass         pass
============================== ============ ============

The utilization of the final run counts over the rows that remain
(1,086,934 um2).

Not checked
-----------

The floorplan check fails on utilization: the placed partition fills
65.9 % of the outline, under the floor of 66 %, since the partition lost
3,700 cells in commit ``5f3893e``. It reaches 67.5 % once routed. The
routing congestion could not be drawn as a picture, because the headless
picture tool leaves heat maps empty. The timing views come from one
extraction, with the same parasitics at every corner.
