Brachiumo-BF design review
==========================

The plan was reviewed before any design work in independent passes that
were given only the requirements and the plan. Each pass looked for one
kind of failure (area and pins against the floorplan, timing budgets,
clocks and power, or the design's own hazards), worked concrete cases
through the plan step by step, and reported only faults that it could show
with a failing case. Findings R1 to R11 come from those passes, and a
second set of passes over the specification found cases C1 to C6.
Release 1.1 adds clock gates under the plan's own rule that every unit
with an idle state is gated, and changes no unit, port, clock, budget or
floorplan, so it was not given another pass. Each row gives the failing case, its severity, the fix as it now stands
in the Brachiumo-BF interface or the Brachiumo-BF design specification, and
the test or run that covers it. In the table, "interface" stands for the
Brachiumo-BF interface and "specification" for the Brachiumo-BF design
specification, each cited by section. A bench run is one of the twelve
runs of the testbench, which sign-off's bench and gatesim checks run on
the RTL and on both netlists of each level. Every covering run passes in
the release runs recorded in ``runs/release_1.0.rst`` and
``runs/release_1.1.rst``. The first also names the record of each layout
run below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Focus at 256 samples, slot 20 samples to the side. The index is
       235.98 at depth 255 and 276.02 at depth 257, a jump of 40 samples
       (10 words) in one step, which a two-word window cannot follow.
     - high
     - The index is the focal depth minus the path length above the focus
       and plus it below. Each per-offset entry has a depth band of at
       least 3 in which the slot contributes nothing and its window
       refills (interface, Contribution).
     - bench run s2_l4 (focus crossing with a small and a large offset,
       and images in which every slot's window advances at two points in a
       row at the focus)
   * - R2
     - A line starting at index 203 needs words 50 and 51 in its first
       cycle. With 15 slots, 1 - 0.75^15 = 98.7 % of line starts need a
       bubble, which gives 985 points per kcycle at 64-point lines.
     - medium
     - A line always starts at depth 0, where ``m <= 0``. Only ``m = 0``
       can contribute there, and it needs word 0 alone, which the point's
       own read fetches, so no line start needs two words. Each slot keeps
       the next line's start state in a shadow register and takes it at
       ``pt_line_start``, so lines follow without a gap (specification,
       Stage two and Throughput).
     - bench run workload (points_per_kcycle), runs s2_l1, s2_l2 and s2_l4
   * - R3
     - With L image lines per emission the signed offsets take 15 L
       values, 60 at L = 4, against 32 table entries.
     - high
     - The table is indexed by the absolute offset in quarter pitches, and
       its 32 entries serve L = 1, 2 and 4, the only values of
       ``S2_CFG.LINES`` (interface, Geometry).
     - bench runs s2_l1, s2_l2 and s2_l4
   * - R4
     - A 1,023-sample line leaves samples 1,020 to 1,022 in the pack
       register, and its last sample leaves stage one about 12 cycles after
       the next emission has started. The tail is lost or written into the
       next slot.
     - medium
     - Every sample carries its slot number and a last flag. The pack
       register is cleared at each line start, and the partial last word
       is written with ``wr_mask`` (interface, Partition ports).
     - bench run r4_lengths
   * - R5
     - After reset a channel with offset 255 reads 255 unwritten words,
       and the first schedule reads 15 unwritten slots. A zero weight still
       gives X x 0 = X at the output.
     - high
     - Products are forced to zero below each channel's offset, for slots
       that are not written, in the band and outside the line. The first
       images after a clear are specified (interface, First images after a
       clear).
     - bench run s2_l1, and the four-state simulation ``make xcheck`` on
       the RTL and the final top netlist (no unknown at a top output after
       reset)
   * - R6
     - After an odd number of samples the ADC toggle is 1. ``adc_rst_n``
       alone clears it while the core's reference is 1, and the core loads
       a phantom sample that shifts every later line by one.
       ``ring_rst_n`` does the same to a register write.
     - high
     - The receiver reloads its reference while either side's reset is
       seen and while its synchronizer refills, as amended by C4
       (specification, Resets).
     - bench runs resets and reset_all
   * - R7
     - Every IHP scan flop has an asynchronous reset. Registered partition
       controls, the reset synchronizers and the power-good counter sit on
       chains, so a shifted 0 resets a domain in the middle of a shift. The
       ring's 50 ns port delays do not fit a 40 ns shift period.
     - high
     - In ``test_mode`` every reset comes straight from its pin, the
       partition does not register ``rst_n``, ``test_mode``, ``scan_en`` or
       ``scan_in``, and the shift constraints have their own port delays
       (specification, Resets).
     - ``make scan-shift`` on the final netlists of both levels (every
       chain shifts clean with resets held by their pins), and sign-off
       timing in the ``shift`` mode
   * - R8
     - At L = 4, N = 1,024 and 1,024-sample emissions a schedule takes
       4,176 of 7,936 cycles. A TREADY stall of over 3,760 cycles lets the
       next emission overwrite a slot in use, and two schedules could share
       the issue port. In stage-one mode a full FIFO could drop a TLAST.
     - medium
     - A schedule starts only when the sequencer is idle, and skips,
       overruns and FIFO drops have defined outcomes (interface, Overrun
       and aborts, and Stage-one output).
     - bench run backpressure
   * - R9
     - Above the partitions the top has 2,236 - 1,480 = 756 um. A 730 um
       macro band left 26 um for the clamps, the adders, the bus copies and
       about 800 partition pins.
     - medium
     - The band is about 480 um and the strip about 270 um
       (specification, Top vertical budget).
     - the top's placement and routing (``runs/placement_trial.rst``,
       ``runs/top_routed.rst``), and sign-off's placement and routing
       checks of the top
   * - R10
     - After rotation, the roughly 200 Metal4 supply stripes of a 256x64
       macro run east-west like Metal5, so Metal5 over the strips is not
       free for wiring.
     - medium
     - TopMetal1 straps reach the stripes by stacked vias, and east-west
       signals run in the partition's north region (specification, Power
       grid).
     - the partition's global route and routing
       (``runs/part_global_route.rst``, ``runs/part_routed.rst``), and
       sign-off's grid and routing checks of the partition
   * - R11
     - Taking the fraction as the remainder over (2n + 1) misses 1/16
       sample near the virtual source. At n = 1, r = 1 it gives 5/16
       against 0.414 sample, 0.10 sample off, and at n = 2 it is 0.074
       off.
     - medium
     - The fraction for n under 4 comes from a table (interface, Delay
       generator).
     - the model's delay-error sweep (``make delay-error``), and bench
       run s2_l4
   * - C1
     - A partition reset or a closing clamp in the middle of a schedule
       swallows the points in flight. Their credits never return, and
       stage two hangs until a core reset.
     - high
     - A partition reset, a closing clamp or clearing ``S2_EN`` aborts the
       schedule. Points in flight are delivered, an open image line is
       closed with a zero TLAST beat, and ``STATUS.ABORT`` is set
       (interface, Overrun and aborts).
     - bench run resets, case aborts (a schedule cut by each of the
       partition reset, the clamps, power good and ``S2_EN``, then exact
       images and a throughput window)
   * - C2
     - ``adc_valid`` falls after 600 of 1,024 words. No TLAST is sent in
       stage-one mode, and in stage-two mode the slot keeps its written
       flag with 150 new words and the rest from the older emission.
     - high
     - The written flag falls at the first write. An early end appends a
       zero last sample, sets ``SHORT_LINE`` and leaves the slot unwritten
       (interface, Line samples).
     - bench run s1_lines (stage-one early ends), and the stage-two
       short line of bench run s2_l2
   * - C3
     - Schedule e runs while emission e is written. With L N near its
       limit, the line of emission e is complete before the schedule ends,
       and with live flags its slot joins the last image lines with k = 0,
       an offset of 32 quarter pitches that has no table entry.
     - medium
     - The active set is taken at schedule start and can only shrink
       (interface, Schedules).
     - bench run backpressure
   * - C4
     - With the R6 rule, the receiver stops ignoring the toggle when the
       sender's synchronized reset falls, while its own synchronizer still
       holds the level from before the reset. The difference is taken as a
       transfer.
     - high
     - The core reloads its ring request reference while its own reset,
       its synchronizer refill (3 cycles) and the synchronized ring reset
       last. The sample synchronizer and the answer toggle reset only with
       their sender, so a core reset leaves both sides in step
       (specification, Resets).
     - bench runs resets and reset_all
   * - C5
     - VDD_SA is off with the clamps closed, and a core reset clears
       ``CLAMP``. The clamps open and unknowns from the unpowered
       partitions reach the adder tree.
     - high
     - ``CLAMP`` resets to 1, and the clamps close whenever the
       synchronized power good is low, except in ``test_mode``
       (interface, Power control and clamps).
     - bench run power
   * - C6
     - Interpolation at ``m = len - 1`` reads ``s[len]``, beyond the line,
       from a masked sample or an unwritten word.
     - medium
     - A slot contributes only for ``0 <= m <= len - 2`` (interface,
       Contribution).
     - bench run s2_l4

Review of the window change
---------------------------

Dropping the slot's shadow word pair changed the architecture, so the
change and the interface specification were reviewed again in the same
way by a reviewer who had no part in them. The change holds for every
focus. The cases W1 to W11 below are the faults that review showed, and
the fixes as they now stand.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Ring edges at 0, 100, 200 and 300 ns, answer toggle 1, a request
       taken at 0, ``rst_n`` low from 5 to 30.8 ns. Both synchronizers
       release on the edge at 200, the reference reloads the stale toggle,
       and at 300 a phantom answer with ``VALID = 1`` is taken.
     - medium
     - The receiver keeps reloading its reference for the synchronizer's
       refill time after the sender's synchronized reset ends, as after
       its own (interface, Resets).
     - bench runs resets and reset_all
   * - W2
     - The host stalls TREADY for 200 points of a 1,024-point line. The
       credits stop the issue, so ``pt_valid`` falls inside the line, which
       the partition contract did not allow.
     - medium
     - ``pt_valid`` may be low inside a line, and the delay generator steps
       only on points (interface, Partition ports).
     - bench run backpressure
   * - W3
     - ``S2_EN`` is cleared during a schedule and a stage-one line starts
       at once. Its first sample reaches the FIFO between the aborted
       points and the closing beat and can take the reserved entry.
     - medium
     - Up to release 1.2 the outcome was stated as a host rule: such beats
       may interleave, so the host clears ``S2_EN`` only while ``S2_BUSY``
       is 0. Release 1.2.1 holds the FIFO for stage two until the aborted
       line's last beat is written and drops stage-one samples meanwhile,
       and the rule is gone (interface, Overrun and aborts).
     - bench run resets, case abort_window (release 1.2.1)
   * - W4
     - The design specification forbade reads inside the depth band,
       where the window must refill after the jump at the focus (entry
       with ``F = 100``, ``b = 3``: the point at depth 103 needs words 30
       and 31).
     - medium
     - An active slot keeps its window following the index inside the band
       and outside the line (specification, Stage two).
     - bench run s2_l4
   * - W5
     - The credit loop was budgeted at 32 cycles, which ignores the entry
       kept for a closing beat and the cycle a point spends in its entry,
       so the budget allowed only 939 points per 1,000 cycles.
     - low
     - The top's share of the loop is at most 16 cycles and is 4
       (specification, Throughput).
     - bench run workload (1,000 points per 1,000 cycles)
   * - W6
     - BIST after a reset with the clamps closed (their reset value): the
       partitions' results reach the top as 0 and ``PART_DONE`` never sets.
     - medium
     - Open the clamps before BIST; with the clamps closed a partition's
       result bits read 0 (interface, Memory BIST).
     - bench run bist
   * - W7
     - An overrun write into a slot and that slot's next-line setup reach
       the partition in the same cycle.
     - low
     - The write wins, and the slot returns only with a setup after the
       write (interface, Partition ports).
     - bench run backpressure
   * - W8
     - A ring update 1 ns after the core leaves reset is taken by the
       core's synchronizer refill and dropped, though it was neither sent
       during the reset nor cut off.
     - low
     - The ring side counts the core in reset until its own synchronizer
       has released, and a request in that time is not sent and answers
       ``VALID = 0`` (interface, Register ring and Resets).
     - bench run resets
   * - W9
     - The ring text shifted on every edge and also loaded the response on
       the update edge, which leaves the frame length at 41 or 42 edges.
     - low
     - Nothing shifts on the update edge, so a frame takes 42 edges
       (interface, Frames).
     - bench run ring
   * - W10
     - The design specification still described the shadow word pair, and
       its reason for the change did not hold at ``F = 0``.
     - low
     - Rewritten: with ``F = 0`` the line starts at the focus, inside the
       band (specification, Stage two).
     - none, text
   * - W11
     - The fraction ``q`` reaches 16 from ``n = 16``; a 4-bit field would
       wrap and be 0.97 sample off.
     - low
     - ``q`` has 5 bits (0 to 16) and carries into the index (interface,
       Delay generator; specification, Stage two).
     - the model's delay-error sweep (``make delay-error``), and bench
       run s2_l4

Release 1.3 changes two parts of the plan: the memory test keeps the
SRAMs' rule on changing ``A_BIST_EN``, and the top gets two more scan
chains on new scan ports. Both changes, as the interface, the
specification and the integration notes state them, were reviewed in the
same way by a reviewer who had no part in them. The reviewer worked the
test's start and end at lane and slot macros edge by edge, writes and
starts next to a test, a ring write of ``BIST_CTRL`` while a test runs, a
reset during a test, a partition in reset or off at a start, stage-one
samples in the held-off cycles, and the chain counts, shift time, scan
bits and pin places against the floorplan. Those cases held, except the
two below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The scan record of release 1.3 gives a ``clk`` chain of 470 flops
       and partition chains of 397 (5,761 and 3,190 flops), while the
       specification and the integration notes give 5,763 and 3,192, so
       a chain-integrity test taken from one of them is off by 2 flops on
       five chains.
     - low
     - The record was made before the memory test change added two flops
       to each level's ``clk`` domain, and now says so. The documents give
       the counts of the release run, 472 and 399 (specification, Scan
       chains).
     - scan shift of the release run, which traces every chain of both
       routed netlists (``runs/release_1.3.rst``)
   * - S2
     - Back-to-back tests: a new test starts in cycle ``s``, and
       ``PART_DONE`` still reads 1 in cycles ``s + 1`` and ``s + 2``,
       while ``TOP_DONE`` already reads 0. The interface stated the clear
       only for the top's bits.
     - low
     - The interface states that each ``PART_DONE`` and the partition's
       bits of ``BIST_FAIL`` read 0 from cycle ``s + 3`` (interface, Memory
       BIST).
     - none, text; bench run bist polls ``BIST_CTRL`` only after a test

Review of the 170 MHz speed grade (release 1.4)
-----------------------------------------------

Release 1.4 moves the core clock of both levels from 6.45 to 5.88 ns with
the testbench and its cases unchanged. The plan for it was reviewed the
same way, for what breaks at limits, mode changes and budgets when only the
period moves. Release 1.4's record (``runs/release_1.4.rst``) holds the
runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ``workload`` case was sized at 50 / 6.45 = 7.75 core cycles a
       sample: N = 373 points at L = 4 fill 1,572 of the 1,674 cycles of a
       216-sample emission interval. At 5.88 ns the interval has 1,837
       cycles, the case fills 86 % of it and delivers the point rate of
       155 MHz, so power, IR drop and energy per point at 170 MHz come out
       low.
     - high
     - The same case sized at the design's period by the same rule (N =
       414, ``tests/cases/grade/workload``) is sign-off's power workload
       at both levels and plays in ``make test``. The 6.45 ns case is
       played for comparison, and energy per image point is given for
       both.
     - sign-off power and ``make ir-drop`` of the release run, and the
       power runs of the 6.45 ns case on the same build
   * - G2
     - Release 1.3's mutant and coverage scores (90 / 90 %, 90 / 85 %,
       85 % by the top's bench) read like bars, but the bars are
       sign-off's own. With the testbench and cases fixed, an RTL change
       that adds a survivor could not be answered by editing the bench.
     - medium
     - The bars stay sign-off's, and the scores are given beside release
       1.3's. A new survivor gets a new case beside the fixed ones, which
       the bench reads by name, or an argument in a run record. Release
       1.4 changes no RTL.
     - mutant and coverage checks of the release run and the release
       bars
   * - G3
     - The period stood in more places than the plan named: the bench
       make file appended ``+period_ns=6.45`` to every run, the memory
       test run gave it again, the power-cycle run gave none and so ran at
       the testbench's default of 6.45 ns, and the reset check had its own
       constant.
     - medium
     - The period is the first clock of ``design.json`` (specification,
       Clocking). The constraints read it there, make passes it to every
       run as ``+period_ns``, the reset check has no default, and
       ``make period-check`` fails when the partition's design file
       differs. Every run prints its clock.
     - ``make period-check`` in ``make test`` and ``make signoff``, and
       the ``clk 5.880 ns`` lines of the release run
   * - G4
     - "Drop-in, nothing but the timing views" cannot hold. The scan
       stitch orders every chain by placement, so the chains change with
       any new layout, the netlist-level UPF names a synthesized
       isolation net, and the GDS, netlists and SPEF are all new.
     - high
     - Outline, pins, supplies, power sequence and the RTL-level UPF
       stay. The chip team takes the whole new hand-off set and
       regenerates its scan patterns (integration notes, Changes in
       release 1.4).
     - ``make abstract-check`` against release 1.3 and ``make
       handoff-check`` in the release run

Review of the clock tree and power recovery plan (release 1.5)
--------------------------------------------------------------

Release 1.5 rebuilds the SRAM read skew of release 1.4 so that the SRAMs
are early because their own branch is short, and measures glitch power,
with the function, testbench, outline, pins and supplies unchanged. The
plan was reviewed the same way. Release 1.5's record
(``runs/release_1.5.rst``) holds the runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A delay-annotated run against a zero-delay run counts functional
       differences as glitches. With real clock delays each SRAM clock
       arrives 0.7 ns before its capture registers, and a memory model
       that gives its data at the edge lets every capture register take
       the word of the same edge, so the images shift. The cells' timing
       checks also set unknowns at the synchronizers' first stages.
     - high
     - In the annotated run each SRAM gives its data after the slow
       Liberty's clock-to-``A_DOUT`` delay, timing checks are off only
       on the synchronizers' first stages, and toggles are counted only
       once the register and port outputs of both runs are equal cycle
       by cycle over the window.
     - the glitch power runs of the release record
   * - H2
     - The clock power target scaled release 1.3's trees (11.18 mW) by
       6.45 / 5.88, but 99.0 % of the partition's flops and 89.2 % of
       the top's sit behind clock gates, which do not follow the clock.
       The base was overstated by up to 0.7 mW.
     - high
     - The base is measured: release 1.4's flow with the skew taken out
       (``CLOCK_SKEW=none``), laid out at 5.88 ns under the full-imaging
       case and run through sign-off's power check. The target is that
       base plus 0.5 mW, and the power outside the trees must not rise.
     - the base layout and its power checks
   * - H3
     - The top's latency includes the partition's insertion delay, so
       release 1.3's 2.58 ns is about 0.92 ns of top tree and 1.66 ns of
       partition tree. With the partition allowed 1.72 ns the two
       latency targets could not both be met.
     - medium
     - Both latency targets are the base's latency plus 0.1 ns, and the
       top is judged with the partition views of the same candidate.
     - latencies of the base and of each candidate
   * - H4
     - The ECO stage repairs hold to +0.05 ns, so a single hold floor of
       +0.063 ns could be missed with no path repaired, yet would let
       the top fall from +0.098 ns.
     - medium
     - Every level and flat timing keep the repair target, +0.05 ns, as
       the floor. Hold into the slot SRAMs' inputs keeps release 1.4's
       +0.066 ns at sign-off as its floor.
     - sign-off hold and ``make sram-paths`` at the fast corner
   * - H5
     - ``flow/sram_paths.tcl`` reads the stage's SPEF, which only the
       finishing and ECO stages write, so it cannot judge candidates at
       the clock tree stage, and placement estimates do not compare with
       release 1.4's routed figures.
     - medium
     - Candidates are judged on their routed ECO databases. At the clock
       tree stage they are compared only with the base and with release
       1.4's build through the same estimate (``make clock-power-LEVEL``).
     - the candidate table of the release record

Review of the clock trunk and full-imaging power plan (release 1.6)
-------------------------------------------------------------------

Release 1.6 designs the core clock's trunk at both levels from the
floorplan, with a routing rule of its own, and moves sign-off's power
check to one full-imaging interval of the workload run, with the
function, testbench, outline, pins and supplies unchanged. The plan was
reviewed the same way. Release 1.6's record (``runs/release_1.6.rst``)
holds the runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The top's power check counts a partition only from a report of a
       whole partition run of the same layout. An ``--only power`` run
       has none, so it counts the partitions by their Liberty views
       alone: its block figure is the top's own cells, and its VDD_SA
       drop carries no partition current.
     - high
     - Every block figure is the top's own plus four times the
       partition's, from whole runs of both levels or summed from both
       reports, and each table says which. Release 1.1's whole-run goals
       are retired with their basis.
     - the base's whole runs of both levels with the windows, and the
       release run
   * - I2
     - A sign-off goal set at exactly the base fails on a miss of a few
       microwatts, as release 1.5 missed a zero-margin target by
       0.018 mW, and the release bars allow nothing open.
     - high
     - The goal is the base plus a margin that the specification derives
       (Power goals: 2 %). That the block draws no more than the base
       stays a target of the release.
     - the goals of the release run
   * - I3
     - Partitions 4 ps apart in insertion delay are less than one tree
       buffer step apart, so a stability run on them cannot fail; and a
       trunk that ends at the leaf clusters' drivers follows the placed
       sinks, so its places cannot stay the same.
     - high
     - The trunk ends at fixed regional taps placed from the floorplan,
       the partition pins hang on one adjustment cell, the specification
       states the window of insertion delay that the trunk accepts, with
       flat timing at both edges (``make trunk-window``), and the
       stability runs use release 1.4's partition (1.969 ns) and a
       partition of 1.551 ns, which takes another adjustment cell,
       against this release's (1.696 ns).
     - the stability run of the release record
   * - I4
     - ``make clock-power-LEVEL`` took the activity of the last sign-off
       run, so tree-stage estimates would mix whole-run and windowed
       activity with the order of the runs.
     - medium
     - The activity file is an input (``CLOCK_POWER_ACTIVITY_LEVEL``),
       and every tree-stage comparison, release 1.5's layouts included,
       uses the activity of the base's windowed sign-off runs.
     - the tree-stage candidate table of the release record
   * - I5
     - The tree stage repairs setup and hold after the tree and the ECO
       stage repairs the routed database, while the tool's notes record
       repair stopping after a tree with a routing rule and a router
       fault on a ruled clock net.
     - medium
     - The trunk's cells and nets are kept (``set_dont_touch``), so no
       repair changes them, and only the trunk carries the rule; the
       builder gives its own nets none. ``make trunk-check`` reads the
       final DEF after the ECO stage and fails on a trunk net without
       the rule or off its layers; it was seen to fail on a copy with
       the rule taken off one net and on a narrower layer range. No tool
       fault was met, so no rule was dropped.
     - the trunk check of the release run

Review of the stage-one and reset-crossing repair (release 1.7)
---------------------------------------------------------------

Release 1.7 mends three faults of the top's RTL: ring writes of the
stage-one settings that split a sample, an early end counted after a
line's last take, and other domains' resets used as data straight from
their asynchronous copies. The repair changes the crossings, so it was
reviewed the same way, by working pin changes edge by edge against the
RTL, with a synchronizer's first stage resolving one edge late where
that is worse. Release 1.7's record (``runs/release_1.7.rst``) holds the
runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - ``rst_n`` held for 4 core cycles, less than one ring cycle: the
       ring's synchronized copy falls only after the second ring edge,
       so a request on the first edge after ``rst_n`` rises is sent,
       taken and answered, where the interface said that every request
       up to the fourth edge has no effect.
     - medium
     - The interface states when the ring stops sending, from the third
       or fourth ring edge after ``rst_n`` falls to the fourth after it
       rises, and that after a core reset shorter than four ring cycles
       a request between the rise and that stop may take effect.
     - the interface (Frames); the testbench's resets run on the edges
       after a long core reset
   * - J2
     - A ring reset 0.9 core cycles after a write's update edge, with
       the reset copy's first stage resolving late: the write is taken,
       though the figures said it has no effect; one at 2.5 cycles, with
       the toggle's first stage late, is dropped.
     - medium
     - The ``ring_rst_n`` row gives the bounds that the RTL shows and
       says that a late synchronizer moves either by up to one core
       cycle.
     - the testbench's resets run, and its measurement over 11 seeds in
       the release record
   * - J3
     - After a ring reset, the ring's copy of the core reset, reset with
       the ring, held off requests on the third and fourth ring edges.
     - low
     - The copy has no reset and follows the core reset alone.
     - no test: a whole frame after a ring reset updates on its 42nd
       edge at the earliest, so no frame of the testbench reaches the
       third or fourth
   * - J4
     - The reset copy's path slower than the cleared toggle's by part of
       a cycle, with the copy's first stage late: with three toggle
       stages the cleared toggle arrives first and the last request
       runs again, or a sample is invented.
     - low
     - The sample and request toggles take four stages, two more than
       the reset copies, and the ring's refill guard is 5 cycles.
     - ``make reset-skew``, the testbench's resets run, and sign-off's
       crossings check
   * - J5
     - The scan stitch and the floorplan check did not see the first
       stages of the new reset-copy synchronizers, whose D comes through
       ``bf_reset_sync``'s test mux, so a chain could end on one.
     - low
     - ``first_stage`` follows a mux's data inputs to an asynchronous
       port, and the resets count as asynchronous ports.
     - the floorplan check, seen to fail on a top whose chain was made
       to end there
   * - J6
     - Figures of the Frames section, the integration notes' write delay
       and the specification's Resets wording did not follow the RTL.
     - low
     - Each figure is restated from the RTL.
     - the testbench's resets and reset_all runs
   * - J7
     - Resets applied one after another at power-up, ``rst_n`` first:
       before ``ring_rst_n`` is asserted the ring sends unknown requests,
       which write unknowns into ``CTRL`` once the core is out of reset.
       Release 1.6 behaves the same.
     - medium
     - The interface and the integration notes say to assert all three
       resets before ``rst_n`` is released at power-up, and the
       four-state check asserts them together.
     - ``make xcheck`` on the RTL and on the routed netlists
