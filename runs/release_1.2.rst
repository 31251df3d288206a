Release 1.2
===========

Release 1.2 is release 1.1's RTL with spare cells in the base layers of
both levels (specification, Spare cells). It was built and judged in one
run from a clean clone of commit ``b55df52``, placed where the sign-off
command finds the locked limits, so that its lock check compared them::

   git clone REPOSITORY rel && cd rel
   make signoff RELEASE=1.2 SIGNOFF_ARGS=--record

The run took 66 minutes (1:05:41) and exited 0. It synthesized, placed,
routed and streamed both levels, proved both routed netlists equal to the
RTL, ran the whole sign-off of the partition and then of the top, wrote
the power breakdown, and then ran the project's own scripts (flat timing,
IR drop, unknown-state and power-cycle runs on RTL and netlists, BIST from
an unknown start, scan shift on both routed netlists, floorplan and spare
checks) and the hand-off set with its read-back check. The pictures were
drawn afterwards from the same build by ``make release-images RELEASE=1.2``
at commit ``82a10af``, whose only change to the layout scripts is the
picture and the mask comparison.

.. image:: release_1.2_top.png
   :width: 400

The routed top, free spares in white (``release_1.2_part.png`` is the
partition).

Layout digest
-------------

The routed top of this build has the DEF digest (SHA-256 of
``build/bf_top/final.def``)::

   a9c6aca6e8811ea8a9db0e6b87b930986f11ce4d2d43ac666fa19f44d9935eaf

and the partition ``93ab4bda19f50178cbf6344a3421ee77db93ac0d83ad837fda8413c509c5b5b1``.
The layout threads are pinned (``LAYOUT_THREADS = 8``), and the clean
build of release 1.2.1 (``runs/release_1.2.1.rst``) rebuilt the same top
digest, which the ECO stage checks before it starts.

Verdicts
--------

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   figures: ... cell_area_um2=3.6183e+05 ... power_mw=6.6237 period_ns=6.45 setup_slack_ns=0.20233 hold_slack_ns=0.1206
   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 2646 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=23447 ... power_mw=38.989 period_ns=6.45 setup_slack_ns=0.13933 hold_slack_ns=0.0877
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off with every bar of release 1.1, including the
power goals (at most 9.6 mW for each partition and 59.0 mW for the block).
The figures are in ``runs/signoff.csv``.

Spares
------

``make floorplan-check`` on the final layouts::

   ok   bf_part: utilization 67.23%, 66.76% without the spares
   ok   bf_top: utilization 79.96%, 79.83% without the spares

The partition keeps its outline of 739.2 x 1,478.0 um. Each group is 25
cells of 270.3 um2: four each of NAND2, NOR2 and inverters, one AOI21,
OAI21, 2:1 mux, XOR2, drive-2 buffer, drive-8 buffer and scan flop with
reset, a tie-high cell and five tie-low cells that tie the 38 inputs. The
partition holds 19 groups (475 cells), the top 34 (850 cells).

``make spares-bf_part`` and ``make spares-bf_top`` list the spares of each
routed database by group, with the group's centre and the free cells of
each kind. The tables of this build are ``runs/spares_release_1.2_part.txt``
and ``runs/spares_release_1.2_top.txt``; their last lines::

   all 19 groups   76 76 76 19 19 19 19 19 19 19 19 0
   spares: 475 cells in 19 groups, 0 used
   all 34 groups  136 136 136 34 34 34 34 34 34 34 34 0
   spares: 850 cells in 34 groups, 0 used

The listing fails on a bad input. On a scratch copy of the partition
database with input B of ``spare_g05_nand2_1_2`` opened and
``spare_g11_inv_1_0`` unfixed, it printed, and exited 1::

   FAIL spares: spare_g05_nand2_1_2: input B is open
   FAIL spares: spare_g11_inv_1_0 is PLACED, not fixed
   spares: 2 faults in part_broken.odb

The spare scan flops stand off the chains with SCE tied low. The scan
tracer of ``make scan-shift`` checks that of each flop named ``spare_*``
(19 in the partition, 34 in the top) and failed on a copy of the partition
netlist with one spare's SCE on a tie-high cell.

Timing, power and the project's checks
---------------------------------------

============================ ============= =============
Figure                       Release 1.1   Release 1.2
============================ ============= =============
Partition setup, slow (ns)   +0.238        +0.202
Partition hold (ns)          +0.116        +0.121
Top setup, slow (ns)         +0.231        +0.139
Top hold (ns)                +0.093        +0.088
Flat slow setup / hold (ns)  +0.214/+0.280 +0.161/+0.268
Flat fast setup / hold (ns)  +2.043/+0.088 +1.971/+0.085
Block power (mW)             39.180        38.989
Each partition (mW)          6.681         6.624
IR drop VDD / VDD_SA (mV)    1.19 / 1.88   1.11 / 1.85
============================ ============= =============

``make power-cycle``, ``make xcheck`` and ``make bist-four-state`` passed
on the RTL and on the routed netlists, ``make scan-shift`` passed on both
routed netlists, and ``make handoff-check`` read the 28 files of the hand-off
set back, with every port arc within 20 ps of the routed netlist and::

   abstract-check: PASS, both abstracts as in release 1.0

Not run
-------

- The sign-off DRC left out density (its note), and power was taken from a
  run without cell delays, so glitch power is not included.
- The release bars (``signoff run --release``) were not run on this build.
