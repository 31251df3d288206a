Bench mutants and the abort case
================================

The mutant check of both levels failed its draw over all modules, with 7
survivors at the partition and 6 at the top. The draw follows the text of
each expression, and the RTL is frozen, so the same mutants came back in
every run. Each survivor's change was read in the RTL and followed to the
ports of ``bf_top``, which is where the bench sees both levels.

The bench gained the case ``aborts`` in its ``resets`` run, which covers
design review finding C1. It cuts four schedules in mid-line, by
``CTRL.PART_RST``, by closing the clamps, by ``sa_pgood`` falling and by
clearing ``CTRL.S2_EN``. For each cut schedule the testbench requires:

- the points delivered to follow the schedule's lines, with TLAST exactly
  on their line ends,
- every point to match the model except the last 31, which may have been
  in flight at the abort (the FIFO less the entry kept for the closing
  beat),
- a last beat with TLAST, which carries 0 where it closes an open line,
- ``STATUS.ABORT`` set, ``S2_BUSY`` clear and ``PSUM_ERR`` clear,
  with ``PART_IN_RESET`` and ``PGOOD`` as the cause gives.

After each cut the case brings the partitions or the mode back, and the
images that follow must match the model exactly. A throughput window over
the last schedule requires one beat a cycle, so a credit lost in an abort
fails the run. In the four cuts 1,545, 1,553, 907 and 1,544 of 2,048 beats
arrived. Each cut fell in an open line, which a zero TLAST beat closed.
The case catches, among others, a sequencer that never reaches its closing
state (no TLAST on the cut line) and a partition reset that the status does
not show.

The runs were ``signoff run signoff/bf_part.toml --only bench,mutants -j 4
--out build/so_mut_part_m3`` and the same for ``bf_top`` into
``build/so_mut_top_m3``.

.. code-block:: text

   bf_part  OPEN  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught
   bf_top   OPEN  mutants  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Results
-------

======== ================== ================== ================== ==================
Level    All modules,       All modules,       Control, before    Control, after
         before             after
======== ================== ================== ================== ==================
bf_part  76.7 % (23 of 30)  76.7 % (23 of 30)  75 % (15 of 20)    75 % (15 of 20)
bf_top   80 % (24 of 30)    80 % (24 of 30)    80 % (16 of 20)    80 % (16 of 20)
======== ================== ================== ================== ==================

The 12 runs take 19.2 s together at the partition and 18.0 s at the top in
Verilator. The ``resets`` run went from 1.0 to 2.0 s at both levels with the
new case, and the other runs are unchanged. Coverage still passes with the
new case, at 100 % of lines and 99.4 % of branches at the partition and
99.5 % and 98.1 % at the top, and ``make xcheck power-cycle`` passes.

Survivors
---------

None of the survivors can change a port of ``bf_top`` under the
Brachiumo-BF interface, so no check that the specification supports can
catch them. Several would show at the partition's own ports with inputs
that the top never drives, but the partition is tested where it stands.
The window survivors were also run against six random imaging cases with
foci from 0 to 100 samples, pitches of 4 to 16 samples, every band at its
least length of 3 and random TREADY, and none of them changed a beat.

Partition, all modules:

==== ========================================= ==================================================
No.  Change                                    Why no port can show it
==== ========================================= ==================================================
10   ``next1`` case match of ``WINDOW_ADVANCE`` The upper window word is not loaded on an advance
     inverted (slot 0)                         and is loaded from the capture register on a keep.
                                               A keep finds the last word read there, which is
                                               the upper word. On an advance the point sits at
                                               sample 0 or 1 of its word, because the index rises
                                               by at most two samples a point, so it never needs
                                               the upper word. The jump at the focus lies inside
                                               the depth band.
12   ``last_index`` never reset (slot 2)       It is read only for an active slot. The sequencer
                                               counts a line only when its first write came after
                                               the last clear, and that line's last write loads
                                               ``last_index`` again.
13   ``read_main`` also on a keep (slot 3)     Each point reads the next word. The tracker takes
                                               the extra read as a first read, and every point's
                                               own read reaches the window with the point, so
                                               the window holds both words wherever it
                                               contributes. Only the SRAM pins change.
14,  ``start_read`` never reset (slots 0, 1)   After a reset the stale line-start flag loads
28                                             ``product_weight`` from ``line_weight`` within
                                               four gated edges, before any point reaches the
                                               multiplier. ``line_weight`` then holds 0 or the
                                               first line's own weight.
19   ``WINDOW_NEXT`` compared as a keep for    The tracker forgets the upper word after a next
     ``track_valid1`` (slot 2)                 read, so later points read it again, as in 13.
27   ``window_holds`` stuck at 1 (slot 0)      A contributing point finds its words missing only
                                               in the first two points at or below the focus,
                                               which the band of at least 3 excludes.
==== ========================================= ==================================================

Partition, control: 92 (``pt_valid`` stuck at 1 in the line-weight load)
never differs, because the top raises ``pt_line_start`` only with
``pt_valid``. 94 (``valid_capture`` stuck at 1) and 103 (``valid_step``
never reset) only keep the slot's clock gate open, and the registers that
load on those extra edges hold reset values or follow inputs that do not
change between points. 99 (the engine's ``issuing`` never reset) leaves
``bist_en`` low and the engine's clock gated, so the macros ignore its pins
until the next start reloads it. 105 (``psum_last`` never reset) holds a
stale 1 only during the partition reset and one cycle after it, and the
top reads ``psum_last`` only for ``PSUM_ERR``, which waits a whole delay
line after the partition runs again.

Top, all modules:

==== ========================================= ==================================================
No.  Change                                    Why no port can show it
==== ========================================= ==================================================
6    ``test_mode`` inverted in the core's copy With ``test_mode`` low the copy is released at
     of the ADC reset                          the pin instead of two core edges later. The
                                               sample toggle stays 0 until the ADC domain leaves
                                               reset two ``adc_clk`` edges after the pin, so no
                                               word and no early end differ. With ``test_mode``
                                               high only the latency of the first word changes.
12   write-copy clock gate of partition 0      The data copies load on every cycle, but
     stuck enabled                             ``wr_en`` has its own flop, and the slots and
                                               their macros use address, data and mask only
                                               with it. A macro read ignores ``A_DIN`` and
                                               ``A_BM``.
25   lane ``sample_t`` never reset             A reset returns the lane to idle, and
                                               ``sample_t`` is read only in steps 1 to 4, which
                                               start with an issue that reloads it.
30   delay generator ``index`` never reset     The index is read only for live points. The
                                               first gated edge after a reset loads it from the
                                               cleared pipeline, four edges before any point is
                                               live.
31   ``track_valid1`` stuck at 0               Every point reads, as in partition mutant 13.
32   constant bit of ``STEP_IDLE`` inverted in An idle lane keeps reading channel 0 and keeps
     ``step_read``                             its clock running. Those products enter the sum
                                               as a first channel after the sample's last, and
                                               the sum is taken with ``sum_valid`` at the last
                                               channel, so the stage-one sum never sees them.
==== ========================================= ==================================================

Top, control: 92 (the second write into FIFO entry 9 lost) needs a stage-one
sample and a stage-two point in one cycle with the write pointer at 8. That
happens only when ``S2_EN`` is cleared during a schedule and a stage-one
line starts within 64 core cycles, where the interface leaves the order of
those beats open. 95 (``part_running`` stuck at 1 in ``emission_take``)
returns the sequencer from its pending state in the next cycle, and
differs only when the partitions start running in that very cycle, at the
edge of the rule for emissions during a reset. 100 and 109
(``start_window`` and ``start_step`` never reset) behave as partition
mutants 14 and 28.

Not checked
-----------

A bench of the partition alone could drive a setup for a slot that has no
line since its reset, which would show mutant 12, and hold the partition's
outputs to their reset values, which would show 105. The interface does
not state either outcome for the partition, so that would still leave the
partition under 85 %. The aborts case cuts schedules only with TREADY
high, so the FIFO holds few beats at each cut.

Later runs
----------

Mutant 10 proved reachable at the partition's ports after all: with
``F = 3 mod 4``, a squared lateral offset of 6 and a band of 3 the window
advances at two points in a row just before the focus, and the mutant
leaves a stale lower word that the first contributing points below the
focus read. The partition's own bench catches it (``runs/partition_bench.rst``).
Mutants 13 and 19 of the partition and 12, 31 and 32 of the top are caught
by the memory activity checks (``runs/activity_mutants.rst``).
