Stage-one lines around an abort
===============================

When ``CTRL.S2_EN`` is cleared during a schedule, the sequencer stops
issuing points, delivers the points in flight and closes an open image line
with a zero TLAST beat (Brachiumo-BF interface, Overrun and aborts). The
emission that starts next is a stage-one line, and its samples reach the
output FIFO while the tail of the image line is still on its way. In
release 1.1 a stage-one sample takes any free FIFO entry, so its beats can
come between the last points and the closing beat, and its last sample can
take the entry kept for that beat. The image line then ends on the
stage-one line's TLAST. Release 1.1 only tells the host to clear ``S2_EN``
while ``S2_BUSY`` is 0.

The fix holds the FIFO for stage two from the start of a schedule until one
core cycle after its last beat has been written. A stage-one sample that
reaches the FIFO in that time is dropped with the rest of its line, sets
``STATUS.FIFO_OVF``, and the line's last sample is still written if it
comes after the hold and an entry is free. After an abort by ``S2_EN`` the
hold ends at most 32 core cycles after the update edge of the ring write,
whatever ``m_axis_tready`` does, and a line whose first sample reaches the
FIFO after the hold is sent whole unless the FIFO overflows. The power
sequence then no longer needs to wait for ``S2_BUSY``. The fix is the RTL
part of the release 1.2.1 patch (``eco/bf_top_abort.patch``), a change to
``bf_out``, ``bf_s2_seq`` and ``bf_top``, and the runs below applied it on
top of release 1.1, whose RTL release 1.2 keeps.

The case
--------

``abort_window`` (``model/gen_cases.py``, ``make cases``) runs 32 rounds.
Each round sets ``S2_EN``, which clears the slots, and starts a schedule
at L = 2 and N = 1,024. The ring write that clears ``S2_EN`` then goes out
while a block of ADC lines is played around its update edge. The
testbench starts the block on the first ADC edge at or after the planned
offset and judges the round before the next one starts.

=========== ====== ============================================= ==================
Line length Rounds Lines                                         TREADY
=========== ====== ============================================= ==================
1           7      one-word lines every second ADC edge, or two  high, random,
                   and one words, -100 to +300 cycles            1 cycle in 8
3           7      3 to 5 words, four rounds a quarter of the    high, random,
                   spacing apart                                 1 cycle in 8
40          12     two lines, the first at -100 to +60 cycles    high, random,
                                                                 1 cycle in 8
300         6      one line at -60 to +100 cycles                high, random,
                                                                 1 cycle in 8
=========== ====== ============================================= ==================

Two of the rounds (one of 1-sample and one of 40-sample lines) clear
``S2_EN`` after the schedule has ended, so no line may be cut there, and the
first of them gives the testbench the stage-one latency. Two rounds of
40-sample lines cut an image of the line that emission 0 stored, so their
points before the cut carry data. All other cut schedules are the zero
image of emission 0. The case ends with five exact images at L = 1 and
N = 128 and three exact stage-one lines, all with random TREADY. It holds
320 commands, 5,002 ADC cycles, 73,599 expected beats and 258 ring frames,
and the run takes 220,675 core cycles.

The ADC clock runs at exactly half the ring clock, so ADC edges fall at one
fixed phase to the update edge within a run. At seed 1 the first words land
at ``-5.0 + 7.75 k`` core cycles, and these are the starts that the run
covers (cycles from the update edge, fixed RTL, seed 1):

========================== ========= ========== ================= ===============
First word                 Overrun   Whole      Cut (prefix and   Not sent
                                                last sample)
========================== ========= ========== ================= ===============
8 or more cycles before    55        0          0                 0
within 8 cycles            6         0          4                 3
8 to 32 cycles after       0         17         1                 0
more than 32 cycles after  0         179        0                 0
========================== ========= ========== ================= ===============

All lines within 8 cycles start at -5.0 or +2.8. The one cut line between 8
and 32 cycles is the 300-sample line of the round with TREADY high in one
cycle of eight, which the FIFO cuts by back-pressure.

How the testbench judges a round
--------------------------------

The testbench records the ADC edge of every word and the update edge of the
write. A line whose first word comes 8 or more core cycles before the
update edge is an overrun and must send nothing. One whose first word comes
8 or more cycles after it is a stage-one line, and one in between may be
either, because the write takes effect 3 to 7 cycles after the edge.

The beats must read as the cut image line and then the round's stage-one
lines in order. The image line follows the schedule's lines with TLAST on
each line end, its final beat has TLAST and is 0 unless it ends a line, and
every point but the last 31 before the cut is exact, as in the ``aborts``
case. A stage-one line that is sent is an exact prefix of its samples and
then its exact last sample with TLAST. It must be whole when its first
sample reaches the FIFO more than 32 cycles after the update edge, or when
no schedule was cut. While TREADY is held high (as seen at the port), a cut
line may keep only its last sample, and may be missing only if its last
sample can reach the FIFO within the 32 cycles. The time to the FIFO is the
stage-one latency measured in the first calm round, 21.10 to 21.67 core
cycles from the ADC edge to the output transfer, less 4 cycles.

``STATUS`` and ``SKIP_COUNT`` are read and cleared after every round.
``SKIP_COUNT`` must count the overruns plus any missing either-mode line,
``OVERRUN`` must follow it, ``FIFO_OVF`` must be set exactly when a line was
cut, and ``ABORT`` exactly when a schedule was cut. ``FIFO_OVF`` is held to
equality also under back-pressure, because every drop leaves its line short
and the testbench sees every line.

Results
-------

All runs were made with the simulator at seed 1 on the working tree on top
of ``2ea21d0``, four threads:

.. code-block:: sh

   make cases-check
   make bench BUILD=build/r11      # release 1.1 RTL, with abort_window run alone
   patch -p1 < FIX.patch
   make bench BUILD=build/fix      # fixed RTL, with abort_window run alone
   make power-cycle BUILD=build/fix
   patch -R -p1 < FIX.patch
   make power-cycle BUILD=build/r11

=============================== ================= =================
Run                             Release 1.1 RTL   Fixed RTL
=============================== ================= =================
``abort_window``                FAIL, 7 rounds,   PASS, 4 s
                                4 s
twelve runs of ``make bench``   12 passed, 43 s   12 passed, 46 s
``make power-cycle``            PASS              PASS
=============================== ================= =================

Release 1.1 fails in every round that has a stage-one line starting 2.8
cycles after the update edge, seven in all (rounds 3, 5, 6, 11, 18, 25 and
28), and in no other. In round 3 the 1-sample line's only beat comes before
the closing beat, so the image line ends on the stage-one TLAST, and in
round 18 the first sample of a 40-sample line comes between point 674 and
the closing beat:

.. code-block:: text

   window round 3: beat 589 at core cycle 47771: 0000 last 0, point 589 of the image
   window round 3: beat 590 at core cycle 47772: fe4b last 1, stage-one line 6 (from +2.8 cycles) sample 0
   window round 3: beat 591 at core cycle 47773: 0000 last 1, point 591 of the image, or the closing beat
   BENCH FAIL abort_window: window round 3: 611 beats do not read as the cut image line and then whole or cut stage-one lines; ...
   window round 18: beat 674 at core cycle 118779: 0000 last 0, point 674 of the image
   window round 18: beat 675 at core cycle 118780: 0344 last 0, stage-one line 0 (from +2.8 cycles) sample 0
   window round 18: beat 676 at core cycle 118781: 0000 last 1, point 676 of the image, or the closing beat
   window round 18: beat 677 at core cycle 118786: fab0 last 0, stage-one line 0 (from +2.8 cycles) sample 1

The fixed RTL passes. Its lines at +2.8 are cut to their last sample or not
sent, with ``FIFO_OVF``, and every line from +10.5 on is whole when TREADY is
high. The model's access bounds hold as in the other cases (574 slot reads
against 257 to 1,247, lane accesses exact).

The sign-off command's bench check, on release 1.1 with the changed
testbench, passed all 17 items in 71 s (``signoff run signoff/bf_top.toml
--only bench -j 4 --out build/so_bench``). It noted that the twelve runs
took 42 s, over its 40 s. The same Verilator build of the unchanged
testbench, run one test after another beside the changed one, took 45.4 s
against 41.8 s, so the runs were over 40 s before this change and the
difference is noise of the machine.

The same test with ``+seed=2`` to ``+seed=5`` moves the ADC phase to the
update edge by 0.5 cycles a seed. The fixed RTL passed all four, and at
seed 5 a line at +0.8 cycles went to a slot as an overrun, which the
either-mode rule allows. Release 1.1 failed all four, in 7 or 8 rounds. The
test built in Verilator and run on release 1.1 failed in the same seven
rounds.

A diagnostic simulation outside the repository, which watched the fixed
RTL's internal hold signal and was not used to judge anything, saw the hold
end at most 27.6 core cycles after the update edge over the 30 cut rounds,
within the 32 of the rule.

Checks seen failing
-------------------

Five scratch copies of the fixed RTL, outside the repository, each broke
one part of the rule. Each one failed ``abort_window``:

================================== ===============================================
Change to the fixed RTL            Failures
================================== ===============================================
hold 24 cycles longer              1-sample lines at +18.3 and +26.0 not sent,
                                   and 40- and 300-sample lines from +18.3 cut
                                   to their last sample, though all must be whole
a second hold 20 cycles after the  lines from +33.8 not sent or cut, and a
first                              40-sample line from +10.5 that keeps 3 samples
                                   and its last with TREADY high
drops in the hold do not set       ``STATUS`` reads ``209`` where a line was cut
``FIFO_OVF``                       and ``20b`` is expected
samples after the hold are written beats do not read as the image line and whole
again                              or cut lines (a line with a gap)
last sample dropped after a hold   ``SKIP_COUNT`` 2 where a missing either-mode
drop                               line must have been an overrun
================================== ===============================================

.. code-block:: text

   BENCH FAIL abort_window: window round 2: line 8 from +26.0 cycles is not sent, but it must be whole
   BENCH FAIL abort_window: window round 19: line 0 from +10.5 cycles keeps 3 samples and its last, but with TREADY high the hold leaves only the last
   BENCH FAIL abort_window: window round 3: STATUS reads 00000209, expected 0000020b (1 lines cut, 6 overruns)

Changed files
-------------

- ``model/bf_model.py``: held lines (beats marked cut and droppable,
  ``FIFO_OVF`` open) and lines of open mode (also ``OVERRUN``,
  ``SKIP_COUNT``, ``EMISSION`` and a slot write open). The model's register
  reads leave open bits out of the mask until ``STATUS`` or ``SKIP_COUNT``
  is written.
- ``model/gen_cases.py``: command kinds 10 and 11, TREADY mode 3, the
  window round and the case.
- ``tests/cases/abort_window/``: the generated case, and
  ``tests/cases/README.rst``.
- ``tb/bf_tb.sv``: the arrival time of every cut beat, the window play and
  judge, and the expected-beat store raised from 65,536 to 131,072 beats.
- ``tb/bf_tb.sv`` also gained, in the release 1.2.1 patch, a ``+cases``
  plusarg for the folder of the cases (the patched copy keeps its own), and
  the ``resets`` run now plays ``abort_window`` after ``aborts``, because
  sign-off allows the testbench twelve runs.

No existing check became less strict. The other cases regenerate byte for
byte (``make cases-check``), the scoreboard, ``judge_cut`` and every
existing command behave as before, and the new code runs only for kinds 10
and 11. The larger store and the timestamp queue change no verdict. The
model's open bits are set only by the new round. The sign-off bench list
(``design.json``) keeps its twelve runs.

What is not covered
-------------------

- The hold after an abort by the partition reset or the clamps. With
  ``S2_EN`` still set the next emission goes to a slot, so no stage-one line
  can meet that hold, and the case does not clear ``S2_EN`` in the same
  write.
- ``S2_EN`` cleared between an emission start and that emission's first
  write, before the schedule has started. The interface does not say whether
  that schedule starts and is aborted (``STATUS.ABORT``).
- Within one seed only two ADC phases lie within 8 cycles of the update
  edge. Seeds 2 to 5 were run once and are not part of any make target.
- The last 31 points before a cut are not specified, so a stage-one beat
  without TLAST among them is caught only through the count of its line and
  ``FIFO_OVF``.
- The stage-one latency is measured, not specified, and the margin of 4
  cycles stands in for the FIFO's own delay.

In release 1.2.1
----------------

The changes to the model, the generator and the testbench are part of the
release 1.2.1 patch, with the RTL fix, so that ``tb/`` and ``model/`` stay
those of release 1.2 and rebuild its sign-off. ``make eco-src`` applies the
patch to a copy in ``build/eco_src`` and generates the case there, and the
ECO's sign-off configuration (``signoff/bf_top_eco.toml``) runs the
patched testbench, whose ``resets`` run plays the case. ``make eco-case``
repeats the two verdicts from the patched copy: ``abort_window`` passes on
the patched RTL and fails on the RTL of ``rtl/``. On the commit that added
it the frozen RTL failed in round 3 first:

.. code-block:: text

   BENCH FAIL abort_window: window round 3: 611 beats do not read as the cut image line and then whole or cut stage-one lines; image ending at beat 610: closing beat 610 carries fda7, not 0; ...
   eco-case: passed

A trial of the ECO configuration's bench check on the patched copy passed
all 17 items (``signoff run signoff/bf_top_eco.toml --only
lock,design,bench``); the twelve runs took 52 s, over the 40 s that
sign-off notes as slowing gate simulation and mutants.
