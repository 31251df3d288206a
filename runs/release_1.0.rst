Release 1.0
===========

Release 1.0 was built and judged in one run from a clean clone of commit
``3fe7f77``, placed where the sign-off command finds the locked limits, so
that its lock check compared them::

   git clone REPOSITORY rel && cd rel
   make signoff SIGNOFF_ARGS=--record

A first run of the same command at ``1e0ff22`` gave the same verdicts and
figures. The testbench then gained a case at the focus that catches one
more partition mutant with the top's bench alone, and the run was repeated
at ``3fe7f77``, which is the run recorded here. It took 54 minutes. It synthesized, placed, routed and streamed both
levels, proved both routed netlists equal to the RTL, ran the whole
sign-off of the partition and then of the top, and then the project's own
scripts and the hand-off set with its read-back check. Every step passed
or ended in the one listed row below. The figures of both levels are in
``runs/signoff.csv``, written by this run.

.. image:: release_1.0_top.png
   :width: 300

The picture is the routed top of release 1.0 itself. It was drawn by
``make runs/bf_top_routed.png`` in a clean build of commit ``00b2a6d``,
which gave the same layout and figures as the run at ``3fe7f77``
(``runs/power_baseline.rst``), and copied to ``runs/release_1.0_top.png``
beside the partition's (``runs/release_1.0_part.png``).

Verdicts
--------

.. code-block:: text

   signoff 1.6d: bf_part (block, ihp-sg13g2); logs in build/signoff/bf_part
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 405 s
   PASS  drc          3 of 3 items passed, 667 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff 1.6d: bf_top (block, ihp-sg13g2); logs in build/signoff/bf_top
   OPEN  gatesim      23 of 24 items passed, 326 s
   PASS  lvs          11 of 11 items passed, 758 s
   PASS  mutants      2 of 2 items passed, 786 s
   PASS  drc          3 of 3 items passed, 2166 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN bf_top (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record

The partition is signed off. The top is not: its only open item is the
gate-level bist run from seed 3 on the routed netlist, a fault of the
sign-off command (``runs/gatesim_bist_seeds.rst``). The same seeds gave the
same result as before. Seeds 1 and 2 and the all-ones start pass on both
netlists, and seed 3 passes on the synthesized one.

Timing in every mode
--------------------

Worst slack of the whole runs, in ns, with extracted parasitics and 5 %
OCV. The partition has the ``func`` and ``shift`` modes, the top also
``sa_off``.

======== ======== ======== ======== ======== ======== ========
Level    Mode     Setup    Hold     Setup    Hold     Hold
                  slow     slow     fast     fast     typ
======== ======== ======== ======== ======== ======== ========
bf_part  func     +0.293   +0.288   +3.760   +0.081   +0.174
bf_part  shift    +23.484  +0.288   +24.310  +0.081   +0.174
bf_top   func     +0.190   +0.361   +2.007   +0.105   +0.198
bf_top   sa_off   +0.190   +0.361   +2.007   +0.105   +0.198
bf_top   shift    +23.623  +0.362   +27.532  +0.105   +0.198
======== ======== ======== ======== ======== ======== ========

Flat timing of the top with the four routed partitions (``make
flat-timing``) gave +0.221 ns setup and +0.198 ns hold at the slow corner,
and +2.108 ns and +0.067 ns at the fast corner.

Exit criteria
-------------

Power cycle on the final top netlist (``make power-cycle`` with the routed
netlists of both levels). The partition outputs are forced unknown while
the clamps are closed, and the testbench checks every beat against the
model, before, during and after VDD_SA is off::

   power-cycle: 2 clamp windows, 1 with sa_pgood low, 58386 samples checked
   power-cycle: 188 clamp gates found, 188 expected, 188 saw the forced unknown at their input
   power-cycle: 240 beats while clamped, 240 of them while VDD_SA was off, 640 after power-up
   power-cycle: PASS (top-netlist-part-netlist, seed 1)

Static IR drop of both rails at 1.25 times full-imaging power, from the
routed databases, with the drops of the two levels added (``make
ir-drop``). The top and its partitions draw 69.38 mW in the workload run,
each partition 10.68 mW::

   rail         top_mV    part_mV   total_mV   limit_mV
   VDD            2.30       0.00       2.30      21.60  ok
   VDD_SA         0.84       2.06       2.90      21.60  ok

Memory BIST on the final netlists. Sign-off's gate-level check ran the
bench's bist run on the synthesized and routed netlists of both levels,
at the partition with a stuck bit planted in one macro that the run must
report, and every one of these runs passed except seed 3 of the routed top
above. ``make bist-four-state`` ran
the bist run on both routed netlists from an unknown start and passed, and
``make bist-fault`` showed the faulty-macro runs reporting the planted bits
(lane 3, and slot 3 of partition 2) and the plain run failing on them::

   bist-fault: slot 3 of partition 2 with a stuck bit, BIST_FAIL bit 19 expected
   bist-fault: passed
   bist-four-state: PASS (top-netlist-part-netlist, seed 1)

The scan shift simulation passed through all 44 chains of the routed top
(12 of its own, longest 577 flops, and 8 in each partition) and the 8
chains of the routed partition, with 0 wrong bits. The four-state
simulation ``make xcheck`` passed on the RTL and on the routed netlists.
Both routed netlists were proved equivalent to the RTL.

Hand-off
--------

``make handoff`` wrote 28 files with their manifest, and ``make
handoff-check`` read every one of them back and passed: the timing models
with their abstracts, each SDC on its routed netlist with no unmatched
object, both GDS files against their abstracts, and the netlist UPF with
the routed top. The top's port arcs from its models matched the routed
netlist within 20 ps in every mode (``runs/handoff_views.rst``).

Mutants and coverage
--------------------

============ ================== ================== ==================
Level        All modules        Control logic      Lines, branches
============ ================== ================== ==================
bf_part      90 % (27 of 30)    85 % (17 of 20)    100 %, 99.4 %
bf_top       90 % (27 of 30)    80 % (16 of 20)    99.5 %, 98.1 %
============ ================== ================== ==================

At the partition, one mutant over all modules and two in control logic
are caught only by the partition's own bench, an extra bench of its
configuration. The sign-off command counts such a bench for this run but
not for a release run, where the top's bench alone catches 86.7 % (26 of
30) over all modules and 75 % (15 of 20) in control logic, both above
their bars. A release run of the partition on the same build passed::

   signoff run signoff/bf_part.toml --release --out build/so_release_part
   SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run
-------

- ``signoff run --release`` was not run for the top, because the top is
  open on its tool row and nothing may be open there.
- The sign-off DRC left out density (its note), and power was taken from a
  run without cell delays, so glitch power is not included.
- This run drew no picture. The picture above was drawn later from a clean
  build of the release commit ``00b2a6d``, which gave the same slack,
  area, wire length and power figures.
