Window advance at the focus in the top's bench
==============================================

A slot keeps a window of two consecutive words of its line, and for each
point it either keeps the window, advances it by one word, reads the next
word or starts it again (Memory and clock activity, Slot memories).
Partition mutant 10 inverts the case match for ``WINDOW_ADVANCE`` in the
logic of ``g_slot[0].u_slot.next1``, so the upper word is not loaded on an
advance. When the window advances at two points in a row, the second
advance copies the stale upper word into the lower one, and the first
contributing points below the focus then use the wrong word (Partition
bench and reset rules, Mutant 10 and the earlier record). Only the
partition's own bench caught it, and that bench does not count at a
release.

Two advances in a row need the index to cross a word boundary at depth
``F - 1`` and to jump into the following word at ``F``. With band 3 that
takes ``F = 3 mod 4`` and a squared lateral offset ``q2`` of 6 to 8. Every
table of the top's cases came from the line pitch, so each ``q2`` was a
perfect square, and the reference model counted no such point in any case.

Case added
----------

Case ``s2_l4`` now ends with two more emissions that image at focus 103.
Before them the host loads a table whose entry ``i`` stands for
``q2 = 4 + (i mod 6)``, with band 3 and random weights of 1 to 255. The
lines stored in the slots are those of the earlier emissions, stage-one
sums of random samples, so neighbouring words differ. The testbench
compares the 1,600 new points with the model image by image, as for the
rest of the case.

The reference model now marks, while it follows each slot's window, the
points whose lower word came in by the second of two advances in a row.
It counts the contributing ones as ``window_double_advance``, in total and
per slot. The generator requires the total in ``s2_l4``, and the case
requires a count for each of the 16 slots, so slot 0 of partition 0 is
among them. The two schedules give 120 such points, 6 of them in slot 0.
Each new image must also have fewer than 8 saturated points, so that
saturation cannot hide a wrong word.

The case grew from 14,400 to 16,000 beats and from 89 to 155 ring frames,
and it takes 1.6 s in Verilator. The twelve runs take 23.9 s together,
under the bench's 40 s.

Checks seen failing
-------------------

A scratch copy of the RTL outside the repository had mutant 10 made by
hand in ``bf_tb.dut.u_part0.g_slot[0].u_slot`` alone, switched on by a
plusarg (``next1`` takes the captured word for every operation but an
advance). It was built as the sign-off bench check builds it, with
Verilator, ``--x-initial unique`` and ``--x-assign unique``. Run ``s2_l4``
passed with the change off and failed with it on:

.. code-block:: text

   BENCH FAIL s2_l4: beat 14906: got 4bce last 0, expected 4eab last 0
   BENCH FAIL s2_l4: beat 14907: got 200f last 0, expected 2078 last 0
   %Fatal: bf_tb.sv:1619: Assertion failed in bf_tb.main: BENCH FAIL s2_l4: 6 errors

Beat 14,906 is point 106 (``F + 3``, the first outside the band) of image
line 2 of the first new schedule.

The case's coverage requirement failed on a copy of the generator with the
focus moved to 102, and again with every entry at ``q2 = 9``. The
saturation requirement failed with ``S2_SHIFT`` at 6 for the new images:

.. code-block:: text

   AssertionError: s2_l4: a slot's window never advances twice in a row before a contributing point
   AssertionError: s2_l4: the images near the focus saturate

Sign-off runs
-------------

Both runs were made on the working tree on top of ``7c13431``::

   signoff run signoff/bf_part.toml --only lock,design,bench,coverage,mutants -j 6 --out build/so_mut_part_d1
   signoff run signoff/bf_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/so_mut_top_d1

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 308 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release

From ``so_mut_part_d1/mutants/mutants.csv`` and the mutant's run log:

.. code-block:: text

   10,all,caught,test=s2_l4,"rtl/bf_slot.sv:388: the case match for 'WINDOW_ADVANCE: begin' inverted, in the logic of g_slot[0].u_slot.next1"
   BENCH FAIL s2_l4: beat 14506: got 094b last 0, expected 28cc last 0

The sign-off mutant first fails in image line 0 of the same schedule, 400
beats before the hand-made copy. The copy reads the inverted case match as
a change to ``next1`` alone, which need not be the netlist's form, but
both fail in the new schedule.

Results
-------

The figures before are those of the release run on a clean clone of
``1e0ff22`` (Release 1.0).

================================== ================== ==================
Draw                               Before             After
================================== ================== ==================
bf_part, all, both benches         90 % (27 of 30)    90 % (27 of 30)
bf_part, all, top's bench alone    83.3 % (25 of 30)  86.7 % (26 of 30)
bf_part, control, both benches     85 % (17 of 20)    85 % (17 of 20)
bf_part, control, top's bench      75 % (15 of 20)    75 % (15 of 20)
bf_top, all                        90 % (27 of 30)    90 % (27 of 30)
bf_top, control                    80 % (16 of 20)    80 % (16 of 20)
================================== ================== ==================

Line and branch coverage stay at 100 % and 99.4 % for the partition and
at 99.5 % and 98.1 % for the top. The top keeps the same survivors (6, 25
and 30 over all modules, 92, 95, 100 and 109 in control logic).

``make bench`` passed all 12 runs in the simulator, and ``make
cases-check`` passed. The activity counts of ``s2_l4`` matched the model's
exactly in the simulator and in Verilator (34,370 slot reads, up from
28,192, and 800 slot writes).

Not checked
-----------

- ``make part-bench``, the gate-level runs and ``signoff run --release``
  were not run. The partition bench did not change.
- A single advance whose upper word is used in the next cycle, and a gap
  in the points between two advances, are not aimed at. The model counts
  only advances at consecutive points within one image line.
