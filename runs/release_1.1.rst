Release 1.1
===========

Release 1.1 gates the clock of every register bank that holds still in
most cycles and builds both clock trees for power, on the outline, pins
and abstracts of release 1.0. It was built and judged in one run from a
clean clone of commit ``76a039e``, placed where the sign-off command finds
the locked limits and testbench, so that its lock check compared them::

   git clone REPOSITORY rel && cd rel
   make signoff SIGNOFF_ARGS=--record

The run took 52 minutes. It synthesized, placed, routed and streamed both
levels, proved both routed netlists equal to the RTL, ran the whole
sign-off of the partition and then of the top, wrote the power breakdown,
and then ran the project's own scripts and the hand-off set with its
read-back check. Every step passed, and ``signoff/pending`` is empty. The
figures of both levels are in ``runs/signoff.csv``, written by this run.

.. image:: release_1.1_top.png
   :width: 300

The picture is the routed top of this build, drawn by ``make
runs/bf_top_routed.png`` (``release_1.1_part.png`` is the partition).

Verdicts
--------

.. code-block:: text

   signoff 1.6d: bf_part (block, ihp-sg13g2); logs in build/signoff/bf_part
   PASS  lock         3 of 3 items passed, 1 s
   PASS  power        3 of 3 items passed, 239 s
   PASS  gatesim      24 of 24 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  drc          3 of 3 items passed, 572 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... power_mw=6.6814 period_ns=6.45 setup_slack_ns=0.23804 hold_slack_ns=0.11639 ...
   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff 1.6d: bf_top (block, ihp-sg13g2); logs in build/signoff/bf_top
   PASS  lock         3 of 3 items passed, 1 s
   PASS  power        5 of 5 items passed, 411 s
           note: each bf_part counts with the 6.681 mW of its own run
   PASS  gatesim      24 of 24 items passed, 425 s
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  drc          3 of 3 items passed, 2116 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=39.18 period_ns=6.45 setup_slack_ns=0.23101 hold_slack_ns=0.093237 ...
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off. The goals include the power goals of this
release, at most 9.6 mW for the partition and 59.0 mW for the block.

Power
-----

Sign-off's power check ran the workload on each routed netlist at the
slow corner. ``make power-breakdown`` split the figures by cell class
(``runs/power_release_1.1.txt`` holds its short form):

==================== ============= ============= ========
Figure (mW)          Release 1.0   Release 1.1   Change
==================== ============= ============= ========
Block                69.384        39.180        -44 %
Each partition       10.682        6.681         -37 %
  flops              6.292         4.036
  clock tree         3.580         1.788
  clock gates        0.016         0.064
  logic and macros   0.794         0.793
Top's own cells      26.654        12.454        -53 %
  flops              16.392        5.639
  clock tree         7.376         3.806
  clock gates        0.112         0.280
  logic and macros   2.774         2.729
==================== ============= ============= ========

The register file draws 0.06 mW in flops where it drew 9.65 mW, and 89.2
% of the top's flops and 99.0 % of the partition's are behind a gate.
The attempts that led here are in ``runs/power_attempts.rst`` and
``runs/clock_tree_power.rst``.

Timing in every mode
--------------------

Worst slack of the whole runs, in ns, with extracted parasitics and 5 %
OCV.

======== ======== ======== ======== ======== ======== ========
Level    Mode     Setup    Hold     Setup    Hold     Hold
                  slow     slow     fast     fast     typ
======== ======== ======== ======== ======== ======== ========
bf_part  func     +0.238   +0.350   +2.515   +0.116   +0.207
bf_part  shift    +23.365  +0.350   +24.238  +0.116   +0.207
bf_top   func     +0.231   +0.317   +2.027   +0.093   +0.179
bf_top   sa_off   +0.231   +0.317   +2.027   +0.093   +0.179
bf_top   shift    +23.033  +0.317   +27.332  +0.093   +0.179
======== ======== ======== ======== ======== ======== ========

Flat timing of the top with the four routed partitions (``make
flat-timing``) gave +0.214 ns setup and +0.280 ns hold at the slow corner,
and +2.043 ns and +0.088 ns at the fast corner. The ``sa_off`` constraints
held all 188 clamps closed.

Exit criteria
-------------

Power cycle on the final top netlist (``make power-cycle`` with the routed
netlists of both levels)::

   power-cycle: 2 clamp windows, 1 with sa_pgood low, 58386 samples checked
   power-cycle: 188 clamp gates found, 188 expected, 188 saw the forced unknown at their input
   power-cycle: 240 beats while clamped, 240 of them while VDD_SA was off, 640 after power-up
   power-cycle: PASS (top-netlist-part-netlist, seed 1)

Static IR drop of both rails at 1.25 times full-imaging power, from the
routed databases, with the drops of the two levels added (``make
ir-drop``). The block draws 39.18 mW in the workload run, each partition
6.68 mW::

   rail         top_mV    part_mV   total_mV   limit_mV
   VDD            1.19       0.00       1.19      21.60  ok
   VDD_SA         0.53       1.36       1.88      21.60  ok

Memory BIST on the final netlists. Sign-off's gate-level check ran the
bench's bist run on the synthesized and routed netlists of both levels at
every seed of the check, and all passed, so the tool row of release 1.0 is
gone (``runs/gatesim_bist_seeds.rst``). ``make bist-four-state`` passed on
both routed netlists from an unknown start, and ``make bist-fault`` showed
the runs with a faulty macro reporting the planted bits and the plain run
failing on them.

The scan shift simulation passed through all 44 chains of the routed top
(longest 577 flops) and the 8 chains of the routed partition (longest 399),
with 0 wrong bits, so every gate passes the clock in shift. ``make xcheck``
passed on the RTL and on the routed netlists. Both routed netlists were
proved equivalent to the new RTL.

Hand-off
--------

``make handoff`` wrote the 28 files of the set with their manifest, and
``make handoff-check`` read every one back and passed. It now also compares
both abstracts with tables taken from release 1.0::

   abstract-compare: PASS bf_part, size, 202 pins and 237 pin shapes as in flow/abstracts/bf_part_1.0.txt
   abstract-compare: PASS bf_top, size, 507 pins and 520 pin shapes as in flow/abstracts/bf_top_1.0.txt

The top's port arcs from its models matched the routed netlist within 10
ps in every mode. The table is in the integration notes, under Port timing
from the views.

Mutants and coverage
--------------------

============ ================== ================== ==================
Level        All modules        Control logic      Lines, branches
============ ================== ================== ==================
bf_part      90 % (27 of 30)    80 % (16 of 20)    100 %, 99.4 %
bf_top       90 % (27 of 30)    85 % (17 of 20)    99.5 %, 97.3 %
============ ================== ================== ==================

The RTL changes moved the partition's draw (``mutants.csv`` of the run).
Over all modules the top's bench alone catches 27 of 30. In control logic
it catches 14 of 20 (70 %), exactly the bar, and the partition's own bench
adds mutants 102 (a lost reset of ``psum_last``) and 107 (an inverted
``setup_en``). The survivors are a lost reset of ``start_read`` (two
copies) and of ``valid_step``, ``valid_window`` and ``u_bist.issuing``,
and the stuck ``window_holds`` and ``valid_capture``. The valid flags of a slot feed
only its clock gate's enable, and the start flags only decide when the
product weight loads, which happens again at every line start. Since each
gate passes the clock in reset, a pipeline flag without its reset is
loaded from its reset neighbour before the reset ends. A random
``issuing`` flag of the partition's test engine drives only the macros'
test pins, which the memory wrappers ignore until a test starts, and the
start clears it. The stuck ``window_holds`` is a guard that the window
logic never needs in any case of the testbench. These mutants change no
output that the testbench sees, and the testbench is locked for this
release, so no case was added for them. They are listed as a weakness in
the README.

Release bars
------------

On the same build, each level was run once more with the release bars,
under which nothing may be open, an extra bench does not count for
mutants and coverage, and the recorded figures are compared with
``runs/signoff.csv``::

   signoff run signoff/bf_part.toml --release --out build/so_release_part
   SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/bf_top.toml --release --out build/so_release_top
   SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

Not run
-------

- The sign-off DRC left out density (its note), and power was taken from a
  run without cell delays, so glitch power is not included.
- Power was judged at the slow corner only.
