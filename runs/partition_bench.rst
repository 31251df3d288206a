Partition bench and reset rules
===============================

The partition was tested only where it stands, by the top's bench through
``dut.u_part0``, and caught 23 of its 30 mutants over all modules. Some
survivors show only with inputs that the top's sequencer never drives: a
setup that marks a slot active before any line has been written since the
partition reset (mutant 12, ``last_index`` never reset), or a partition
reset in the cycle in which ``psum_last`` is 1 (mutant 105). The interface
did not say what the partition's outputs show during and after its reset,
or what a slot holds after it, so no check could be written for either.

The interface now has a subsection Partition reset under Partition ports.
``rst_n`` clears every register at once, must rise within 2.5 ns after a
clock edge, and lasts at least one core cycle. While it is low every input
is ignored and ``psum_valid``, ``psum_last``, ``psum_data``, ``bist_done``
and ``bist_fail`` are 0. They stay 0 until the first point or test after
the reset, and the first edge after ``rst_n`` rises takes every input.
After the reset a slot has no line and no start state, so it contributes 0
until it has a ``wr_last`` word and then a setup. Partition ports also
gained the cycle numbering, the rule that ``pt_line_start`` and
``pt_line_end`` count only with ``pt_valid``, and the memory test's timing
(``bist_done`` falls 2 cycles after ``bist_start`` and rises after 2,565).
The reference model works at the top's ports, where a partition reset
already clears every slot, so it did not change.

``tb/bf_part_tb.sv`` tests ``bf_part`` alone from those sections. It keeps
its own copy of each slot's samples, start state and path, computes every
point's sum exactly from Geometry, Delay generator and Contribution, and
judges ``psum_*`` and ``bist_*`` in every cycle. It is registered in
``signoff/bf_part.toml`` as an extra bench, which counts for the coverage
and mutant checks but not at a release. ``make part-bench`` runs it in the
simulator from an unknown start and again from a random two-state start of
the partition, and ``make test`` includes it.

============ =================================================================
Run          What it holds to the interface
============ =================================================================
``lines``    12 image lines over four slot lines of 2 to 1,024 samples
(seeds 1-3)  (random, ramp, constant, masked words), random valid entries
             with weights 0 to 255, bands from 3, foci at 0 and past the
             line; setups at both edges of their window and a replaced one;
             ``pt_valid`` low inside lines; ``pt_line_start`` and
             ``pt_line_end`` high without ``pt_valid`` while the next start
             states are loaded
``no_line``  every slot set active after a reset with no line, then with
             words but no last word, then half and all slots with last
             words; a line whose window moves on by a word at two points in
             a row before its focus
``resets``   20 resets, from 4 cycles before to 15 after a line's last
             point, each one cycle long (one of 17, half of them late in the
             cycle), junk at every input while low; in the first cycle after
             each, a write, a point and a setup
``writes``   writes inside a line (6 cycles back), a setup in the cycle of a
             write, a write that cancels a setup, a write at a line start, a
             line shortened by a ``wr_last`` word
``bist``     a test started in the first cycle after a reset, a start while
(2 runs)     one runs, a test cut by a reset and restarted in the first
             cycle after it, a test started inside a line, a reset while
             the result shows; the second run plants a stuck bit in slot 2
============ =================================================================

The runs ``signoff run signoff/bf_part.toml --only bench,mutants -j 4
--out build/so_mut_part_b1`` to ``b3`` measured the change. Attempt b1 did
not count: on the RTL as Yosys reads it, with no mutant on, the check just
after ``rst_n`` fell found ``psum_valid`` still 1. The mutant netlist passes
each reset through a gate, and the simulator applies that clear one time
step later. The bench now judges two time steps after the fall, which still
falls within the cycle, so a register without its reset keeps its stale
value there. Attempt b2 caught 25 of 30, with mutant 92 surviving, because
only slot 0 had a new start state when the stray line starts came. Every
slot now gets one before them. In b2 mutant 10 was caught by a random
entry, so the directed line in ``no_line`` was added, which repeats that
case. Attempt b3 is the result:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 349 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
         note: all: 76.7% by the design's own bench alone, which is what binds at a release
         note: control: 75.0% by the design's own bench alone, which is what binds at a release

From ``build/so_mut_part_b3/mutants/mutants.csv``, the partition bench
caught 10, 12, 92 and 105, all first in its ``no_line`` run:

.. code-block:: text

   10   no_line: point from cycle 2030: psum_data 17509630, expected -18583856
   12   no_line: point from cycle 801: psum_data -8815872, expected 0
   92   no_line: point from cycle 1873: psum_data -23570128, expected -2527408
   105  no_line: just after rst_n fell: psum_valid 0 psum_last 1 psum_data 00000000, all must be 0

Results
-------

========================= ======================== ========================
Draw                      Before (top's bench,     After (with the partition
                          ``so_mut_part_m3``)      bench, ``so_mut_part_b3``)
========================= ======================== ========================
All modules               76.7 % (23 of 30)        83.3 % (25 of 30)
Control logic             75 % (15 of 20)          85 % (17 of 20)
========================= ======================== ========================

The bar over all modules is 85 %, so the partition's mutant row stays open
in ``signoff/pending`` with the new figure. The eight runs take 0.34 s
together in Verilator (``so_mut_part_b3``, bench1 logs), against about 25 s
for the top's twelve. In the simulator all 16 runs of ``make part-bench``
pass. Coverage still passes with the new bench (``signoff run
signoff/bf_part.toml --only lock,design,bench,coverage -j 4 --out
build/so_cov_part_b1``), at 100 % of lines (454 of 454) and 99.4 % of
branches (170 of 171, the missing arm in ``bf_reset_sync``, which the
partition does not use), as before.

Mutant 10 and the earlier record
--------------------------------

The earlier record took mutant 10 (the upper window word not loaded on an
advance) for unreachable, because the index rises by at most two samples a
point. It is reachable within the interface. With ``F = 3 mod 4``, a
squared lateral offset of 6 and a band of 3, ``m`` is ``F - 4``, ``F - 3``
and ``F + 2`` at depths ``F - 2``, ``F - 1`` and ``F``. The window then
advances at two points in a row inside the band, and with the mutant the
second advance copies the stale upper word into the lower one. No read
refreshes it, so the first contributing points below the focus use the
wrong word.

Checks seen failing
-------------------

Each check was seen to fail on a scratch copy of the RTL outside the
repository with one change made by hand, built as the sign-off bench check
builds it (Verilator, ``--x-initial unique``). The first failing check of
each:

============================== ================ ==========================================
Change                         Run              First failure
============================== ================ ==========================================
``last_index`` never reset     ``no_line``      ``psum_data`` -83355680, expected 0
``psum_last`` reset removed    ``resets``       just after ``rst_n`` fell: ``psum_last`` 1
``line_weight`` load without   ``lines``        ``psum_data`` 45053880, expected 63367005
``pt_valid``
``psum_valid`` a cycle early   all              ``psum_valid`` is 1, expected 0
``psum_last`` from the start   all              ``psum_last`` is 1, expected 0
``slot_sum`` not reset         ``no_line``      ``psum_data`` before the first point
                                                after the reset
``psum_data`` not reset        ``no_line``      just after ``rst_n`` fell: ``psum_data``
``bist_done`` not reset        ``bist``         just after ``rst_n`` fell: ``bist_done`` 1
``bist_done`` kept at a start  ``bist``         ``bist_done`` is 1, expected 0
``bist_fail`` not reset        ``bist`` fault   just after ``rst_n`` fell: ``bist_fail``
a slot 2 failure not recorded  ``bist`` fault   ``bist_fail`` 0000, expected 0100
``bist_start`` pin not reset   ``bist``         ``psum_data`` 0, expected 2371616, after
                                                a start lost in a reset ran a test
inputs ignored in the first    ``lines``,       ``psum_data`` and ``bist_done`` wrong
cycle after the reset          ``bist``
a write keeps the next setup   ``writes``       ``psum_data`` 38760, expected 0
fraction of ``n = 3, r = 3``   ``lines``        ``psum_data`` off by 62,985
line end one sample late       ``lines``        ``psum_data`` wrong at a line's end
============================== ================ ==========================================

The check while ``rst_n`` is low failed on mutant 105 in the sign-off run
(``so_mut_part_b2``, run 105: ``while rst_n is low: ... psum_last 1``),
and the check that some slot contributed failed on a copy of the bench
whose setups were all inactive. In the simulator the runs failed on the
same copies for ``last_index``, ``psum_last`` (unknown from the unknown
start), ``line_weight``, the first cycle after the reset and the lost slot
2 failure. A copy with ``start_read`` not reset passed every run, as
expected.

Not checked
-----------

- A setup in the first cycle after a reset is taken, but no port can show
  it: a slot contributes only after a ``wr_last`` word, and that write
  cancels the setup. The interface says so. The other inputs are checked
  in that cycle.
- The partition has one clock and one reset, so resets of several domains
  together and transfers between clocks do not arise inside it. The resets
  fall instead in each cycle of a point's flight.
- The remaining survivors, which no partition port can show under the
  interface. 13 and 19 add slot memory reads that the window never uses.
  14 and 28 leave a line-start flag set through a reset, and it loads
  ``product_weight`` from ``line_weight`` on the slot's own gated clock
  ahead of the first point, which loads it again before its product is
  formed. 27 forces ``window_holds``, which is 0 only in the first two
  points at or below the focus, inside the band of at least 3. Control
  mutants 94, 99 and 103 only keep a clock gate open or hold a register
  that the next start reloads.
- Words written in the cycle before a reset and words of a test cut by a
  reset are not specified, and the bench never reads them.
- The 2.5 ns release window of ``rst_n`` is a timing budget, which these
  zero-delay simulations do not test. The bench was not run on the
  partition netlists.
