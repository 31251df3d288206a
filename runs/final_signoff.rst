Whole sign-off of both levels on the final layouts
==================================================

Both levels were rebuilt from a clean checkout of commit ``e267d8d`` with
``make signoff SIGNOFF_ARGS=--record``, which routes each level, proves the
routed netlists equal to the RTL, and runs the whole sign-off of the
partition and then of the top. The partition's layout is the one of
``runs/top_signoff.rst``. The top was routed again after the TopMetal2 fix
below. Its first whole run ended in FAIL on one gate-level bist run, which
is explained below. The top's whole run was then repeated at ``b8b4e60``
(same layouts, the new pending row and the four-state BIST run added) with
``signoff run signoff/bf_top.toml --record``, and the project's own scripts
were run on the same build.

.. image:: bf_top_routed.png
   :width: 300

Results
-------

================= ================= ======================================
Figure            bf_part           bf_top
================= ================= ======================================
Verdict           SIGNOFF OPEN      SIGNOFF OPEN
Checks passed     26                26
Open              mutants           mutants, gatesim (tool row), levels
Setup, slow       +0.293 ns         +0.190 ns
Hold              +0.081 ns         +0.105 ns
Cell area         366,780 um2       684,279 um2 (own cells)
Power             10.71 mW          69.52 mW (partitions included)
DRC               0 markers         0 markers
================= ================= ======================================

The top's open items are the mutants row, the tool row of the gate-level
bist run, and the levels row, which follows from the partition's OPEN
verdict. The record check wrote both levels' figures to
``runs/signoff.csv``.

TopMetal2 spacing to the straps
-------------------------------

The first whole top run failed DRC on 25 markers of rule TM2.bR::

   'TM2.bR' edge-pair: (1193.08,1511;1840.32,1511)/(1844.335,1513.98;1189.065,1513.98)

The rule asks for 5 um beside a TopMetal2 line wider than 5 um where the
parallel run exceeds 50 um. The technology LEF has the matching spacing
table, but the detailed router checked each of its own segments alone,
and runs built from several short segments lay 3 um from the 8 um straps.
The top grid now lays a 3 um routing blockage along each side of every
wide TopMetal2 strap (54 bands), so signal wires keep the band plus the
layer's 2 um spacing. A deck run of TM2.bR alone on the old and the new
GDS found 25 and 0 markers, and the whole run's DRC passed with none. The
top's flow slack after the ECO went from +0.402 to +0.343 ns.

Gate-level bist run from a random start
---------------------------------------

Sign-off simulates the routed top with every register at a random
two-state value. In seed 3 the bist run failed::

   BENCH FAIL bist: register 07 reads 00000010, expected 00000000 under mask ffffffff (at 17813000 ns, core cycle 2762)
   BENCH FAIL bist: register 08 reads 000f0000, expected 00000000 under mask ffffffff (at 68213000 ns, core cycle 10575)

A copy of the same simulation with monitors showed the cause. In that
seed ``part_rst_n`` starts low at time zero and has no falling edge. The
partition's BIST registers are clocked through a gate that stays off
during reset, so their asynchronous clear, which the simulator evaluates
on an edge, never runs, and partition 2 keeps a random ``done`` and
``fail``. In seed 1 the same net falls at time zero and the registers
clear. In silicon the clear is level-sensitive, so the design is not
changed. The item is listed as a tool row, and ``make bist-four-state``
stands in: it runs the same bist test on both routed netlists from an
unknown start, where every clear takes effect, and passes (2.7 s). It
fails when told to expect a failure of lane 5.

Own scripts on the final netlists
---------------------------------

=============================== =========================================
Script                          Result
=============================== =========================================
``make flat-timing``            slow: setup +0.221, hold +0.198 ns; fast:
                                setup +2.108, hold +0.067 ns
``make xcheck``                 PASS on RTL and on both routed netlists
``make power-cycle``            PASS on RTL and on both routed netlists
``make bist-fault``             PASS (lane 3 and partition 2 slot 3)
``make bist-four-state``        PASS on both routed netlists
``make scan-shift``             PASS at both levels (8 and 44 chains)
``make equiv-*-routed``       both routed netlists equal to the RTL
``make ir-drop``                at 1.25 times workload power: VDD 2.30
                                mV, VDD_SA 2.91 mV (partition 2.06 plus
                                top 0.84), limit 21.6 mV
``make handoff``                27 files listed in the manifest
=============================== =========================================

Sign-off's own static IR check of the top, at 1.0 times the workload's
power, reports a worst drop of 1.59 mV (0.15 %) on VDD and 0.24 mV on the
top's share of VDD_SA. The verdict lines of the two whole runs::

   SIGNOFF OPEN bf_part (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN bf_top (not signed off): 26 passed; open: mutants, gatesim, levels; not applicable: lock, frozen, rebuilt, faults, record

Not checked
-----------

The partition, rebuilt from the clean checkout, gave the same routed
netlist as the build of ``runs/top_signoff.rst`` (equal SHA-256), so its
figures are unchanged. Metal density was not checked by the
sign-off DRC. The top's nine scan chains in the clk domain hold 577 flops
each, above the plan's figure of about 500.
