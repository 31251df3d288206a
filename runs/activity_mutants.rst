Memory activity and the mutants
===============================

Six survivors of the earlier mutant runs (Bench mutants and the abort case)
changed nothing but macro reads and clock-gate enables: partition 13 and 19
and top 31 make a slot read on points whose words its window already holds,
top 32 keeps an idle lane reading channel 0, and top 12 holds the write-copy
clock gate of partition 0 open. No rule of the interface covered memory
activity, so the testbench had nothing to compare those pins with, although
the probe's power budget rests on them.

The interface now has a section Memory and clock activity. It states when a
lane writes and reads its macro, when a slot writes, when a partition's
write inputs and its macros' data pins may change, the read rule of a
slot's two-word window, the ten accesses a word of a BIST run, and that an
idle level accesses no macro. Reading the RTL for it showed two things that
differ from the plan: a slot reads for points in the depth band and outside
its line (the window must be full again after the focus), and no word is
read ahead of a line, since the shadow word pair went (Partition without
the shadow word pair). The section states what the design does.

The macro models in ``tb/faulty`` now count their own pin activity into the
bench package ``bf_tb_activity``: functional reads and writes, changes of a
slot macro's ``A_DIN`` and ``A_BM``, test-port accesses, and lane reads that
fall outside the four cycles after a write. Each count is a sum over every
macro of a kind, so no instance name is used. The reference model follows
each slot's window through every schedule and writes the least and most
counts of each case into ``activity.hex`` (``make cases``). The testbench
compares them at the end of every case, checks the BIST run's count, and
at the end of every run requires 256 idle core cycles with no access and
no stray lane read. Both sign-off configurations, ``make bench`` and the
power-cycle and four-state BIST runs now use these models. Compared side by
side with the kit models outside the repository, over 200,000 random
cycles of both sizes, they gave 0 differences in ``A_DOUT`` with no fault
plusarg, and 6,415 with a planted stuck bit.

Each new check failed once on a copy of the repository outside it, with
the change applied by hand, and passes on the real RTL::

   13  read on a keep      BENCH FAIL s2_l1: case s2_l1: 24000 slot macro reads, expected 3870 to 3870
   19  NEXT forgets upper  BENCH FAIL s2_l1: case s2_l1: 24000 slot macro reads, expected 3870 to 3870
   31  track_valid1 at 0   BENCH FAIL workload: case workload: 223800 slot macro reads, expected 50645 to 50645
   32  idle lane reads     BENCH FAIL s1_lines: 765 macro accesses or data changes in 256 idle core cycles
                           BENCH FAIL s1_lines: 130459 lane macro reads outside the four cycles after a write
                           BENCH FAIL s1_lines: case s1_lines: 151868 lane macro reads, expected 22150 to 22174
   12  write gate open     BENCH FAIL s2_l1: case s2_l1: 3968 slot macro data changes, expected 0 to 2304
   count file +1           BENCH FAIL workload: case workload: 50645 slot macro reads, expected 50646 to 50645
   BIST count +1           BENCH FAIL bist: 61440 accesses through the test ports, expected 61441

On the real RTL every count of the cases without an abort, an overrun or a
reset of ``adc_rst_n`` matched its exact figure (for example 50,645 slot
reads, 900 slot writes, 75,222 lane reads and 28,800 lane writes in the
workload run).

The runs were made on the working tree on top of ``7eb2e24``::

   signoff run signoff/bf_part.toml --only bench,mutants -j 4 --out build/so_mut_part_a1
   signoff run signoff/bf_top.toml --only bench,mutants -j 4 --out build/so_mut_top_a1

.. code-block:: text

   bf_part  OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   bf_top   FAIL  mutants  all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
                           fail pending/all: nothing fails under the pending row bf_top:mutants:all: remove the row

The top's row in ``signoff/pending`` is gone, and the partition's row gives
the new figure.

Results
-------

======== ================ ================== ================== ================== ==================
Level    Draw             Before             After              Caught now         Survivors now
======== ================ ================== ================== ================== ==================
bf_part  all modules      76.7 % (23 of 30)  83.3 % (25 of 30)  13, 19             10, 12, 14, 27, 28
bf_part  control          75 % (15 of 20)    75 % (15 of 20)                       92, 94, 99, 103,
                                                                                   105
bf_top   all modules      80 % (24 of 30)    90 % (27 of 30)    12, 31, 32         6, 25, 30
bf_top   control          80 % (16 of 20)    80 % (16 of 20)                       92, 95, 100, 109
======== ================ ================== ================== ================== ==================

The before figures are those of Bench mutants and the abort case. The 12
runs take 22.0 s together at the partition and 22.4 s at the top in the
mutant runs. Coverage still passes at both levels
(``--only lock,design,bench,coverage -j 4``, into ``build/so_cov_top_a1`` and
``build/so_cov_part_a1``), at 100 % of lines and 99.4 % of branches at the
partition and 99.5 % and 98.1 % at the top. ``make bench`` (12 passed, 30 s),
``make xcheck power-cycle bist-four-state`` on the RTL and ``make
cases-check`` pass.

Not checked
-----------

The clock-gate enables are pins of the kit cell inside each unit, and no
port or macro pin shows them, so partition 94 and 103 still survive and
top 24 (a lane gate held open) was set aside by sign-off. The bench has no
honest way to observe them. The counts are sums over every macro of a
kind, so a fault that moved reads from one slot to another with the same
total would pass. The idle rule is checked only at the end of each run,
at least 50 core cycles after the last beat and 200 after the last ADC
word, not at the 64 cycles that the interface gives. Sign-off's gate-level
runs were not made, because this worktree has no netlists. They rely on
the project root being on the include path, as in sign-off's RTL builds,
because the models include the bench package.
