Partition mutants at release 1.2
================================

The partition's mutant draw left seven survivors at release 1.1: lost
resets of ``start_read`` in slots 0 and 1, of ``valid_step`` and
``valid_window`` in slot 2 and of the test engine's ``issuing`` flag, and
``valid_capture`` and ``window_holds`` stuck at 1 in slot 0. The run
``signoff run signoff/bf_part.toml --only bench,mutants -j 4 --out
build/so_mut_part`` drew the same seven (numbers 14, 26, 100, 109, 97, 91
and 25 in its ``mutants.csv``), and each was followed from the RTL to the
partition ports, the macro pins and the activity counts of the memory
models.

A mutant's lost reset leaves its flop clocked but never cleared. Every
slot clock gate passes the clock while ``rst_n`` is low, and the interface
requires ``rst_n`` to stay low for at least 6.45 ns and to rise within
2.5 ns after a rising edge of ``clk``. That edge therefore falls inside
every legal reset, even one during which the clock stops, and a pipeline
flag without its reset loads its cleared neighbour on it. The test
engine's ``issuing`` flag is the exception, because it holds itself while
the engine is idle. It stays set after a reset that stops a test and keeps
``A_BIST_MEN`` and ``A_BIST_WEN`` of all four slot macros high while
``A_BIST_EN`` is low. The macros ignore their test port then, so no port
and no count changed, but the datasheet of RM_IHPSG13_1P_256x64_c2_bm_bist
(Operation Tables) asks for ``A_MEN`` and ``A_BIST_MEN`` at 0 one cycle
before and one cycle after ``A_BIST_EN`` changes.

Changes
-------

The slot macro model now counts, into ``slot_switch_accesses`` of the
bench package, every edge at which ``A_MEN`` or ``A_BIST_MEN`` is not 0 in
the cycle before ``A_BIST_EN`` rises or in the cycle after it falls. The
partition testbench compares the count in every cycle from the first
reset on and fails in the cycle in which it grows. The other two sides of
the rule are not counted: a reset that stops a test drops ``A_BIST_EN`` in
the middle of an access, which the interface allows, and the engine makes
its first test write at the first edge with ``A_BIST_EN`` high (see Not
checked).

The partition testbench also gained the run ``reset_hold``. It resets the
partition with the clock held low for 2, 20 or 200 ns after ``rst_n``
falls, which gives low times of 6.8 to 205 ns, and the reset sees exactly
one rising edge, 1 ns before ``rst_n`` rises. The resets fall 0 to 15
cycles after a line start, so the start flag and the points behind it
stand in every stage of the slot pipeline, with junk at every input and a
write, a point and a setup in the first cycle after. Two memory tests are
cut the same way, one followed by a test after 20 idle cycles and one
restarted in the first cycle after the reset. Besides the existing checks,
the run requires every output at 0 while the clock is held. The run is in
the extra bench of ``signoff/bf_part.toml`` and in ``make part-bench``.

Survivors
---------

Mutant 97 is caught by the new count. No sequence that the interface
allows shows the other six at a partition port, at a macro pin where the
interface specifies it, or in an activity count, for the reasons below.
Scratch copies of ``rtl/`` with each change made by hand were run through
every partition bench run with a trace of all ports and macro pins at
every edge, and the traces were compared with those of the unchanged RTL.

Mutant 97, ``u_bist.issuing`` never reset (``rtl/bf_bist.sv:52``):

============== ============================================================
Item           Entry
============== ============================================================
Change         ``issuing`` keeps its value through a reset
Case           ``bist``: a test cut by a reset and restarted in the first
               cycle after it. ``reset_hold``: tests cut with the clock
               held, then a start after idle cycles and one in the first
               cycle after. From the all-ones start of sign-off every run
               shows it at the first reset.
Check          slot macro accesses next to a change of ``A_BIST_EN``
Failing line   ``so_mut_part2``, run 97: ``BENCH FAIL no_line: 4 slot macro
               accesses in the cycle before A_BIST_EN rose or after it
               fell (at 11.68 ns, cycle 2)``. In ``bist`` the cut of a
               test fails the same way at cycle 3587.
============== ============================================================

Mutants 14 and 26, ``start_read`` never reset in slots 0 and 1
(``rtl/bf_slot.sv:327``):

============== ============================================================
Item           Entry
============== ============================================================
Change         the line-start flag of the read stage keeps its value
               through a reset
Argument       1. ``start_read`` drives only ``start_capture``, which is
               cleared and held by the reset. 2. Its gate opens while
               ``rst_n`` is low, and the one edge that every legal reset
               contains loads it from ``start_stage[3]``, which is 0. 3.
               From that edge the slot's state equals the reset state of
               the unchanged RTL. 4. Even without that edge the stale flag
               would only load ``product_weight`` from ``line_weight``
               ahead of the first line's own start, which loads it again
               before any point reaches the multiplier.
Evidence       traces equal in every run, ``reset_hold`` included, and in
               ``reset_hold`` with the edge left out
============== ============================================================

Mutant 100, ``valid_step`` never reset in slot 2 (``rtl/bf_slot.sv:555``),
and mutant 109, ``valid_window`` never reset in slot 2
(``rtl/bf_slot.sv:530``):

============== ============================================================
Item           Entry
============== ============================================================
Change         a valid flag of the interpolation or window stage keeps its
               value through a reset
Argument       1. The flags feed only the next flag and ``in_flight``, the
               enable of the slot's clock gate. 2. The gate is open while
               ``rst_n`` is low, so the enable changes nothing then. 3. The
               edge inside the reset loads ``valid_step`` from
               ``valid_window`` and ``valid_window`` from
               ``valid_capture``, both held at 0, and the state equals the
               reset state. 4. Without that edge the flag would keep the
               slot clock running for up to three cycles after the reset.
               The delay generator's pipeline then leaves its reset values
               early, which shows only as ``A_ADDR`` at ``ff`` for two
               cycles with ``A_MEN`` low, a pin that the interface leaves
               open while no access is made.
Evidence       traces equal in every run. With the edge left out of
               ``reset_hold`` only ``A_ADDR`` of slot 2 differs.
============== ============================================================

Mutant 91, ``valid_capture`` stuck at 1 in slot 0 (``rtl/bf_slot.sv:383``):

============== ============================================================
Item           Entry
============== ============================================================
Change         the slot 0 clock runs in every cycle
Argument       1. With ``in_flight`` at 1 every register on the slot clock
               loads in every cycle. 2. When no point, setup, write or test
               is in flight, the flags are 0 and shift in 0, the shadow,
               line, tracker and window registers hold because their
               enables are low, and the delay generator steps only on
               ``pt_valid``. 3. The unchanged RTL keeps the clock running
               until the last point leaves ``valid_product``, so the
               delay generator's pipeline has settled by then and every
               point is formed with the clock running in both. 4. What
               differs is ``contribution`` after a burst (0 instead of the
               last point's) and the index pipeline after a reset. 5. The
               slot sum loads ``contribution`` only while points are in
               flight, and ``psum_data`` shows the difference only in
               cycles with ``psum_valid`` at 0 that follow the first point
               after a reset, where the interface does not define it. 6. The index
               difference reaches only ``A_ADDR`` with ``A_MEN`` low.
               Reads, writes and data pins are the same, so every count is
               the same.
Evidence       ``no_line``: ``psum_data`` differs in cycle 1876 with
               ``psum_valid`` 0. ``bist``, ``no_line``, ``resets`` and
               ``reset_hold``: ``A_ADDR`` of slot 0 with ``A_MEN`` low.
============== ============================================================

Mutant 25, ``window_holds`` stuck at 1 in ``take``, slot 0
(``rtl/bf_slot.sv:522``):

============== ============================================================
Item           Entry
============== ============================================================
Change         a contributing point takes its samples from the window
               whether or not it holds them
Argument       see The window guard below
Evidence       traces equal in every run. Outside the interface, with
               every band forced to 0, 31 of 115,469 points differ.
============== ============================================================

The window guard
----------------

``window_holds`` is needed only by an input that the interface excludes.
The steps, with ``m`` the point's index and ``k = m div 4`` its word, are:

1. Every point of a line for which the slot is active reads whenever its
   window lacks a word, and the tracker and the window are cleared
   together by a write, a test start and a reset. After a keep, an advance
   or a next read the window holds ``k`` and ``k + 1``. After a first read
   it holds ``k`` alone. The guard is therefore 0 only at a first read
   with ``m mod 4 = 3``.
2. With ``0 <= r0 <= 2 n0`` and ``q2 >= 0`` (Geometry in the interface)
   the path length is at least ``h``, so the delay generator keeps ``n``
   exact with one step a point. ``n`` changes by at most one a point, ``q``
   stays within 1/16 sample of the exact fraction, and ``dq = 16 n + q``
   never falls as the squared path grows. Inside a line ``m`` therefore
   never falls and rises by at most two samples a point, except between
   depths ``F - 1`` and ``F``.
3. The word then rises by at most one a point. After a two-word window
   the next point keeps or advances. After a first read of word ``k'`` the
   next point either stays in ``k'`` and reads ``k' + 1``, or moves to
   ``k' + 1`` with a first read at ``m <= 4 k' + 5``, so at
   ``m mod 4 <= 1``.
4. A first read with ``m mod 4 = 3`` can therefore occur only at a line's
   first point and at depth ``F``. A line starts at ``m <= 0`` (Stage two in the
   specification), where only ``m = 0`` can contribute. The point at depth
   ``F`` has ``h = 0``, inside every band of at least 1, and the interface
   asks for at least 3.

The guard is needed with a band of 0, or with an entry that has
``q2 < 0`` or ``r0 > 2 n0``. To confirm it, a scratch copy of the bench
ran the ``lines`` case with seeds 1 to 40 and every band forced to one
value. Only at a band of 0 did the RTL and mutant 25 differ (31 of 115,469
points), for example at seed 2, point from cycle 2027: ``psum_data``
955,008 on the RTL, -1,925,016 on the mutant, and -1,601,616 by the
formula, which the interface does not promise at that point. Bands of 1, 2
and 3 gave no difference, so the least band of 3 leaves two points of
margin.

Results
-------

The draw did not move, since no RTL changed.

========================= ================================ ================================
Figure                    Before                           After
========================= ================================ ================================
All modules               90 % (27 of 30), ``so_mut_part`` 90 % (27 of 30), ``so_mut_part2``
Control logic             80 % (16 of 20), ``so_mut_part`` 85 % (17 of 20), ``so_mut_part2``
Control, top's bench      70 %, ``so_mut_part``            70 %, ``so_mut_part2``
Lines                     100 % (465 of 465),              100 % (465 of 465),
                          ``so_cov_part_before``           ``so_mut_part2``
Branches                  99.4 % (172 of 173),             99.4 % (172 of 173),
                          ``so_cov_part_before``           ``so_mut_part2``
========================= ================================ ================================

The runs are ``signoff run signoff/bf_part.toml --only bench,mutants -j 4
--out build/so_mut_part`` and ``--only bench,coverage -j 4 --out
build/so_cov_part_before`` on the unchanged tree, and ``--only
bench,mutants,coverage -j 4 --out build/so_mut_part2`` after the change.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 427 s
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
         control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
         note: control: 70.0% by the design's own bench alone, which is what binds at a release
   PASS  coverage     3 of 3 items passed, 128 s
         lines 100 % (at least 90), 465 of 465 covered
         branches 99.422 % (at least 90), 172 of 173 covered; not rtl/bf_reset_sync.sv:20 (cond_then)

``make part-bench THREADS=4`` passes all 18 runs (9 runs from an unknown
and from a random start) in about 4 s. The new run adds 16,144 cycles and
19 resets.

Checks seen failing
-------------------

Each new check failed on a scratch copy of ``rtl/`` outside the repository
with one change made by hand, built as sign-off builds the bench
(Verilator, ``--x-initial unique``, all-ones start):

==================================== ============== ==========================================
Change                               Run            First failure
==================================== ============== ==========================================
``issuing`` never reset              every run      ``4 slot macro accesses in the cycle
                                                    before A_BIST_EN rose or after it fell
                                                    (at 11.68 ns, cycle 2)``
\                                    ``bist``       the same at cycles 5 and 3587 (the start
                                                    after a reset, and the cut)
flight and psum flags reset by edge  ``reset_hold`` ``while the clock is held: psum_valid 1
                                                    psum_last 0 psum_data 00000000, all must
                                                    be 0 (at 50349.50 ns, cycle 7638)``
==================================== ============== ==========================================

In the simulator (``make part-bench`` on the ``issuing`` copy) the count
failed in ``bist``, ``bist_fault`` and ``reset_hold`` from both starts,
because the unknown start leaves nothing to count before the first test.
The copies of mutants 14, 26, 100, 109, 25 and 91 passed every run,
``reset_hold`` included.

Not checked
-----------

- The test engine makes its first write at the first edge at which
  ``A_BIST_EN`` is high (every test start in the ``bist`` run), which the
  datasheet's note does not allow. The top's engine is the same module.
  The shared clock net leaves no clock to switch, but the RTL does not
  meet the note as written, and the count leaves that side out.
- The lane macro model counts nothing of the kind, and the top's
  testbench does not read the new count, so at a release, where only the
  top's bench counts, mutant 97 still survives. A scratch copy of that
  testbench that took the count when ``rst_n`` first rose and required it
  unchanged at the end of each run passed all 12 runs on the RTL and
  failed the ``bist`` run on mutant 97 with 16 accesses.
- A release run (``--release``) could not be made here. Sign-off refuses
  ``--only`` with ``--release`` (``a release runs every check: drop
  --only``), and this worktree has no netlists or layout for a whole run.
- Mutant 91 would be caught if the interface defined ``psum_data``
  between points, and mutants 91, 100 and 109 if it defined ``A_ADDR``
  while no access is made. It defines neither.
- The traces and the scratch runs were made in Verilator on the RTL only.
  Sign-off's gate-level runs, which use the same macro model, were not
  made.
