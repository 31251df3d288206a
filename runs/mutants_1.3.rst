Mutants at release 1.3
======================

The mutant check of release 1.3 passed at both levels, but left four new
survivors at the top (9, 30, 33 and 92) and two in the partition's control
draw that only the partition's own testbench catches (101 and 108). At a
release only the top's testbench counts for the partition, so those two
lowered the partition's control score to 80 %. Survivors 96 and 109 at the
top and 92 and 100 at the partition were explained in Bench mutants and the
abort case and in Partition mutants at release 1.2, and nothing about them
has changed.

Each new survivor was repeated from its ``.log.cmd`` in the release's
sign-off folder, and its mutated line was followed to the ports of
``bf_top``. One of them (108) changes an image that the interface defines,
and the ``backpressure`` case now reaches it. The other five change nothing
that the Brachiumo-BF interface lets you see, for the reasons below.

Change
------

Partition mutant 108 inverts ``setup_en`` of local slot 3. That slot then
loads its shadow start state in every cycle except its own setup cycle. The
top holds ``setup_data`` after each burst of setups, and local slot 3 is
always the last slot of a burst, so the slot ends every burst with its own
word, one cycle late. The exception is a write into the slot. A write
clears ``shadow_active``, and the mutant loads it again from the held word
in the next cycle. The sequencer sends ``active`` = 0 for the slot that the
current emission writes, so an ordinary write reloads a 0. An overrun is
different, because the slot leaves the active set at its first write, after
the setups of the next image line may already have been sent with
``active`` = 1. The slot then contributes to that line again, which the
interface forbids (Overrun).

The overrun of the ``backpressure`` case hit slot 3, which is local slot 0
of partition 3. The case generator now runs 27 stage-two emissions before
the stall instead of 18, so that the overrun writes slot 12, local slot 3
of partition 0, while the schedule's first line is stalled and its second
line's setups have been sent. It also checks that the overrun hits a last
local slot, so that a later edit of the case cannot lose this silently. The
case was regenerated from the generator, and its check that the cases
match the generator passes.
The release's partition mutant testbench, run from this worktree with the
new case, fails on mutant 108 and passes without a mutant:

.. code-block:: text

   BENCH FAIL backpressure: beat 3915: got 00b9 last 0, expected 00aa last 0   (at 393151.45 ns, core cycle 60953)
   (9 beats fail in all)

The case grows from 67 to 72 kcycles, and its run from 1.2 to 1.9 s in
the simulator.

Survivors without a test
------------------------

====== ======================================= =============================================================
No.    Change                                  Why no port can show it
====== ======================================= =============================================================
9      ``test_mode`` inverted in the core's    With ``test_mode`` low the core side of the sample crossing
top    copy of the ADC reset                   leaves reset at the pin instead of up to two core edges
       (``rtl/bf_reset_sync.sv:20``)           (12.9 ns) later. The ADC domain's own reset is released on
                                               the second ``adc_clk`` edge, at least 50 ns after the pin, so
                                               the toggle is still 0 in that window and the synchronizer and
                                               its reference hold 0 in both designs. ``in_emission`` was
                                               cleared by the early end at the start of the reset, which
                                               lasts at least 4 ``adc_clk`` cycles, so the shorter
                                               ``sender_in_reset`` ends no line. With ``test_mode`` high,
                                               outside functional operation, only the latency of the first
                                               word after the reset changes, by at most two core cycles.
30     ``index`` of the delay generator never  Every slot clock gate is open while ``rst_n`` is low, and
top    reset (``rtl/bf_delay_gen.sv:198``,     ``index`` loads from ``base_c`` and ``base_step_c`` on every
       partition 0, slot 2)                    edge, both held at 0 by the reset, so the first edge inside the
                                               reset clears it. A partition reset always contains edges,
                                               because the top holds it until the power-good count has run
                                               out. Even a stale ``index`` would be read only by a live point,
                                               and the first point reaches the address stage four edges after
                                               its issue, when ``index`` has been loaded again.
33     ``issue`` stuck at 0 in ``!issue`` of   ``read_valid[0]`` then also rises when a new issue meets a
top    lane 7's ``read_valid``                 read step of the previous sample. Words reach the lanes at
       (``rtl/bf_s1_lane.sv:120``)             least 7 core cycles apart (50 ns against 6.45 ns), and the
                                               zero sample of an early end waits for ``ZERO_SPACING``, so it
                                               is issued 5 cycles after the last issue, in the cycle in which
                                               the four read steps of the last sample have ended. An issue
                                               therefore always finds ``step`` idle, and ``step_read`` is 0.
92     second write of output FIFO entry 9     A second write needs a stage-two point and a stage-one sample
top    lost (``rtl/bf_out.sv:80``)             in one cycle. Every stage-two point is counted in
                                               ``in_flight`` from its issue until one cycle after it is
                                               written, so ``s2_draining`` holds ``s1_hold`` high whenever
                                               ``s2_valid`` is high, and no stage-one sample is written then.
                                               The second write path is unreachable, which the coverage of
                                               release 1.3 also shows: ``rtl/bf_out.sv:115`` (the
                                               ``second_write`` arm) and the ``second_beat`` arm of line 92
                                               are the two lines of ``bf_out`` that no run reaches.
101    ``psum_last`` never reset               ``psum_last`` loads ``flight_last`` on every ``clk`` edge, and
part   (``rtl/bf_part.sv:195``)                the first edge inside a partition reset clears it. A core
                                               reset with the clock stopped could leave a stale 1, but the
                                               core reset also closes the clamps (``CTRL.CLAMP`` resets to
                                               1), and they stay closed until a ring write, long after the
                                               first edge. The top reads ``psum_last`` only for
                                               ``STATUS.PSUM_ERR``, which waits a whole delay line after the
                                               partitions run again. The partition's own testbench catches
                                               it in ``reset_hold``, where the clock stops inside the
                                               partition reset with the outputs unclamped.
====== ======================================= =============================================================

Mutants 30 and 101 are lost resets that one clock edge inside the reset
repairs, as in the partition record of release 1.2. Mutants 33 and 92
change logic that the timing of the sample bus or the credit count never
enables. The mutant check's proof does not see those limits, because it
lets every input change in every cycle, so it left them undecided.

Results
-------

The draws did not move, since no RTL changed. The partition's figure "by
the top's testbench" is the note ``by the design's own bench alone`` of the
partition run, which is what binds at a release.

=============================== ====================== ======================
Figure                          Release 1.3            After
=============================== ====================== ======================
Top, all modules                90 % (27 of 30)        90 % (27 of 30)
Top, control logic              85 % (17 of 20)        85 % (17 of 20)
Partition, all modules          90 % (27 of 30)        90 % (27 of 30)
Partition control, top's bench  80 % (16 of 20)        85 % (17 of 20)
Partition control, both benches not run                90 % (18 of 20)
=============================== ====================== ======================

The release figures are those of the release build's sign-off report. The
runs after the change are ``signoff run signoff/bf_top.toml --only
design,bench,mutants -j 4 --out build/mut_top`` and ``signoff run
signoff/bf_part.toml --only design,bench,mutants -j 4 --out
build/mut_part``. The top's run drew the same mutants and kept the same six
survivors (9, 30, 33, 92, 96 and 109), as expected, since none of its
survivors has a test:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1174 s
         all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
         control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

The partition's run caught 108 in the top's testbench and 101 in the
partition's own:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 659 s
         all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
         control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release
   101,control,caught,bf_part_tb.test=writes,rtl/bf_part.sv:195: psum_last is never reset
   108,control,caught,test=backpressure,rtl/bf_part.sv:175: g_slot[3].u_slot.setup_en inverted

The partition's remaining survivors are 14, 26 and 27 in the draw over all
modules and 92 and 100 in control logic, all explained in Partition mutants
at release 1.2. At a release 101 still survives, for the reason in the
table above.

Not checked
-----------

- The arguments for 9, 30, 33, 92 and 101 rest on reading the RTL and on
  the release's coverage. No scratch copy of the RTL with a monitor or an
  assertion was run for them.
- The new case was run on the release's mutant testbench binaries (the
  testbench is unchanged, only its case data is new) and then in the two
  sign-off runs above. Gate-level runs were not made.
- No ``--release`` run was made, because sign-off refuses ``--only`` with
  it. The partition's release figure is read from the note above.
- The top's twelve runs took 61 s together in the sign-off bench check
  (48 s at the release). ``reset_all`` alone went from 21 to 30 s on a
  loaded machine, with no change to it, and ``backpressure`` added 0.7 s.
