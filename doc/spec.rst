Brachiumo-BF design specification
=================================

Brachiumo-BF is the receive beamformer macro of a wireless handheld
ultrasound probe, built in IHP SG13G2 for a 170 MHz core clock (5.88 ns),
the speed grade of release 1.4. Stage one,
in the top level ``bf_top``, delays, weights and sums 32 ADC channels into
one fixed-focus line per emission. Stage two runs in four identical
hardened partitions ``bf_part`` (instances ``u_part0`` to ``u_part3``, west
to east) on the switched supply VDD_SA. It treats the focus of each stored
line as a virtual source and forms image points from the latest 15
emissions, one point per core cycle. With stage two off, or with VDD_SA
removed in wireless mode, the stage-one lines go straight to the output and
the host finishes the image.

The ports, registers and arithmetic, which you need to build a bit-exact
model, are specified in the Brachiumo-BF interface and are not repeated
here.

Units and data flow
-------------------

============================ ========= ===================================================
Unit                         Level     Function
============================ ========= ===================================================
``bf_adc_capture``           top       captures the 384-bit word on ``adc_clk`` and hands
                                       it to the core domain as a held word
``bf_s1_ctrl``               top       finds emission starts and ends, counts the line,
                                       tags each sample with its slot and last flag
``bf_s1_lane`` (8)           top       four channels each, one ``bf_sram_256x48`` as a
                                       256-sample delay ring, one 12x8 multiplier
``bf_s1_sum``                top       adds the eight lane sums, shifts, rounds and
                                       saturates to a 16-bit line sample
``bf_s1_pack``               top       packs four line samples into a 64-bit slot word
``bf_s2_seq``                top       starts schedules, reads the per-offset table,
                                       sends line setups and issues points
``bf_s2_sum``                top       adds the four clamped partial sums, shifts,
                                       rounds and saturates
``bf_out``                   top       32-beat output FIFO and AXI4-Stream master
``bf_ring``                  top       register ring on ``ring_clk``
``bf_regs``                  top       register file and per-offset table in the core
                                       domain
``bf_bist``                  top       March C- on the eight top macros
``bf_power_ctl``             top       synchronizes ``sa_pgood``, drives the partition
                                       reset and the clamp enable
``bf_part``                  partition ``SLOTS_PER_PART`` slots, the slot sum, the partition
                                       BIST engine
``bf_delay_gen``             partition one per slot, tracks the path length one depth step
                                       per cycle
============================ ========= ===================================================

Stage one
~~~~~~~~~

A valid sample word is captured in the ``adc_clk`` domain and crosses into
the core domain as a held word with a synchronized toggle. Each lane writes
its 48 bits into its SRAM at the write pointer and then reads one word per
channel at the write pointer minus that channel's offset. Each read gives
one 12-bit sample, which is multiplied by the channel's apodization weight
and accumulated. While the line's sample count is below a channel's offset,
that product is forced to zero, because the word belongs to the previous
emission or was never written.

A sample reads its four offsets over four cycles and its four weights
three cycles later, and the lane sum forms its rounding term and its shift
in two cycles. A ring write of ``OFFSET`` or ``APOD`` is therefore held in
the register file while a sample reads that register, for at most 4
cycles, and ``S1_SHIFT`` travels with each sample's tag from its issue. A
sample is formed entirely with the old settings or entirely with the new.

Every line sample carries the slot number of its emission and a last-sample
flag through the pipeline. A sample that is still in flight when the next
emission starts therefore goes to its own slot, and an early end (see Line
samples in the Brachiumo-BF interface) appends its zero last sample in the
same way.

In stage-one mode each line sample is written into the output FIFO. In
stage-two mode ``bf_s1_pack`` collects four samples into a word and writes
it into the sample's slot over the slot write bus (``wr_*``). The pack
register is cleared at each line start. The last word is written even when
it is partial, and ``wr_mask`` keeps the unused samples out of the macro
through its bit mask.

Stage two
~~~~~~~~~

The 16 slots are spread over the partitions so that consecutive emissions
fall in different partitions (slot ``g`` is local slot ``g div 4`` of
partition ``g mod 4``). One slot is written while the others are read.
Each slot has a written flag, and the active set of a schedule is taken at
its start, as stated under Schedules in the Brachiumo-BF interface.

Before each image line the sequencer looks up, for every slot, the
per-offset table entry of its absolute offset in quarter pitches, and sends
the entry with the focus and the active flag over ``setup_*``. The slot
keeps it in a shadow register, and at ``pt_line_start`` the shadow state
replaces the running one, so lines follow each other without a gap.

The sample window needs no refill ahead of a line. A line starts at depth
0. With ``F`` above 0 that depth lies above the focus, where
``x16 = 16 F - dq``, and the start path length
``n0 = floor(sqrt(q2 + F^2))`` is at least ``F``. So ``dq >= 16 F``, the
first point has ``m <= 0``, and only ``m = 0`` can contribute. That point needs word 0
alone (samples 0 and 1), which its own read fetches in its own address
stage. From there the index rises by at most two samples a point, and the
window follows it as it does inside a line. With ``F = 0`` the line starts
at the focus, inside the band, and the window refills there as at the
focus of any line.

The sequencer issues a point with ``pt_valid`` only while the output FIFO
has an entry for that point and for every point in flight. No stall ever
reaches the partitions, and the partition pipeline has no stall logic.

The delay generator advances one depth step per cycle. It keeps the integer
path length ``n`` and the remainder ``r`` exactly, with one add, one compare
and one subtract per step in either direction, as given under Delay
generator in the Brachiumo-BF interface. This loop cannot be pipelined and
must close in one core cycle. The fraction ``q`` (0 to 16 sixteenths, so
5 bits, because rounding can reach a whole sample) is formed outside the
loop by a pipelined divide beside the SRAM read, with a small table for
``n`` under 4. A read is issued only when the window must
advance, about one point in four.

A slot's product is forced to zero when the slot is not active, when the
point lies in the depth band, or when the index lies outside 0 to
``len - 2``. An inactive slot issues no read. An active slot keeps its
window following the index inside the band and outside the line, because
the window refills inside the band after the jump at the focus. A zero weight would not be enough, because an
unwritten word is unknown in simulation and X times 0 is X.

Per-slot pipeline
~~~~~~~~~~~~~~~~~

The edges are counted from the one on which the SRAM samples its address.
Edge 8 is the architectural limit of 8 cycles from the slot read to the
partial-sum port.

==== ================================================================
Edge Step
==== ================================================================
0    the SRAM samples the word address from the delay generator
1    ``A_DOUT`` is captured in registers beside the macro pins, with no
     logic between
2    the window of the current and next word is formed, and samples
     ``m`` and ``m + 1`` are selected
3, 4 linear interpolation with the fraction ``p``
5, 6 multiplication by the 8-bit weight
7    sum of the partition's slots
8    ``psum_data`` output register
==== ================================================================

``PSUM_LATENCY`` (14 cycles from ``pt_valid`` to ``psum_valid`` at the
partition pins) includes these 8 cycles. The other 6 lie ahead of edge 0,
between the point-issue pin registers and the SRAM address.

The macro's ``A_DOUT`` pins are spread along its whole long edge
(``A_DOUT[0]`` at 10.6 um and ``A_DOUT[63]`` at 773.6 um from its end), so
the capture registers stand in a column of the same length. The path from
edge 1 to edge 2 must collect the word from that column, which is why edge
2 does nothing but the word select.

Partial sums and output
~~~~~~~~~~~~~~~~~~~~~~~

Every partition output passes a ``bf_clamp`` AND gate at that partition's
north edge. The first adds of the tree sit between partitions 0 and 1 and
between partitions 2 and 3, and the final add, shift, rounding and
saturation sit near the centre. TLAST is set on each image line's last
point. The output FIFO holds 32 beats. Its behaviour when full, in both
modes, is given under Stage-one output and Overrun and aborts in the
Brachiumo-BF interface.

With the partitions at x = 25, 805, 1,585 and 2,365 um, the first adds
stand in the channels at about x = 785 and 2,345 um. No partial sum then
runs more than about 760 um to its first adder, and each first sum runs
about 780 um to the final add at the die's centre (x = 1,565 um).

Ring, BIST and power control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bf_ring`` is entirely in the top on VDD, so the registers keep their
values while VDD_SA is off. A request crosses into the core domain as a
held word with a synchronized toggle, and the response comes back the same
way. BIST uses each macro's own BIST port at the core clock. ``A_BIST_CLK``
and ``A_CLK`` share the clock net, and ``A_DLY`` is tied high.

The SRAM takes no access on the clock edges next to a change of
``A_BIST_EN``. Each ``bf_bist`` engine therefore drives ``A_BIST_EN`` from
a register of its own and keeps a ``busy`` register, which is set one cycle
before ``A_BIST_EN`` rises and cleared one cycle after it falls. The
wrappers ``bf_sram_256x48`` and ``bf_sram_256x64`` gate the functional
``A_MEN`` with ``busy``. That adds one gate, driven from a register, to
the pin path and keeps the functional port idle around both changes,
whatever the lanes, the slots and the partition pins do. The first test access
waits one cycle after ``A_BIST_EN`` rises, and ``A_BIST_EN`` falls only
after the last read has been compared, so the test port is idle around
both changes too. The edges, and the one break that a reset stopping a
test can cause, are listed under Memory test and idle time in the
Brachiumo-BF interface.

``bf_power_ctl`` synchronizes ``sa_pgood`` and holds the partition reset as
listed under Power control and clamps in the Brachiumo-BF interface. It
closes the clamps when ``CTRL.CLAMP`` is 1 or the synchronized power good
is low, except in ``test_mode``.

Clocking
--------

The three clocks are asynchronous to each other. Every crossing is between
the core clock and one of the two slow clocks, and none passes through a
partition.

============ ======== ========== ===================================================
Clock        Period   Shift      Domain
============ ======== ========== ===================================================
``clk``      5.88 ns  40 ns      stage one after capture, stage two, FIFO, BIST,
                                 power control, register file, partitions
``adc_clk``  50 ns    40 ns      sample capture and the held sample word
``ring_clk`` 100 ns   40 ns      ring shift register and frame decoding
============ ======== ========== ===================================================

============================ ============= ==============================================
Crossing                     Direction     Scheme
============================ ============= ==============================================
sample word                  adc to core   held word, toggle through a four-flop
                                           ``bf_sync``
ring request                 ring to core  held word, toggle through a four-flop
                                           ``bf_sync``
ring response                core to ring  held word, toggle through a two-flop ``bf_sync``
``sa_pgood``                 pin to core   two-flop ``bf_sync``, level
each domain's reset          to the others ``bf_reset_sync``, asserted asynchronously, then
                                           a two-flop ``bf_sync`` where it is used as data
============================ ============= ==============================================

The held-word crossings are qualified crossings. The data bits are not
synchronized, and their timing is bounded as derived under Sizes and
margins. Constrain them with a maximum delay instead of a false path.

In the ``shift`` mode the tester drives all three clock ports at 25 MHz
(40 ns). The shift constraints set their own port delays, because the
ring's 50 ns budget does not fit a 40 ns period.

The core period is given once, as the first clock of ``design.json``. The
constraints of both levels, every testbench run and every project script
read it from there, and ``make period-check`` fails when the partition's
design file gives another. The specification's limit of 6.45 ns (155 MHz)
is the longest period allowed, so a block signed off at 5.88 ns also meets
it: every setup check keeps 0.57 ns more slack at 6.45 ns, and no hold
check depends on the period. The cycle behaviour at every port is the same
at both periods.

Clock gating
------------

Every unit with an idle state is clock-gated through ``bf_clock_gate``
(``sg13g2_slgcp_1``). A unit that works in bursts has one gate that is
open while anything is in flight. Inside it, a register bank that loads
only once a write, a line, a schedule, a setup or a read has a gate of its
own, whose enable is the bank's load condition. The gate is the bank's
enable, so the bank has no hold multiplexer.

Every gate passes the clock while ``scan_en`` is high, so that scan shift
reaches every flop, and while the reset of its registers is asserted. A
simulation that starts with the reset already low clears a register only
on a clock edge, and the register file's reset values depend on it. The
gates in front of the three words without a reset (the ring answer, the
ADC word and the output FIFO entries) stay shut in reset, because those
words must keep their value through a core reset.

The tables give each unit's gates and the share of its flops behind a
gate, as the routed layout of the release-1.3 run has them (``make
power-breakdown``). A flop counts as gated when its clock pin reaches a
gate's output through buffers only.

=================== ===== ====== ======= ==================================================
Top unit            Gates Flops  Gated   Gates and their enables
=================== ===== ====== ======= ==================================================
``bf_regs``         89    1,945  99.9 %  one for each ring address and table half-entry,
                                         enabled by its write, and the table read and
                                         read-back address
``bf_s1_lane`` (8)  8     1,240  100 %   one for each lane, open while a sample is in
                                         flight or the memory test runs
``bf_adc_capture``  1     780    49.2 %  the core's sample word. The held word on
                                         ``adc_clk`` loads every edge and is not gated.
``bf_out``          32    586    92.8 %  one for each FIFO entry, enabled by its write
top level           8     570    94.7 %  the registered write and setup buses of each
                                         partition
``bf_s1_sum``       1     308    100 %   open while a sample is in flight
``bf_s2_seq``       5     237    84.8 %  setup logic, setup word, emission count, written
                                         flags and schedule settings
``bf_ring``         2     206    35.4 %  the request and answer words in the core domain.
                                         The shift register on ``ring_clk`` is not gated.
``bf_s2_sum``       1     180    94.4 %  open while a point is in flight
``bf_s1_pack``      1     134    100 %   open while a line sample or its write is pending
``bf_s1_ctrl``      2     53     66.0 %  line settings at a line start, the issued sample
``bf_bist``         1     29     100 %   open while the test runs
``bf_power_ctl``    0     9      0 %     runs in every cycle
total               151   6,277  89.2 %
=================== ===== ====== ======= ==================================================

=================== ===== ====== ======= ==================================================
Partition unit      Gates Flops  Gated   Gates and their enables
=================== ===== ====== ======= ==================================================
``bf_slot`` (4)     28    2,936  100 %   one for each slot, open while a point, setup,
                                         write or test is in flight, and six more each for
                                         the shadow state, line weight, product weight,
                                         last index, DOUT capture and window words
``bf_part``         3     231    86.1 %  the pin registers of the write and setup words,
                                         and the slot sum
``bf_bist``         1     25     100 %   open while the test runs
total               32    3,192  99.0 %
=================== ===== ====== ======= ==================================================

In the workload the slot gates are open in about 30 % of the cycles, the
capture and window gates in 6 %, and the partition's pin registers of the
write and setup words in under 0.5 %. The register file's gates open only
for ring requests, and the gate of its table read register during line
setups.

Clock trunk
-----------

At each level the core clock runs from its port to fixed regional taps on
a trunk that the clock tree stage builds from the floorplan
(``flow/trunk.tcl``, with each level's plan in ``flow/LEVEL/trunk.tcl``).
The plan finds the port, the SRAMs and the partitions by query and places
every trunk cell from their outlines alone, locked on the nearest free
site. No place of the trunk depends on where the placer put a register, so
a new placement, or an ECO below the taps, leaves the trunk as it is.
Every register, clock gate and SRAM clock pin that the port's net reached
is then hung on the tap whose region holds it. The tree builder makes the
trees below the taps and behind every clock gate, and nothing above: the
trunk's cells and nets are kept (``set_dont_touch``), so no repair step
sizes, moves or buffers them, and the builder gives its own nets no
routing rule. Every clock gate thus stands below a tap, never on the
trunk, and the SRAM taps (SRAM read path) hang from a tap's net or below
it, never from the trunk.

The builder balances each tap's tree, but not one tap against another.
The tree stage therefore evens out the regions below the taps: a tap whose
registers are clocked earlier on average than those of the latest tap
gets delay cells (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``,
``sg13g2_buf_2``) between it and its tree, ended by a buffer of the taps'
drive, 4 in the partition and 8 at the top. A
region less than 0.06 ns early, and a region with only SRAM clock pins,
stays as it is. These cells stand below the trunk and follow the
placement.

The trunk's nets carry the rule ``bf_trunk``: twice the width (0.4 um)
and twice the spacing (0.42 um) of Metal3 to Metal5, the layers that they
may use (``set_net_routing -layers``). Metal3 to Metal5 are the signal
layers above the cells' pins that cross both levels' floorplans: the
partition's Metal5 over the SRAM strips carries only landing pads, and
TopMetal1 and TopMetal2 carry the supply straps at both levels. The double
width halves the wire's resistance over the long runs, and the double
spacing keeps the coupling of the neighbours off the clock. ``make
trunk-check`` reads each level's final DEF, after the ECO stage, finds the
trunk by structure from the clock port to the taps, and fails on a trunk
net without the rule, on a rule narrower than the above, and on wire off
the three layers other than the router's ways into pins: stubs below
Metal3 and tapers to default width, each 5 um long at most, about one cell
row.

Partition
~~~~~~~~~

The clk pin stands in the middle of the north edge. A spine runs straight
down from it:

============== ============== ============================================
Cell           Drive          Place
============== ============== ============================================
root           8              at the pin
north node     8              in the pin's line, at the middle of the
                              north logic region
south node     8              in the pin's line, just above the SRAM
                              strips
tap NW, NE     4              centres of the north region's two halves,
                              fed by the north node
tap SW, SE     4              centres of the two logic columns between the
                              facing SRAM pairs, fed by the south node
============== ============== ============================================

The regions are the north region (the slots' logic, the slot sum and the
pin registers) and the south region (the columns with the capture
registers and the SRAMs' clock pins), each cut at the pin's line. Every
register sees three trunk buffers, and the spine's two branches differ
only by the spine's length. A spine, rather than an H-tree, follows the
1:2 outline and its single pin, and keeps the trunk off the SRAM strips'
Metal4. The spine's buffers drive wires of 330 to 670 um and keep drive 8;
drive-4 taps saved 0.15 mW of the partition's tree against drive 8 and
kept its latency, while drive 4 on the spine too made the partition's
clock 0.18 ns later (``runs/release_1.6.rst``).

Top
~~~

The clk port is on the east edge. A drive-16 root beside it drives two
branches:

- Partitions: the adjustment cell and a drive-16 driver at the middle of
  the four partition clk pins, 20 um above the partitions' north edges,
  and a drive-8 buffer midway between each pair of pins, which drives the
  pair. The four pins hang on the same three buffers and equal lengths of
  wire, and get no tree.
- Top logic: a delay cell and a buffer (``sg13g2_dlygate4sd2_1``,
  ``sg13g2_buf_2``) that put the top's registers about where the
  partitions' registers are, a drive-16 centre buffer in the strip at the
  middle gap of the lower SRAM row, and a drive-8 buffer at each of the
  two other gaps. Each of these drives four regional taps (drive 8): two
  in the strip (sequencer, register file, ring, output FIFO, and the
  partial sums and bus copies over the partitions) and two in the central
  channel of the SRAM band (ADC capture, lanes and stage-one sum), which
  its wire reaches through the gap between the lower SRAMs.

The regions are the strip and the band, each cut into four columns at the
gaps of the SRAM rows. This is a fishbone with matched drops: the spine
along the strip, and drops of equal stage count and nearly equal length to
the eight taps.

The partition branch's adjustment cell is the one point of the trunk that
follows the partition. The plan reads the partition's insertion delay from
its slow timing view (the rising ``max_clock_tree_path`` of ``clk`` at the
smallest input slew) and takes the cell whose delay at the slow corner
comes nearest to 1.817 ns less that insertion delay:

======================== =============== ================================
Adjustment cell          Delay, slow     Insertion delays that pick it
======================== =============== ================================
``sg13g2_buf_8``         0.11 ns         1.627 ns and more
``sg13g2_dlygate4sd1_1`` 0.27 ns         1.502 to 1.627 ns
``sg13g2_dlygate4sd2_1`` 0.36 ns         1.312 to 1.502 ns
``sg13g2_dlygate4sd3_1`` 0.65 ns         under 1.312 ns
======================== =============== ================================

The trunk accepts, with its adjustment cell as built, a partition whose
insertion delay lies from 0.15 ns under to 0.30 ns over that of the
partition it was built with, with no other change. Release 1.6's
partition has 1.696 ns and takes ``sg13g2_buf_8``, so the window is 1.546
to 1.996 ns, and it holds release 1.4's partition (1.969 ns). ``make trunk-window``
times the block flat at both edges of that window, at both corners: it
moves the adjustment cell's delay by the same amount, scaled at the fast
corner by the ratio of the partition's insertion delays in its two views.
Outside that window the plan picks another adjustment cell, and the rest
of the trunk stays as it is.

Resets
------

Each domain has its own reset (``rst_n``, ``adc_rst_n``, ``ring_rst_n``),
asserted asynchronously and released through ``bf_reset_sync`` in its own
domain. The minimum length and the effect of each reset alone are given
under Resets in the Brachiumo-BF interface.

A receiver never sees a transfer created by a reset. A reset of another
domain reaches the receiving domain through ``bf_reset_sync``, whose
output falls at once, and that copy only resets flops. Where the receiver
uses the reset as data, it takes it through a second, two-flop ``bf_sync``,
so that every flop sees it on the same edge, the second or third edge after
the pin falls. The toggle of a held word, which the sender's reset clears,
takes four stages, two more than that copy. The copy therefore arrives no
later than the cleared toggle even where its own path is up to one cycle
slower and its first stage resolves late. While the copy is asserted the
receiver ignores the toggle and keeps reloading its reference from it.

The core's side of the ring request holds its synchronizer and reference
at 0 while the core reset lasts, and ignores the toggle for the 5 cycles
that the synchronizer takes to refill after that. The ring sends no
request while its synchronized copy of the core reset is asserted, but it
can send one after ``rst_n`` falls and before that copy is asserted, on
the first two or three ring edges. Such a request has no effect if it
reaches the core during its reset or refill. After a short core reset it
can arrive later and take effect, as the Brachiumo-BF interface states
under Frames.

The other two crossings do not reset with the core. The sample toggle's
synchronizer, its reference and the synchronized sender reset have no
reset, so they follow the ADC domain through a core reset and the core
takes every word captured after ``rst_n`` rises. The answer toggle back to
the ring is reset only by the ring reset as synchronized into the core
domain, so a core reset cannot move it and an answer formed before the
reset still reaches the ring. The toggle flips one cycle after the answer
word is loaded, so a core reset that lands on the load drops the answer
whole.

The partition reset is driven by ``bf_power_ctl`` from the core reset, the
synchronized power good, a 32-cycle count after power good rises, and
``CTRL.PART_RST``. A partition reset, a closing clamp, or clearing
``CTRL.S2_EN`` aborts a running schedule.

In ``test_mode`` every reset comes straight from its pin and bypasses the
reset synchronizers, the pin registers and the partition reset logic. Every
IHP scan flop has an asynchronous reset, so a reset taken from a flop on a
chain would fire in the middle of a shift. For the same reason the
partition does not register ``rst_n``, ``test_mode``, ``scan_en`` or
``scan_in``.

Power domains
-------------

======== ========================= =========================================
Supply   Feeds                     State
======== ========================= =========================================
VDD      ``bf_top``, clamps, ring  always on
VDD_SA   the four partitions       removed by the power IC in wireless mode
VSS      both                      shared ground
======== ========================= =========================================

The UPF has one switched domain on VDD_SA holding the four partition
instances. Its outputs are isolated at the parent with clamp value 0, and
the isolation is the RTL's ``bf_clamp`` gates, so no isolation cell is
inserted. Both supplies have the same voltage and no level shifter is
needed. The modes are ``func`` (both rails on), ``sa_off`` (VDD_SA off,
partitions clamped) and ``shift``. The partition has ``func`` and
``shift``.

Scan chains
-----------

Scan chains stay within one clock domain and one power domain, about 500
flops each, and no chain ends on the first stage of a synchronizer. The
partitions' chains reach ``scan_out`` through the clamps, which
``test_mode`` opens. The layout flow swaps every flop for its scan twin,
gives each clock domain one chain and every further chain to the domain
whose chains are then longest, and cuts each domain into strips from west
to east, one chain a strip. A chain whose last flop would be a
synchronizer's first stage ends on another flop of its strip.

============ ============ ====== ====== ===============
Level        Clock        Flops  Chains Longest chain
============ ============ ====== ====== ===============
top          ``adc_clk``  390    1      390
top          ``clk``      5,794  12     483
top          ``ring_clk`` 126    1      126
partition    ``clk``      3,192  8      399
============ ============ ====== ====== ===============

The top has ``TOP_CHAINS`` = 14 chains and each partition
``PART_CHAINS`` = 8, so ``scan_in`` and ``scan_out`` are
``SCAN_W`` = 14 + 4 x 8 = 46 bits wide. The ``clk`` domain's 5,794 flops
over 12 chains give 483 flops at most, within the figure of 500, where 10
chains would give 580. The tester shifts all three clocks at 25 MHz, so
one pattern takes 483 x 40 ns = 19.3 us to load, against 23.2 us with 580
flops. The two chains added in release 1.3 use new scan bits, because
the chip's earlier connections to bits 0 to 43 must stay valid. The
Brachiumo-BF interface gives the scan bits of each chain (Top-level
ports).

Floorplan
---------

The top outline is 3,130 x 2,236 um. The four partitions, each 740 x
1,480 um, stand in a row along the south edge with 40 um channels between
them. Every partition pin is on the partition's north edge.

Each partition holds its ``SLOTS_PER_PART`` 256x64 macros rotated into
vertical strips 118.78 um wide and 784.48 um tall in its south part. They
form two facing pairs, and each pair's pins face a shared logic column of
about 110 um, where the ``A_DOUT`` capture registers and the ``A_DIN``
drivers sit. The rest of each slot, the slot sum and the pin registers fill
the north 650 um, towards the pins. East-west wiring runs in that north
region, because Metal5 over the strips carries the landing pads of the
macro supply vias. The partition routes on Metal1 to TopMetal1.

The top's north band holds the eight 256x48 macros unrotated in two rows of
four. The upper row has its pins down, the lower row its pins up, and both
face a central channel of about 180 um with the ADC capture, the lanes and
``bf_s1_sum``. The sample bus pins are grouped on the north edge over the
gaps between the upper macros, and the bus runs down through those gaps.
Below the band, a strip above the partitions holds the sequencer, the
per-offset table, the ring and register file, and the output FIFO near the
east edge. Along the partitions' north edges the strip holds the clamps,
the partial-sum adders and the registered copies of the write and setup
buses, one copy per partition. The AXI4-Stream, ring, clock, reset, power
good and test pins are on the east edge. The top routes through TopMetal2.

Power grid
----------

Each partition has its own grid of Metal1 rails, Metal5 straps and
TopMetal1 straps. Its VDD_SA and VSS pins are the TopMetal1 strap ends along
its south edge. Every rail reaches each TopMetal1 strap that it crosses by a
via stack of its own. The Metal5 straps therefore lie between rails, because
a strap over a rail of its own net would replace those stacks with a single
narrow via. The rotated macros have their Metal4 supply stripes running
east-west, parallel to Metal5, so a few TopMetal1 straps over each macro
reach them by stacked vias, with Metal5 landing pads only at those
crossings.

The top has a TopMetal2 bus along its south edge, over the partitions'
south ends, fed by the five VDD_SA taps and three VSS taps of the south
edge. A TopMetal2 and TopMetal1 mesh over the north band and the strip is
fed by the five VDD taps and three VSS taps of the north edge. Metal5
straps cross the Metal4 supply stripes of the unrotated top macros.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a small logic
fix after the base masks are made needs new metal and via masks only. The
spares stand in groups, and every group holds the same cells:

================================ ===== ==============================================
Cell                             Count Used for
================================ ===== ==============================================
``sg13g2_nand2_1``               4     two-input NAND, and AND or OR with an inverter
``sg13g2_nor2_1``                4     two-input NOR
``sg13g2_inv_1``                 4     inverters
``sg13g2_a21oi_1``               1     AND-OR
``sg13g2_o21ai_1``               1     OR-AND
``sg13g2_mux2_1``                1     2:1 mux, or a register's enable
``sg13g2_xor2_1``                1     XOR, comparators and counters
``sg13g2_buf_2``                 1     a delay for hold, a buffer
``sg13g2_buf_8``                 1     a driver for a long wire
``sg13g2_sdfrbpq_1``             1     a scan flop with reset
``sg13g2_tiehi``                 1     a constant 1
``sg13g2_tielo``                 5     ties every spare input low
================================ ===== ==============================================

A group takes 270 um2 in 25 cells. The five tie-low cells each drive at most
eight spare inputs, the Liberty fanout limit, and are themselves usable for
a constant 0. Spare outputs are left open. The spare flop's clock, reset,
data and scan inputs are tied low too, so it sits in reset, off every clock
tree and off every scan chain.

The groups take 1.5 % of each level's placed logic area. A fix that is
worth a metal-only ECO is a few gates to a few tens of gates, and it needs
each kind within a short wire of the logic it changes. 1 to 2 % is the
usual allowance for that. Less leaves far gaps between groups, and more
costs area and utilization for cells that may never be used. At 1.5 % the
partition gets 19 groups and the top 34 (placed logic 343,000 and 603,000
um2 at the placement stage).

The placement stage puts the groups in after timing repair, in proportion to
the placed logic: it cuts the core into 40 um tiles, orders the tiles along
a Hilbert curve, and takes a tile at each equal step of the accumulated
standard-cell area, so that groups stand about 160 um apart in both
directions wherever logic is. No group stands on a macro or its halo, or in
a channel, which is any space where two macros or partitions face each other
across less than 250 um. So the band channel and the gaps of the top's
macro rows, the partition's logic columns between its facing macros and the
channels between partitions hold no spares, and a fix there takes spares
from the nearest group outside. The spares are then fixed where the
legalizer put them and set dont_touch with their tie nets, which keeps them
out of timing repair, the clock trees and the scan chains.

Every spare is named ``spare_gNN_KIND_I`` (group NN, kind, index), and its
tie nets ``spare_gNN_tie_I``. ``make spares-bf_part`` and ``make
spares-bf_top`` list the spares of the routed level by group, with each
group's centre and its free cells of each kind, and fail on any spare that
has an open input, an input tied to logic while its output is unused, a
placement that is not fixed, no dont_touch, or a place in a channel. The
ECO stage takes its spares through the same procedures.

The spares raise the partition's utilization from 66.76 % to 67.23 % of its
core, within the unchanged 739.2 x 1,477.98 um outline, and the top's from
79.83 % to 79.96 %, macros and partitions included (floorplan check of
release 1.2).

Sizes and margins
-----------------

Outline
~~~~~~~

The outline may take 7 mm2 at about 1.4:1. Its height is therefore at most
sqrt(7,000,000 / 1.4) = 2,236 um and its width 1.4 x 2,236 = 3,130 um.
Four partitions and three 40 um channels leave (3,130 - 3 x 40) / 4 = 752
um per partition. The partitions are made 740 um wide, which keeps 25 um
between the outer partitions and the die's west and east edges, and 1,480
um tall for 1:2.

Partition area
~~~~~~~~~~~~~~

A 256x64 macro covers 784.48 x 118.78 = 93,180 um2. At 66 % utilization a
740 x 1,480 um partition (1,095,200 um2) has

.. code-block:: text

   0.66 x 1,095,200 - 4 x 93,180 = 722,832 - 372,720 = 350,112 um2

for standard cells, which is 350,112 / 22,000 = 16 um2 a cell at the
planned 22,000 cells. Across the width, the two facing pairs take 2 x
(2 x 118.78 + 110) = 695 um of the 740 um width, and the strips take 784
of the 1,480 um height.

With ``SLOTS_PER_PART`` = 5 the fifth macro alone brings the cell area
down to 722,832 - 5 x 93,180 = 256,932 um2, 11.7 um2 a cell before the
fifth slot's own logic is counted. Five strips and two logic columns also
need 5 x 118.78 + 2 x 110 = 814 um, wider than 740 um. A fifth slot
therefore needs a larger partition, which the outline does not leave room
for. The build uses 4.

Each partition has 200 pins on its 740 um north edge, 3.7 um of edge a pin.

Cell count
~~~~~~~~~~

The first estimate of the block was 116,000 cells, 22,000 in each
partition and 28,000 of the top's own. The partition figure was not a
count of its logic. It was the cell budget of the outline, the 350,112 um2
that 66 % utilization leaves beside the macros, at about 16 um2 a cell.
With four slots a partition, which the 24 macros fix, the RTL
synthesizes to 16,223 cells in each partition and 23,272 in the top in
the release run of release 1.7 (sign-off's size figures,
``runs/signoff.csv``), so the block has 4 x 16,223 + 23,272 = 88,164
synthesized cells. The design is not padded towards the estimate. The
cells are larger than it assumed, because scan flops, the clock tree and
repair buffers come after synthesis: in the same run the routed
partition's standard cells, spares included, take 372,299 um2, about
22.9 um2 for each synthesized cell, so the area budget is used even
though the count is lower.

Partition outline goal
~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the routed partition holds 366,785 um2 of standard cells,
repair and clock tree included, and 372,720 um2 of macros, 739,505 um2 in
all. At 66 % utilization that needs an outline of

.. code-block:: text

   739,505 / 0.66 = 1,120,462 um2

which the sign-off limits round to a goal of at most 1,120,000 um2. The
partition outline is 739.2 x 1,477.98 um, 1,092,523 um2, on the cell grid
nearest below 740 x 1,480 um, so its utilization is 739,505 / 1,092,523 =
67.7 %.

Top vertical budget
~~~~~~~~~~~~~~~~~~~

Above the partitions the top has 2,236 - 1,480 = 756 um. The north band
needs two macro rows and the channel, 2 x 118.78 + 180 = 418 um, and with
the halos and the north edge's pin and tap space it takes about 480 um.
That leaves about 270 um for the strip. The strip covers 3,130 x 270 =
845,100 um2, and even all 28,000 top cells at 16 um2 (448,000 um2) would
fill only 53 % of it, so the strip is sized by its wiring to the
partition pins and not by cell area.

Each row of four 256x48 macros (596.48 um each) is 2,386 um long, which
leaves 744 um of the 3,130 um width for gaps. Spread over five gaps of
about 149 um, the 387 sample-bus pins come to about 78 pins a gap.

SRAM read path
~~~~~~~~~~~~~~

The slow-corner Liberty gives 5.15 to 5.57 ns from ``A_CLK`` to
``A_DOUT`` over the loads that the two macros see. With 5 % OCV that is
up to 5.57 x 1.05 = 5.85 ns, against 5.88 - 0.2 = 5.68 ns of period less
setup uncertainty, before the wire and the 0.32 ns setup time of the scan
flop that captures it. ``A_DOUT`` is therefore captured beside the pins
with no logic between (edge 1), and the clock tree skews each macro
against its capture registers. Each macro's clock pins (``A_CLK`` and
``A_BIST_CLK`` share the net) hang on a drive-4 buffer of their own, which
the clock tree stage feeds from the latest net of the macro's branch that
clocks the macro at least 0.7 ns ahead of the mean arrival at its capture
registers. The capture registers, and every other register, stay where
the tree builder put them:

================ ================= =================== ======================
Macro            Clock pins        Capture registers   Capture loads
================ ================= =================== ======================
256x64 (slots)   0.7 ns or more    64 a macro,         window registers and
                 ahead             on the tree         the BIST compare
256x48 (lanes)   0.7 ns or more    48 a macro,         lane operands and the
                 ahead             on the tree         BIST compare
================ ================= =================== ======================

The taps come one to five levels above the macro's old leaf, so the lead
moves in steps of one tree buffer, 0.15 to 0.25 ns, and each macro ends
between 0.7 and about 0.9 ns ahead. The skew comes out of the macro's own
input paths. The address comes from a register of the delay generator or
of the lane beside the macro, the write data from the pin or bus
registers and the enables from registers, so every input path keeps over
0.6 ns at the slow corner. The early macro clock also widens the hold
margin of the macro's inputs. The tree buffers that only balanced the
macros against the registers are removed, so the skew costs the tree no
latency and no power.

IR drop
~~~~~~~

The limit is 2 % static drop at 1.25 times full-imaging power. Static drop
scales with current, so at full-imaging power the limit is 2 / 1.25 = 1.6
%. Because the drops of the two levels add, it is split into 0.8 % for the
top (taps to partition pins) and 0.8 % inside each partition (pins to
cells). Both levels are checked at full-imaging power, with the activity of
the sustained workload run in the power window below.

Power window
~~~~~~~~~~~~

Sign-off's power check, and the IR drop that takes its power, read the
activity of one full-imaging interval of the workload run, not of the whole
run, whose first 363 us only load the ring. Both levels play the same run:
the top-level testbench with ``+test=workload
+cases=tests/cases/grade/`` at the period ``T`` of the first clock, 5.88
ns. The partition is tested where it stands, and its figure is that of
``u_part0``. You give each window as ``from_ns`` and ``to_ns`` in the
level's ``[power]`` table, and ``make power-window-check`` derives both
again from the case and the period and fails on any difference.

The testbench gets no ``+seed``, so its clocks keep the phases of seed 1.
``clk`` rises first at ``1.37 + T/2`` ns and then every ``T``, and
``adc_clk`` falls at ``5.9 + 50 m`` ns. A play drives one word at each
falling edge of ``adc_clk`` and one idle word after its last, so each
emission of the case (200 samples and 16 idle words) lasts 217 x 50 =
10,850 ns. The wait for the previous schedule's beats costs nothing while
the Timing rule for L x N in the Brachiumo-BF interface leaves the last
beat before the play ends:

.. code-block:: text

   (L N + 140) T + 25 = 1,796 x 5.88 + 25 = 10,585.48 ns <= 216 x 50 = 10,800 ns

Emission ``e``, counted from 0 in the order ``adc_valid`` rises, therefore
starts at ``r(e)``, and the first rising edge of ``clk`` after a time ``t``
is ``c(t)``:

.. code-block:: text

   r(e) = 363,205.9 + 10,850 e                                ns
   c(t) = 1.37 + T/2 + T (floor((t - 1.37 - T/2) / T) + 1)    ns

   top        from c(r(16))  to c(r(17))
   partition  from c(r(17))  for ceil(10,850 / T) cycles

========= ========== ============================ ===========
Level     Emission   Window at 5.88 ns            Core cycles
========= ========== ============================ ===========
top       16         536,807.15 to 547,661.63 ns  1,846
partition 17         547,661.63 to 558,516.11 ns  1,846
========= ========== ============================ ===========

Emission 16 starts at 536,805.9 ns and emission 17 at 547,655.9 ns. An
emission interval is 10,850 / 5.88 = 1,845.2 cycles, so windows that start
and end on edges cover 1,845 or 1,846 cycles by phase. The glitch power
run starts its window one edge later, at 536,813.03 ns, and covers 1,845.

Emission ``e`` writes slot ``e mod 16``, which lies in ``u_part(e mod
4)``. In the top's window emission 16 writes slot 0, so ``u_part0`` sums
three slots and takes the line's 50 writes, while ``u_part1`` to
``u_part3`` sum all four. In the next interval emission 17 writes slot 1 in
``u_part1``, and ``u_part0`` sums all four of its slots, slot 0 now holding
emission 16, and takes no write. The partition's window is therefore the
top's window moved by one emission, on the same phase of stage one, the
schedule and the idle end of the interval, with the copy that was written
now summing.

The block's power is the top's own plus four times the partition's figure.
That bounds the four copies in the top's window because a copy's slot reads
depend only on its summing slots and their table offsets, and the fully
summing copies differ by at most 5 reads in 1,496, while the written copy
makes 22 % fewer. On the RTL run, four times ``u_part0`` in its window
gives 5,976 slot reads against 1,162 + 1,491 + 1,496 + 1,494 = 5,643 in the
top's window (+5.9 %), and the changes of the slots' read data and
contributions come out 5.2 % above the sum. The partial-sum output register,
which follows the data alone, comes out 1.7 % below it, so the bound holds
for the memories and the slot datapath and is not exact for every register.
``make power-window-validate`` plays both power runs, requires every
emission time and edge to equal the derivation, and fails if four times the
partition's slot macro accesses fall below the top's.

Power goals
~~~~~~~~~~~

Sign-off's power goals are judged on the power window above. The goals
of release 1.1 (59.0 mW for the block and 9.6 mW for the partition) were
set on the whole run's average, most of which loads the ring, and are
retired with that basis. Each goal is now the power of the base, release
1.5's layouts signed off with the windows, plus a margin of 2 %. The
margin holds a rebuild of the same RTL: the block power of release 1.5's
candidates B to G, all of the same RTL and floorplan, spread over 0.27 mW
of 41.97 mW (0.64 %), and three times that spread is 1.9 %, rounded up to
2 %. It bounds the supply budget that the chip takes from the block. That
the block draws no more than the base is a target of the release, not a
goal.


Stage-one access budget
~~~~~~~~~~~~~~~~~~~~~~~

One ADC sample lasts 50 / 5.88 = 8.5 core cycles, so a sample gets 8 or 9
cycles. A lane needs five SRAM accesses a sample, one write and four
channel reads, which leaves at least 2 spare cycles.

ADC held word
~~~~~~~~~~~~~

The captured word stays unchanged for one ``adc_clk`` period, 50 ns. The
toggle reaches the core through the four-flop synchronizer, and the core
loads the word within 6 core cycles, 6 x 5.88 = 35.3 ns. The data bits
are read with a margin of 50 - 35.3 = 14.7 ns before they change. The core
can load the word as early as four core cycles (23.5 ns) after the toggle
changes, so the data bits must settle at the core register within 23.5 ns,
and a maximum delay of one core period on them keeps a wide margin.

Throughput
~~~~~~~~~~

A schedule delivers one point per core cycle with ``m_axis_tready`` high,
and its lines follow each other without a gap. The workload run measures it
as ``FIGURE points_per_kcycle``, from the first to the last point of a
schedule, and the goal is at least 999.

Only the setups of the next line must be hidden inside a line of ``N``
points for that. They must arrive after the current line's
``pt_line_start`` and at least 40 cycles before the next one, a window of
``N - 40`` cycles. At ``N`` = 64 that is 24 cycles, more than the 16 setups
of all slots sent one after another, so they are hidden for every ``N`` of
at least 64, the smallest that ``S2_CFG`` allows. A line start needs no
read ahead of its first point (see Stage two), so the slots add no gap
between lines.

The credit rule keeps the issue rate at one a cycle only if the loop from
point issue to the FIFO write, plus the cycle that each point spends in its
entry, stays within the 31 entries that the sequencer may use (one of the
32 is kept for a closing beat). Of those cycles, ``PSUM_LATENCY`` takes 14,
so the bus copy, the clamps, the adder tree and the output stage must fit
in 16. They take 4 (one bus copy and three sum stages), which leaves 12
cycles of margin.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone against budgets at its pins, derived from the
top's side at 5.88 ns:

============== ======= ====================================================
Ports          Budget  Derivation
============== ======= ====================================================
slot write,    2.0 ns  the top's registered bus copy beside the north edge:
line setup,            clock to output 0.55 ns, up to 400 um along the edge
point issue,           with one buffer 0.45 ns, and 0.5 ns of skew between
BIST start,            the two trees, about 1.5 ns. The partition keeps
scan input             5.88 - 0.2 - 2.0 = 3.68 ns for its pin registers.
``rst_n``      2.5 ns  a top register through the test bypass and a reset
                       tree across all four partitions
partial sums,  4.2 ns  the top's clamp, ``psum_valid`` gate and first add
BIST results,          (2.5 ns at the slow corner with setup), up to 1.5 mm
scan output            of wire (0.75 ns) and 0.5 ns of skew, about 3.75 ns.
                       The partition keeps 5.88 - 0.2 - 4.2 = 1.48 ns from
                       its output register to the pin, which needs about
                       0.9 ns.
============== ======= ====================================================

The budgets are absolute, so they are those of the 6.45 ns clock. Flat
timing of both routed levels together (``make flat-timing``) confirms them
at the slow and fast corners. In shift every partition port gets 15 ns
(the tester's 10 ns and up to 5 ns across the top).

Scan port budgets
~~~~~~~~~~~~~~~~~

The tester drives ``scan_in`` and strobes ``scan_out`` only while it
shifts, with 10 ns of the 40 ns shift period each way, and it holds
``scan_in`` through every capture at the core clock. In the functional
modes the scan ports of the top therefore carry no data, and their budget
covers only the chip between the top's east edge and its scan pads or
test logic: up to 1.5 mm of buffered wire (0.6 ns) and 0.5 ns of skew
between the chip's clock and the block's, about 1.1 ns. 2.0 ns is given,
as for the partitions' inputs. Until release 1.3 the functional budget
was half a core period (3.2 ns), which has no source at the tester.

Schedule length
~~~~~~~~~~~~~~~

A schedule must end before the next emission starts. The rule for ``L x N``
against the emission interval, and its value at 1,024-sample intervals, is
given under Timing rule for L x N in the Brachiumo-BF interface.

RTL freeze
----------

The RTL is frozen at commit ``485b497``. At that commit every bench run
passes on the RTL of both levels, coverage is 99.5 % of lines and 98.1 % of
branches at the top and above 90 % of both in the partition, and the
review tables have no open RTL fix. From here on an RTL change needs a
reason from a report, a review or a failing test, and coverage runs in CI.
