The SRAM rule on changing A_BIST_EN
===================================

Every lane and slot macro has a functional port and a test port, and
``A_BIST_EN`` selects the port that a clock edge serves. The SRAM datasheet
(IHP SG13G2 SRAM datasheets, Operation Tables) allows no read, write or
write-through one cycle before and one cycle after ``A_BIST_EN`` changes,
with ``A_MEN`` and ``A_BIST_MEN`` at 0. The interface (Memory test and idle
time) reads this as rising edges sampled by the macro. Where ``A_BIST_EN``
differs between two consecutive edges, both pins must be 0 at the edge
before the change and at the first edge after it. The one exception is a
reset that stops a test in its accesses, which may leave a test access at
the edge before the fall.

Release 1.2.1 makes its first test write at the first edge at which
``A_BIST_EN`` is high, and nothing holds the functional ports off next to
either change.
Until now only the slot macro model counted part of the rule (the edge
before a rise and the edge after a fall), only the partition testbench read
that count, and the top's testbench read none. The lost reset of the
partition engine's ``issuing`` flag, which leaves ``A_BIST_MEN`` high after
a reset has dropped ``A_BIST_EN``, therefore survived the top's bench.

What the testbenches check
--------------------------

Both macro models count, in the bench package, each port that is not 0 at
an edge next to a change of ``A_BIST_EN``, an unknown included. The counts
are kept by macro kind, by side and by port:

========================= ====================================================
Count                     Meaning
========================= ====================================================
``*_switch_accesses``     accesses by side (before a rise, after a rise,
                          before a fall, after a fall) and by port
                          (functional ``A_MEN`` or test ``A_BIST_MEN``)
``*_enable_edges``        edges with ``A_BIST_EN`` high, which give a test's
                          length
``*_enable_unknown``      edges with ``A_BIST_EN`` unknown
========================= ====================================================

The models read only their own pins, so the counts work on RTL and on
netlists alike. Each testbench compares them in every cycle and fails in the
cycle in which one grows, naming the kind, the side and the port. It excuses
only a test-port access at the edge before a fall, counted at the first
edge after the bench itself asserted the reset while a test ran. The
partition bench judges from the first reset on and also excuses the edge
before that reset, whose state is not specified. The top bench judges from
the end of the power-on reset.

The stimulus was added where the rule can break:

- The top bench's ``bist`` run now cuts a test with ``rst_n`` 1,000 cycles
  after its first access, and requires no later test access and no later
  edge with ``A_BIST_EN`` high at any macro. It then runs a quiet test and
  two tests with stage-one lines running through them, the second with
  ``adc_clk`` shifted by half a period. The ring and ADC clocks keep one
  phase in a run, and a lane is idle for about 2.75 of every 7.75 cycles, so
  one phase alone missed the edge before the rise at every seed tried.
- The partition bench's ``bist`` run writes a slot in the first and the last
  cycle that a test holds off (``k + 1`` and ``k + 2,566``), which must not
  be stored, and writes a line from ``k + 2,567``, whose points must be
  exact. It also starts a test in the last cycle that ignores a start and in
  the first cycle that does not.
- Both benches take the timing of the interface: ``bist_done`` rises in
  cycle ``k + 2,568`` at the partition pins, and ``A_BIST_EN`` is high on
  2,564 edges at every macro.

Release 1.2.1
-------------

The runs were made at commit ``0a71dea``, whose ``rtl/`` is release
1.2.1's for the memory test, with ``make part-bench THREADS=1`` and
``make bench THREADS=1``. The partition bench fails ``bist``, ``bist_fault``
and ``reset_hold`` from both starts (12 of 18 pass), and the top bench fails
``bist`` (12 of 13 pass). The first failing lines are:

.. code-block:: text

   BENCH FAIL bist: 4 slot macro test-port (A_BIST_MEN) accesses at the first edge after A_BIST_EN rose (at 31.02 ns, cycle 5)
   BENCH FAIL reset_hold: 4 slot macro test-port (A_BIST_MEN) accesses at the first edge after A_BIST_EN rose (at 54684.28 ns, cycle 8310)
   BENCH FAIL bist: 8 lane macro test-port (A_BIST_MEN) accesses at the first edge after A_BIST_EN rose (at 30400.22 ns, core cycle 4713)

The top's stage-one round also shows the missing hold-off of the
functional port:

.. code-block:: text

   BENCH FAIL bist: 8 lane macro functional (A_MEN) accesses at the edge before A_BIST_EN rose (at 200602.82 ns, core cycle 31101)

Synthesized netlists of both levels fail the same way: the partition bench's
``bist`` run on ``build/bf_part/synth.v`` at cycle 5, and ``make
bist-four-state TOP_NETLIST=build/bf_top/synth.v
PART_NETLIST=build/bf_part/synth.v`` at core cycle 4713.

The fixed engine
----------------

The fix (commit ``df3f3d4``) drives ``A_BIST_EN`` from its own register,
keeps a ``busy`` register one cycle longer on each side, gates the
functional ``A_MEN`` in the SRAM wrappers with it, and waits one edge after
the rise before the first test access. It was run in a scratch tree under
``build/``, which holds commit ``0a71dea`` with ``rtl/`` from
``df3f3d4``. Everything passes:

.. code-block:: sh

   make part-bench THREADS=1
   make bench THREADS=1
   make bist-fault
   make bist-four-state
   make bist-four-state TOP_NETLIST=build/bf_top/synth.v PART_NETLIST=build/bf_part/synth.v
   make power-cycle
   signoff run signoff/bf_part.toml --only bench,mutants -j 4 --out build/so_mut_part_fix2

======================================================== ====================
Run                                                      Result
======================================================== ====================
partition bench, 9 runs from two starts                  18 of 18 pass
top bench                                                13 of 13 pass
planted faults in a lane and a slot macro                passed
``bist`` from an unknown start, RTL                      PASS
``bist`` from an unknown start, synthesized netlists     PASS
power cycle                                              PASS
``bist`` and ``reset_hold`` on the partition's netlist   PASS
sign-off bench and mutants of the partition              bench 15 of 15,
                                                         mutants PASS
======================================================== ====================

The one excused access shows in every cut test, on RTL and netlists:

.. code-block:: text

   cycle 3590: 4 slot macro test-port (A_BIST_MEN) accesses at the edge before A_BIST_EN fell, where the reset stopped a test
   core cycle 5718: 8 lane macro test-port (A_BIST_MEN) accesses at the edge before A_BIST_EN fell, where rst_n stopped a test
   core cycle 5718: 16 slot macro test-port (A_BIST_MEN) accesses at the edge before A_BIST_EN fell, where rst_n stopped a test

Test length
-----------

At the top, ``s`` is the core cycle in which the ``BIST_CTRL`` write takes
effect. The top's cycles were measured with a diagnostic probe outside the
repository, which watched ``bist_start``, ``top_bist_done`` and
``part_bist_done`` in the ``bist`` run. The testbench itself sees only the
macro pins and the ring.

=============================================== =============== =============
Figure                                          Release 1.2.1   Fixed engine
=============================================== =============== =============
Partition, ``bist_start`` to ``bist_done`` rise 2,565 cycles    2,568 cycles
Top, ``s`` to ``TOP_DONE``                      2,564 cycles    2,567 cycles
Top, ``s`` to every ``PART_DONE``               2,566 cycles    2,569 cycles
Edges with ``A_BIST_EN`` high at each macro     2,563           2,564
Test-port accesses, all 24 macros               61,440          61,440
=============================================== =============== =============

Mutants
-------

The partition's draw moved with the changed ``bf_bist``, and the lost
reset of ``u_bist.issuing`` is now mutant 104. The top's bench catches it
in the ``bist`` run. From the all-ones start the stale flag shows first at
the start of the cut test, and the cut itself fails as well:

.. code-block:: text

   BENCH FAIL bist: 16 slot macro test-port (A_BIST_MEN) accesses at the edge before A_BIST_EN rose (at 30419.57 ns, core cycle 4716)
   BENCH FAIL bist: 16 slot macro test-port (A_BIST_MEN) accesses at the first edge after A_BIST_EN fell (at 36882.47 ns, core cycle 5718)

To tell the new draw from the new testbench, the unchanged testbench of
``29078f9`` was run on the fixed RTL in a second scratch tree, with a copy
of the partition's configuration under ``build/`` that leaves out the
partition bench (``signoff run build/bf_part_topbench.toml --only
bench,mutants -j 4 --out build/so_mut_part_oldtb``). It gave the same draw.

================================ ================= ================= =================
Figure                           Release 1.2.1,    Fixed RTL, old    Fixed RTL, new
                                 old benches       top bench         benches
================================ ================= ================= =================
All modules                      90 % (27 of 30)   90 % (27 of 30)   90 % (27 of 30)
Control logic                    85 % (17 of 20)                     90 % (18 of 20)
Control logic, top's bench only  70 %              80 % (16 of 20)   80 % (16 of 20)
================================ ================= ================= =================

The columns are the runs ``so_mut_part2`` (partition mutants of release
1.2), ``so_mut_part_oldtb`` and ``so_mut_part_fix2``.

On the same draw the top's bench scores the same 80 % as before, so the
rise from 70 % comes from the new draw, whose five mutants in ``bf_bist``
every version of the bench catches. The old top bench also catches mutant
104, because the fixed engine no longer sets ``issuing`` at a start, so a
stale flag adds test accesses (61,456 against 61,440 in its mutant run).
That shows only from a start with the flag at 1. With the engine's
registers started at 0 in the simulator, on scratch copies of the RTL with
the lost reset, the old bench passes the ``bist`` run and the new one fails
it at the cut:

.. code-block:: text

   BENCH FAIL bist: 8 lane macro test-port (A_BIST_MEN) accesses at the first edge after A_BIST_EN fell (at 36882.47 ns, core cycle 5718)

The survivors are mutants 14, 26 and 27 of all modules and 92 and 100 of
control logic, the same flags and guard as in the partition mutants of
release 1.2. Mutants 101 and 108 are caught by the partition bench alone.

Checks seen failing
-------------------

Scratch copies of the fixed RTL under ``build/``, each with one change, and
one of release 1.2.1:

=============================== =========================================================
Change                          Failures
=============================== =========================================================
no ``A_MEN`` gate in wrappers   partition ``bist``: 1 slot macro functional access at the
                                edge before the rise, and one at the first edge after the
                                fall. Top ``bist``: 8 lane macro functional accesses
                                before the rise, before the fall and after the fall
                                (seeds 1 to 3)
``A_BIST_EN`` falls early       ``A_BIST_EN`` falls with the last access: test-port
                                accesses at the edge before the fall, 4 slot macros in
                                the partition bench, 8 lane and 16 slot macros at the top
``A_BIST_EN`` never reset       A_BIST_EN of 4 slot macros unknown, and A_BIST_EN unknown
                                at 24 macro edges at the top
``issuing`` never reset         release 1.2.1, top: 16 slot macro test-port accesses at
                                the first edge after A_BIST_EN fell, at the cut
ignore window moved             the bench's window for an ignored start moved by one
                                cycle either way: bist_done is 1, expected 0, or
                                bist_done is 0, expected 1
=============================== =========================================================

Before the stage-one rounds and the held-off writes were added, the copy
without the gate passed both benches, so the functional side of the count
had no stimulus.

What is not covered
-------------------

- The top's ``design`` check fails with 13 bench runs, at most 12, since
  ``abort_window`` joined the runs in commit ``29078f9``. The list is left
  as it was.
- The runs took 55 s on the base commit and 63 s here, over the 40 s that
  sign-off notes. The ``bist`` run went from 0.5 s to 1.2 s in Verilator,
  and ``reset_all`` alone moved between 23 and 31 s from run to run.
- The top bench checks the length of ``A_BIST_EN`` at the macro pins, but
  not the cycle of ``TOP_DONE`` or ``PART_DONE``, which the ring cannot
  resolve. Those were measured once with the diagnostic probe.
- A functional access in the middle of a test, with ``A_BIST_EN`` high, is
  not counted. Only the two edges on either side of each change are.
- Lane reads that follow a write held off by a test are not judged (16 in
  the shifted stage-one round), because the samples of that line are not
  specified.
- At the top no ring write lands in the first or last cycle of a test.
- Sign-off's gate-level check (Verilator, random and all-ones starts,
  routed netlists) was not run. The netlist runs here used synthesized
  netlists in the simulator from an unknown start.
- No release run (``--release``) was made.
