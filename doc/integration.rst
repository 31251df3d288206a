Brachiumo-BF integration notes
==============================

``bf_top`` is delivered as a hard macro of 3,130 x 2,236 um that routes up
to TopMetal2. It contains the four partitions ``u_part0`` to ``u_part3`` on
the switched supply VDD_SA, and the rest of the block on VDD. The sample
bus and the VDD taps are on the north edge, the VDD_SA taps on the south
edge, and every other port on the east edge. The ports and registers are
specified in the Brachiumo-BF interface, and the floorplan in the
Brachiumo-BF design specification.

Changes in release 1.7
----------------------

Release 1.7 is release 1.6 with three faults of the top's RTL mended, and
the one to integrate. The core clock may run at up to 170 MHz (5.88 ns)
as before. The outline, every pin with its shape and layer, the supplies
and their taps, the RTL-level UPF, the scan ports and the partition are
those of release 1.6. What changes at the ports (Brachiumo-BF interface):

- A ring write of ``OFFSET``, ``APOD`` or ``S1_SHIFT`` during a line no
  longer gives one sample two settings. A write of ``OFFSET`` or ``APOD``
  can wait up to 4 core cycles while a sample reads the register.
- An ADC reset just after a line's last word no longer appends a one-beat
  line of 0 or sets ``STATUS.SHORT_LINE``.
- The sample toggle and the ring request toggle cross in four stages, and
  each reset of another domain reaches the logic through a synchronizer,
  so the port timing moved. A word reaches the core two core cycles later.
  A ring request takes effect about 7 core cycles after its update edge.
  It is dropped if ``rst_n`` comes less than 5 core cycles after that edge
  and answered if it comes more than 9 (release 1.6: 3 and 7). The first
  request that takes effect after a core reset updates on the fifth
  ``ring_clk`` edge after ``rst_n`` rises (release 1.6: the third).

The figures of the new layout:

- Power in the full-imaging window: the block draws 120.4 mW (release
  1.6: 119.8 mW), each partition 21.3 mW on VDD_SA as before and the top's
  own cells 35.3 mW on VDD (34.7 mW). With glitches the block draws
  132.4 mW in that interval (131.9 mW).
- The insertion delay of ``clk`` in the top's slow timing model is
  2.56 ns (release 1.6: 2.55 ns), and the partition's 1.70 ns as before.
  The top's port arcs moved with its new placement. In the slow model the
  stream outputs reach 3.67 ns after ``clk``, the hold time of
  ``m_axis_tready`` is 1.98 ns, the sample bus needs 0.77 ns of setup and
  0.45 ns of hold at ``adc_clk``, and the ring inputs need 3.31 ns of setup
  within their 50 ns budget.

The top was placed and routed again, so every view of the top that comes
from the layout is new: its timing models, SDC, netlist, SPEF, GDS and
netlist-level UPF. The partition's layout is release 1.6's, with the same
DEF digest, so its views are unchanged. Every scan chain keeps its scan
pins and clock; the top's ``clk`` chains take the new flops (longest 483
flops). What you must redo:

- Take the whole hand-off set of release 1.7 (Hand-off set) and time the
  top's port arcs again at your clock.
- Generate the top's scan patterns again from its new netlist. The
  partition's chains are those of release 1.6.
- At power-up, assert all three resets before you release ``rst_n``
  (Resets below).
- Budget the block's supply for full imaging with glitches, 132.4 mW at
  the slow corner.

Changes in release 1.6
----------------------

Release 1.6 is release 1.5 with a designed clock trunk. The core clock
may run at up to 170 MHz (5.88 ns) as before. The outline, every pin with its shape and layer, the supplies and their
taps, the power sequence, the RTL-level UPF, the scan chains' ports and
clocks and the function at every port are those of release 1.5. ``make
abstract-check`` compares both abstracts with release 1.3's and finds them
equal, with no pin added.

At both levels the core clock now runs from ``clk`` to fixed regional taps
on a trunk that the floorplan places, with the tree below the taps
(Brachiumo-BF design specification, Clock trunk). Inside the top, the four
partitions hang on one adjustment cell, chosen from the partition's
insertion delay in its slow timing view; the top accepts a partition
whose insertion delay lies from 1.546 to 1.996 ns with the cell as built.

- The insertion delay of ``clk`` in the top's slow timing model is
  2.55 ns (release 1.5: 2.65 ns), and the partition's 1.70 ns (1.61 ns).
  The mean clock latency of the top's registers at the slow corner is
  2.54 ns (2.76 ns).
- The port arcs moved, by up to 1.34 ns (Port timing from the views).
  On ``clk`` they moved with the earlier clock: the stream outputs now
  reach 3.67 ns after ``clk`` (3.91 ns) and the scan outputs 5.10 ns
  (5.44 ns), and the hold time of ``m_axis_tready`` is 1.84 ns (1.79 ns).
  The sample bus needs 0.80 ns of setup (0.92 ns) and 0.33 ns of hold
  (0.28 ns) at ``adc_clk``. With the new placement, the ring inputs need
  4.72 ns of setup (3.84 ns) within their 50 ns budget, and the scan input
  of the ``adc_clk`` chain 1.04 ns of setup (2.38 ns) and -0.62 ns of hold
  (-1.95 ns) in the shift mode.
- Power is now given while the block images, in one emission interval of
  the full-imaging workload at 170 MHz: the block draws 119.8 mW, each
  partition 21.3 mW on VDD_SA and the top's own cells 34.7 mW on VDD
  (``runs/release_1.6.rst``). Release 1.5 drew 120.7 mW on the same basis.
  With glitches the block draws 131.9 mW in that interval (release 1.5:
  133.3 mW). The earlier figure of about 42 mW averaged the whole workload
  run, most of which loads the register ring.

Both levels were placed and routed again, so every view that comes from
the layout is new: the timing models, SDC, netlists, SPEF and GDS of both
levels, and the netlist-level UPF. Every scan chain keeps its scan pins,
clock and length (longest 481 flops at the top, 399 in each partition).
The partition's spare cells stand where they stood; the top's 34 spare
groups moved by up to 43 um with the placement around them
(``runs/spares_release_1.6_top.txt``). Both levels' chains hold the
same flops in the same order as in release 1.5: ``flow/scan_compare.py``
found every one of the partition's 3,212 and the top's 6,311 flop-to-flop
links of the two release builds' routed netlists the same. What you must
redo:

- Take the whole hand-off set of release 1.6 (Hand-off set), not only the
  timing views, and time the port arcs again at your clock.
- Generate the scan patterns of both levels again from the new netlists.
  The chains shift as in release 1.5, but the cells around them were
  resized and buffered anew.

Changes in release 1.5
----------------------

Release 1.5 is release 1.4 with a new clock tree, and the one to
integrate. The core clock may run at up to 170 MHz (5.88 ns) as in
release 1.4. The outline, every pin with its shape and layer, the
supplies and their taps, the power sequence, the RTL-level UPF, the scan
chains' ports and clocks and the function at every port are those of
release 1.4. ``make abstract-check`` compares both abstracts with release
1.3's and finds them equal, with no pin added.

Each SRAM is now clocked early by a short branch of its own instead of
every other branch being made late, so the block's clock arrives earlier:

- The insertion delay of ``clk`` in the top's slow timing model is
  2.65 ns (release 1.4: 3.63 ns), and the partition's 1.61 ns (1.97 ns).
  The mean clock latency of the top's registers at the slow corner is
  2.76 ns (3.35 ns).
- The port arcs moved with it, up to 1.17 ns (Port timing from the views).
  The stream outputs now reach 3.91 ns after ``clk`` (4.56 ns) and the
  scan outputs 5.44 ns (6.61 ns). The hold time of ``m_axis_tready`` is
  1.79 ns (2.57 ns), and the sample bus needs 0.92 ns of setup (0.61 ns)
  and 0.28 ns of hold (0.41 ns) at ``adc_clk``.
- Over the full-imaging workload run at 170 MHz the block draws 41.97 mW
  on average (44.06 mW in release 1.4), each partition 7.15 mW on VDD_SA
  (7.57 mW) and the top's own cells 13.39 mW on VDD (13.78 mW). That run
  spends about 363 us of its 574 us loading the register ring. While the
  block images, it draws 119.3 mW, and 133.3 mW with glitches: about
  24 mW on VDD_SA for each partition and 38 mW on VDD for the top's own
  cells (``runs/release_1.5.rst``).

Both levels were placed and routed again, so every view that comes from
the layout is new: the timing models, SDC, netlists, SPEF and GDS of both
levels, and the netlist-level UPF. Every scan chain keeps its scan pins,
clock and length (longest 481 flops at the top, 399 in each partition),
and the spare cells stand where they stood. The partition was placed
exactly as in release 1.4, so its chains hold the same flops in the same
order. The top's placement moved with the new partition views, and the
scan stitch, which orders each chain by placement, changed about 40 of
its 6,000 flop-to-flop links. What you must redo:

- Take the whole hand-off set of release 1.5 (Hand-off set), not only the
  timing views, and time the port arcs again at your clock.
- Generate the top's scan patterns again from the new netlists. The
  partition's chains shift as in release 1.4, but its netlist is new too,
  so generate its patterns from the new netlist as well.

Changes in release 1.4
----------------------

Release 1.4 is the 170 MHz speed grade of release 1.3. Its core clock ``clk`` may run at up to 170 MHz (5.88 ns) at
both levels, and it still meets the 155 MHz specification. Everything
that you connect stays as in release 1.3: the outline, every pin with its
shape and layer, the supplies and their taps, the power sequence and the
RTL-level UPF. The function is the same cycle by cycle at every port,
including the memory test's cycle counts and the scan port widths.
``make abstract-check`` compares both new abstracts with release 1.3's and
finds them equal, with no pin added.

Both levels were placed and routed again with a new clock tree, so every
view that comes from the layout is new:

- Timing models, SDC, netlists, SPEF and GDS of both levels. The SDC holds
  the 5.88 ns period, and the port arcs moved with the new trees (Port
  timing from the views).
- The netlist-level UPF, which names the synthesized isolation nets.
- The scan chains. The scan stitch orders every chain by placement, so the
  flops of each chain and their order are new, although every chain keeps
  its scan pins and clock.

What you must redo:

- Take the whole hand-off set of release 1.4 (Hand-off set), not only the
  timing views, and time the port arcs again at your clock.
- Generate the scan patterns of both levels again from the new netlists.
  The chains shift as in release 1.5, but the cells around them were
  resized and buffered anew.
- If your clock runs at 170 MHz, plan the supplies for release 1.4's
  power: the block draws 44.06 mW in full imaging at 170 MHz (38.91 mW at
  155 MHz in release 1.3), each partition 7.57 mW on VDD_SA and the top's
  own cells 13.78 mW on VDD, from a full-imaging workload sized at
  170 MHz (``runs/release_1.4.rst``).

Changes in release 1.3
----------------------

Release 1.3 is a base-layer release: both
levels were synthesized from the RTL, placed and routed again, so every
mask of both levels changes. The outlines, the macros and their places,
the supply taps and grids, every functional pin and the spare plan are
those of release 1.2. What changed for you:

- Logic. The abort-framing fix of release 1.2.1 is now in the RTL, so the
  behaviour after an abort and the removed ``S2_EN`` rule are as in
  release 1.2.1 (below). No other function changed.
- Memory test timing. The test engines now keep the SRAM datasheet's rule
  that no access is made on the clock edges next to a change of
  ``A_BIST_EN`` (Brachiumo-BF interface, Memory test and idle time). Each
  test therefore takes three core cycles more. ``TOP_DONE`` rises in
  cycle ``s + 2,567`` after the cycle ``s`` in which the write to
  ``BIST_CTRL`` takes effect (``s + 2,564`` before), every ``PART_DONE``
  in cycle ``s + 2,569`` (``s + 2,566``), and ``BIST_CTRL`` bit 0 reads 1
  up to cycle ``s + 2,566``. At the partition pins ``bist_done`` rises in
  cycle ``k + 2,568`` after ``bist_start`` (``k + 2,565``). Software that
  polls ``BIST_CTRL`` needs no change. Functional accesses to a macro are
  held off from the cycle before the test enables its BIST port to the
  cycle after it disables it, so a stage-one sample that arrives in that
  time is not stored, as before for the whole test.
- Scan ports. The top has two more scan chains, so ``scan_in`` and
  ``scan_out`` grow from 44 to 46 bits. The new bits 44 and 45 carry two
  of the top's ``clk`` chains. Bits 0 to 43 keep their meaning (0 to 11
  the top's chains, each on the clock it had, and 12 to 43 the
  partitions' chains), and every pin of release 1.2 keeps its position,
  shape and layer. The four new pins are on Metal3 at the east edge, in
  the free space between the scan group and ``test_mode``:

  ================ ===== =====================================
  Pin              Dir   Pin shape (um)
  ================ ===== =====================================
  ``scan_in[44]``  in    3128.60 1684.70 3129.60 1684.90
  ``scan_in[45]``  in    3128.60 1687.10 3129.60 1687.30
  ``scan_out[44]`` out   3128.60 1689.02 3129.60 1689.22
  ``scan_out[45]`` out   3128.60 1690.94 3129.60 1691.14
  ================ ===== =====================================

- Abstract. ``make abstract-check`` compares the new abstract of the top
  with release 1.2's: the outline and the 507 pins of release 1.2 are
  equal, and the four pins above are the only ones added. The
  partition's abstract equals release 1.2's.
- Timing models. They were written again from the new layouts, and the
  port arcs moved with the new placement (Port timing from the views).
  Against release 1.2.1 the ring input's setup time fell from 5.10 to
  3.06 ns and its hold from -0.70 to -0.33 ns, the stream outputs reach
  3.46 ns after ``clk`` (4.08 ns), the hold of ``m_axis_tready`` is
  1.73 ns (2.13 ns), the sample bus needs 0.87 ns setup and 0.27 ns hold
  (0.92 and 0.29), and the scan outputs reach 4.85 ns (5.28 ns). The top's
  ECO stage gives every buffer that drives a long wire towards an output
  port a drive of 4, so that the model's output arcs agree with the
  routed netlist within 20 ps.
- Power. The block draws 38.91 mW in full imaging (38.99 mW in
  1.2.1) and each partition 6.58 mW (6.62 mW).

What you must redo:

- Connect the four new pins to your scan access, with the same shift
  timing as the other scan pins. A chain that is left unconnected is not
  tested.
- Generate the scan patterns of both levels again. Every chain was
  stitched again on the new placements. The top's ``clk`` chains now hold
  at most 481 flops instead of 577, and each partition chain 399 (Scan
  below).
- Take the new abstract, timing models, netlists, GDS and SPEF, and time
  the port arcs again.
- Where your test program waits a fixed number of cycles for the memory
  test, add three.

Changes in releases 1.2 and 1.2.1
---------------------------------

Release 1.2.1 is release 1.2 with one logic
change in the top made as a metal-only ECO, and release 1.2 is release
1.1's logic with spare cells in both levels. Both keep the outline, every
pin's position, shape and layer, and the supply taps of release 1.0
(``make abstract-check``). What changed for you:

- Behaviour. After an abort, the output FIFO is held for stage two until
  one core cycle after the last beat of the schedule has been written:
  the last point of its last image line, or the last point issued or the
  closing beat. A stage-one sample that reaches the FIFO meanwhile is
  dropped under the Stage-one output rule and sets ``STATUS.FIFO_OVF``;
  the rest of its line is dropped too, and its last sample is written if
  it arrives after the hold with an entry free. Every line sent ends with
  its TLAST beat and holds no beat of another line. The hold ends at most
  32 core cycles after the update edge of the ring write that clears
  ``S2_EN`` (Brachiumo-BF interface, Overrun and aborts).
- Programming rule removed. From release 1.2.1 you may clear ``S2_EN`` at
  any time; wait for ``S2_BUSY`` = 0 only if you need the whole image.
  Step 1 of the power sequence is optional. On release 1.2 and earlier the
  rule stays: clear ``S2_EN`` only while ``S2_BUSY`` is 0.
- Masks. Release 1.2 changes every layer (new placement with the spares).
  Release 1.2.1 changes, against release 1.2, only the nine masks Metal1,
  Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5; the base
  layers and TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.2's.
  No cell was added, moved or resized: 15 of the top's 850 spare cells
  were joined to the logic, and 38 nets were routed again.
- Timing models. They were written again from release 1.2.1's layout.
  Against release 1.1 the port arcs moved with the new placement by up to
  0.66 ns (the setup time of the ring input, now 5.10 ns against 5.76 ns,
  within its 100 ns clock): the stream outputs now reach 4.08 ns after ``clk``
  (3.61 ns in 1.1), the hold of ``m_axis_tready`` is 2.13 ns (1.81 ns),
  the sample bus needs 0.92 ns setup and 0.29 ns hold (0.81 and 0.43), and
  the scan outputs reach 5.28 ns (4.71 ns). The table under Port timing
  from the views gives every group. The ECO itself moved no port arc: the
  top's worst slack stayed +0.139 ns setup and +0.088 ns hold.
- Power. The block draws 38.99 mW in full imaging (39.18 mW in 1.1) and
  each partition 6.62 mW (6.68 mW). The spares draw no power that the
  sign-off power run resolves.
- Netlists. Both routed netlists hold the spare cells, named ``spare_*``,
  with inputs on tie cells and outputs open; the top's netlist has 15 of
  them in the logic. The spare scan flops are on no scan chain, with SCE
  tied low. The UPF is unchanged.

Changes in release 1.1
----------------------

Release 1.1 is a drop-in for release 1.0. The outline, every pin's
position, shape and layer, and the supply taps of both abstracts are those
of release 1.0, and ``make abstract-check`` compares them with tables
taken from the release-1.0 build. No port, register, reset length or
power-sequence step changed. What changed for you:

- Power. Full imaging draws 39.18 mW in the sustained workload, against
  69.38 mW, of which each partition takes 6.68 mW, against 10.68 mW. Every
  register bank that holds still in most cycles is now behind a clock gate
  (151 gates in the top, 32 in each partition), and both clock trees were
  built for power. Budget the supplies with the new figures.
- Timing models. They were written again from the new layout, whose
  logic and clock trees changed, so the port arcs moved by up to 0.57 ns (the setup
  time of the ring input), most of them by less than 0.25 ns (the table
  under Port timing from the views). The insertion delay of ``clk``
  is still about 2.4 ns.
- Netlists. The routed netlists contain the new clock gates and no hold
  multiplexers for the gated banks. The 188 clamps are the same AND gates.
  The RTL's UPF is unchanged, and the netlist's differs only in the name of
  the clamp enable net.
- The ``sa_off`` constraints now hold all 188 clamps closed, where release
  1.0's held 173.

Supplies
--------

======== ============================ ====== ============================
Supply   Taps                         Edge   Feeds
======== ============================ ====== ============================
VDD      5 on TopMetal2               north  ``bf_top`` logic and macros
VSS      3 on TopMetal2               north  shared ground
VDD_SA   5 on TopMetal2               south  the four partitions
VSS      3 on TopMetal2               south  shared ground
======== ============================ ====== ============================

Connect every tap. The two VSS groups are joined inside the block, but each
carries its own side's current. The block's static IR limit is measured
from its taps, so the chip grid's own drop up to the taps comes on top of
it. Full imaging, with stage one and every slot active, draws the most on
both supplies.

Clocks
------

============ ================= ============== ====================================
Port         Functional        Scan shift     Note
============ ================= ============== ====================================
``clk``      170 MHz (5.88 ns) 25 MHz (40 ns) core clock, at most 170 MHz
``adc_clk``  20 MHz (50 ns)    25 MHz (40 ns) ADC sample clock
``ring_clk`` 10 MHz (100 ns)   25 MHz (40 ns) register ring clock, at most 10 MHz
============ ================= ============== ====================================

The three clocks are asynchronous to each other, and the block needs no
phase relation between them. Every clock is timed with 0.2 ns setup and 50
ps hold uncertainty, which must cover the jitter of the clock that you
deliver.

Port timing
-----------

The block is timed at the slow corner (1.08 V, 125 C) for setup, and also
at the fast corner for hold, with these external delays. Every port is
timed with an ``sg13g2_buf_4`` driver and a 10 fF load.

===================================================== ============ ====== ======
Ports                                                 Clock        Input  Output
===================================================== ============ ====== ======
``adc_data[383:0]``, ``adc_valid``                    ``adc_clk``  20 ns
``m_axis_tready``                                     ``clk``      2.9 ns
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` ``clk``             2.9 ns
``ring_in``, ``ring_update``                          ``ring_clk`` 50 ns
``ring_out``                                          ``ring_clk``        50 ns
===================================================== ============ ====== ======

``sa_pgood`` and the three resets are asynchronous and are synchronized
inside the block. ``test_mode`` and ``scan_en`` are static in functional
operation and must be held low.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. Hold it with its clock running for at least 4 cycles of that clock.

============== =============== ====================
Reset          Minimum length  At the nominal clock
============== =============== ====================
``rst_n``      4 ``clk``       23.5 ns
``adc_rst_n``  4 ``adc_clk``   200 ns
``ring_rst_n`` 4 ``ring_clk``  400 ns
============== =============== ====================

After power-up you can assert the resets alone or together, in any order.
At power-up itself, assert all three before you release ``rst_n``, because
a ring domain that has not been reset can send requests that the core
takes. What a reset of one domain alone does is given under Resets in the
Brachiumo-BF interface.
After every core reset the clamps are closed and ``CTRL.S2_EN`` is clear,
so the block works in stage-one mode until you open the clamps and set
``S2_EN``.

Power sequence
--------------

VDD stays on whenever the block is used. VDD_SA is switched by the power IC,
which reports it on ``sa_pgood``. Drive ``sa_pgood`` high only while VDD_SA
is within its operating range.

The sequence below is what you program. Ring accesses are frames of 42
``ring_clk`` cycles (4.2 us at 10 MHz) each, a read takes two frames, and
a write takes effect about 7 core cycles after its ``ring_update``. The
last column gives what the power-cycle simulation (``make power-cycle``,
the ``power`` case of the testbench on the RTL and on the final top
netlist) does at the same step.

==== ===================================== ============================ ==================================
Step Action                                Wait before the next step    Power-cycle simulation
==== ===================================== ============================ ==================================
1    To keep the last image whole, read    none                         waits for the last beat and 100
     ``STATUS`` until ``S2_BUSY`` is 0                                  ``clk`` cycles, reads ``STATUS``
     (from release 1.2.1 this step is
     optional)
2    Write ``CTRL`` with ``S2_EN = 0`` and none                         writes ``CTRL = 0``
     its other fields unchanged
3    Write ``CTRL`` with ``CLAMP = 1`` and 7 ``clk`` cycles after the   writes ``CLAMP | PART_RST``
     ``PART_RST = 1``                      frame, or read ``STATUS``
                                           until ``PART_IN_RESET`` is 1
4    The power IC lowers ``sa_pgood`` and  as long as the probe runs    lowers ``sa_pgood``, waits 100
     removes VDD_SA                        wireless                     ``clk`` cycles, reads ``STATUS``
                                                                        and ``CTRL``, forces every
                                                                        partition output unknown, plays
                                                                        three stage-one lines
5    The power IC restores VDD_SA and then 35 ``clk`` cycles (206 ns):  raises ``sa_pgood``, waits 100
     raises ``sa_pgood``                   3 to synchronize, 32 of      ``clk`` cycles, reads ``STATUS``
                                           partition reset
6    Read ``STATUS`` until ``PGOOD`` is 1, the 32-cycle hold is over    writes ``CTRL = 0``, waits 64
     then write ``CTRL`` with              before any later frame ends  ``clk`` cycles, reads ``STATUS``
     ``CLAMP = 0`` and ``PART_RST = 0``    (42 ``ring_clk`` cycles)
7    Write ``CTRL`` with ``S2_EN = 1``     none                         writes ``S2_EN``, plays five
                                                                        stage-two emissions and checks
                                                                        the images against the model
==== ===================================== ============================ ==================================

Stage one keeps working from step 3 on, and the block is timed for steps 4
and 5 in the ``sa_off`` mode. Hold ``sa_pgood`` free of glitches, and hold
each of its levels for at least 4 core cycles (23.5 ns at 170 MHz, so
the 25.8 ns of the 155 MHz releases still serves) so that the block sees
it. The 32-cycle hold of step 5 is always over by the time the write
of step 6 arrives, because ring updates are at least 42 ``ring_clk`` cycles
apart.

Setting ``S2_EN`` clears the slots. The first 15 schedules after it sum
fewer slots, as given under First images after a clear in the Brachiumo-BF
interface.

If VDD_SA is lost without steps 1 to 3, the falling ``sa_pgood`` closes
the clamps within 4 core cycles (23.5 ns), puts the partitions into reset
and aborts a running schedule with ``STATUS.ABORT``. To keep unknowns away
from the top in that case, ``sa_pgood`` must fall at least 4 core cycles
before VDD_SA leaves its operating range. The 25.8 ns of the 155 MHz
releases covers that at 170 MHz too.

UPF
---

The UPF has the supplies VDD, VDD_SA and VSS. ``bf_top`` is on VDD and
VSS, and one power domain on VDD_SA and VSS holds the four partition
instances. It has two power states, both supplies on and VDD_SA off.

Every output of the VDD_SA domain is isolated at the parent with clamp
value 0. The isolation is done by the ``bf_clamp`` AND gates of the RTL,
placed at each partition's north edge and controlled by the clamp enable
from ``bf_power_ctl``, so no further isolation cell is inserted. Both
supplies have the same voltage, and the UPF has no level shifter, no
retention and no power switch, because VDD_SA is switched outside the
block.

Two UPF files are handed off. ``bf.upf`` names the clamps and the
isolation signal by the RTL hierarchy (``g_port[0]/u_psum_valid_clamp``,
``u_power_ctl/clamp_en``), and goes with the RTL. In the flat routed
netlist the enable has no net of its own, because synthesis merged the OR
of ``test_mode`` and the clamp register into a NOR gate whose output is
high while the partitions are clamped. ``bf_top.upf`` goes with
``bf_top.v``. ``make handoff`` writes it from ``bf.upf``, with that NOR
output as the isolation signal and the sense set to high. The script finds
the net by following the B input of every clamp gate back through buffers
and inverters, and it fails unless all 188 gates reach the same net.

Scan
----

=============== ======== ========== ============ ================= =================
Chains          Count    Domain     Clock        Flops a chain     Scan bits
=============== ======== ========== ============ ================= =================
top             12       VDD        ``clk``      481 (one of 472)  1 to 10, 44, 45
top             1        VDD        ``adc_clk``  390               0
top             1        VDD        ``ring_clk`` 124               11
each partition  8        VDD_SA     ``clk``      399               12 to 43
=============== ======== ========== ============ ================= =================

``scan_in`` and ``scan_out`` are ``SCAN_W`` = 46 bits wide, one bit a chain
(``TOP_CHAINS`` = 14 at the top and ``PART_CHAINS`` = 8 in each
partition). The longest chain sets the shift time, 481 x 40 ns = 19.2 us a
pattern at 25 MHz (23.1 us with the 577-flop chains of release 1.2.1). The
flop counts come from the stitch step of the layout flow (``make
route-top``, ``make route-part``) in the release run of release 1.4, and
equal release 1.3's, although the chains hold other flops in another
order.

Hold ``test_mode`` high for the whole test. It takes every reset straight
from its pin, so hold ``rst_n``, ``adc_rst_n`` and ``ring_rst_n`` high
while you shift, and it opens the
clamps, so VDD_SA must be on. Raise ``scan_en`` to shift and drive
``clk``, ``adc_clk`` and ``ring_clk`` together at 25 MHz. Timing in this
state is checked in the ``shift`` mode, with its own port delays.

Hand-off set
------------

``make handoff`` collects the hand-off set of the routed block in
``build/handoff``. It copies the layouts, netlists, parasitics and
partition views that the flow has built, writes the top's abstract, timing
models and constraints from the routed top, and lists every file in
``manifest.tsv`` with its size, SHA-256 sum and content. The call fails,
and writes no manifest, when a file of the set is missing or empty or when
the folder holds a file outside the set. On routed layouts it takes about
a minute.

============================ =================================================== ======
File                         Content                                             Copies
============================ =================================================== ======
``bf_top.gds``               layout of ``bf_top`` with the four partitions       1
                             merged
``bf_top.lef``               outline, signal pins, supply taps and obstructions  1
                             over the whole outline up to TopMetal2
``bf_top.v``                 routed netlist, with ``bf_part`` as a block         1
``bf_top.spef``              parasitics of the routed top                        1
``bf_top_MODE_CORNER.lib``   timing model of ``bf_top``                          9
``bf_top_MODE.sdc``          constraints of ``bf_top``                           3
``bf_part.gds``              layout of the partition                             1
``bf_part.lef``              abstract of the partition, up to TopMetal1          1
``bf_part.v``                routed netlist of the partition                     1
``bf_part.spef``             parasitics of the routed partition                  1
``bf_part_CORNER.lib``       timing model of the partition, ``func`` mode        3
``bf_part_MODE.sdc``         constraints of the partition (``func``, ``shift``)  2
``bf.upf``                   supplies, the VDD_SA domain and its isolation, for  1
                             the RTL
``bf_top.upf``               the same for ``bf_top.v``, with the netlist's clamp 1
                             enable
``integration.rst``          these notes, with the power sequence                1
============================ =================================================== ======

MODE is ``func``, ``sa_off`` or ``shift``, and CORNER is one of these:

========== =========================== ===========================
Corner     Standard cells              SRAMs
========== =========================== ===========================
``slow``   1.08 V, 125 C               1.08 V, 125 C
``typ``    1.20 V, 25 C                1.20 V, 25 C
``fast``   1.32 V, -40 C               1.32 V, -55 C
========== =========================== ===========================

The PDK has no fast SRAM view at -40 C, so the fast corner pairs the two
temperatures.

You integrate ``bf_top`` as a hard macro from its GDS, LEF and timing
models. The partition's files are needed only to time or check the whole
block flat. To do so, read ``bf_part.v`` with ``bf_top.v``, and read
``bf_part.spef`` once for each of ``u_part0`` to ``u_part3`` under that
instance path.

Each timing model is written in a session with its corner alone, because
with several corners loaded every model takes the slow corner's clock to
output. The constraints used for the models have no ``set_driving_cell``,
which the model would otherwise count into every arc, so you time the
ports with your own drivers. The bounds between the three clocks are left
out of the models. They constrain only paths inside the block.

The SDC files are written from the routed layout with all values
resolved. Port delays count from the clock pin of one register of the
layout, the one nearest the mean clock arrival of its clock, so the files
need no script of the project. They keep the ``sg13g2_buf_4`` driver and
the 10 fF load of the port timing above.

The SPEF files come from the extraction of the layout flow, which has one
set of RC rules, so each level has one file. The sign-off timing extracts
every corner itself.

Standard cells at the west and east ends of the rows extend NWell and pSD
up to 0.24 um beyond the outline of each abstract. Keep neighbouring layout
clear of that strip, or cover it with the DRC of the chip.

``make handoff-check`` reads the set back as you would, after it has
matched the size and SHA-256 sum of each file with the manifest. The timer
(OpenROAD) links every timing model with its abstract as a macro in a
small wrapper netlist, and reads each SDC with its routed netlist and SPEF,
where any object that it does not find fails the check. KLayout reads both
GDS files and compares them with their abstracts, and the layout tool reads
the UPF with ``bf_top.v``. With ``make -j6`` the check takes about a minute.

Port timing from the views
--------------------------

The table gives the port arcs of ``bf_top`` at the slow corner in the
``func`` mode, once from the timing model ``bf_top_func_slow.lib`` and once
from the routed netlist with its SPEF and the partition's views. Both are
timed with the same constraints: the clocks of the SDC at the ports and
propagated, without uncertainty, the port delays of the SDC without their
reference pins, no driver, a 10 fF load and the 5 % derate of the SDC.
Setup and hold give how long an input must be stable before and after the
clock edge at the port, and clock to output runs from that edge to the
port. Each figure is the worst over the ports of its group, and the
difference is the model's figure less the netlist's. The table was
made by ``make handoff-check`` in the release run of release 1.7 (commit
``e93628b``).

============== ========== ==================== ===== ======= ======= ======
Ports          Clock      Arc                  Count   Model Netlist   Diff
============== ========== ==================== ===== ======= ======= ======
sample bus     adc_clk    setup                  385   0.765   0.765      0
sample bus     adc_clk    hold                   385   0.452   0.452      0
stream ready   clk        setup                    1  -0.312  -0.312      0
stream ready   clk        hold                     1   1.981   1.981      0
stream output  clk        max clock to output     18   3.670   3.669      1
stream output  clk        min clock to output     18   3.053   3.053      0
ring input     ring_clk   setup                    2   3.312   3.312      0
ring input     ring_clk   hold                     2  -0.637  -0.637      0
ring output    ring_clk   max clock to output      1   2.290   2.288      2
ring output    ring_clk   min clock to output      1   1.901   1.902     -1
scan input     clk        setup                   44   0.580   0.579      1
scan input     clk        hold                    44   1.912   1.912      0
scan input     ring_clk   setup                    1   1.125   1.125      0
scan input     ring_clk   hold                     1  -0.678  -0.678      0
scan input     adc_clk    setup                    1   2.211   2.209      2
scan input     adc_clk    hold                     1  -1.727  -1.723     -4
scan output    clk        max clock to output     44   5.491   5.483      8
scan output    clk        min clock to output     44   2.906   2.906      0
scan output    ring_clk   max clock to output      1   2.289   2.287      2
scan output    ring_clk   min clock to output      1   1.889   1.889      0
scan output    adc_clk    max clock to output      1   1.923   1.921      2
scan output    adc_clk    min clock to output      1   1.612   1.613     -1
============== ========== ==================== ===== ======= ======= ======

No arc differs by more than 20 ps, which the check requires; the largest
difference is 8 ps here and over all three modes. The ``sa_off`` and
``shift`` models were compared the same way in that run; their figures
are not repeated here. Against release 1.6 the arcs moved with the top's
new placement: the stream outputs reach 3.67 ns after ``clk`` as before,
the hold of ``m_axis_tready`` is 1.98 ns (1.84 ns), and the scan outputs
reach 5.49 ns (5.10 ns).

The agreement holds only when you time the model as above:

- Propagate the clocks into the macro. The model holds the insertion delay
  of each clock tree (about 2.56 ns on ``clk``) in its clock tree arcs, which
  the timer adds only to a propagated clock. With ideal clocks the arcs
  lose that delay. In release 1.0 the stream output then came out at 1.15
  ns instead of 3.53 ns, and the hold time of ``m_axis_tready`` at -0.73
  ns instead of 1.64 ns. This was not measured again for release 1.1.
- Apply your on-chip variation derate to the macro. Its clock-to-output
  arcs are written without the 5 % derate, while its setup and hold arcs
  already contain it. Without a derate, in release 1.0, the stream output
  was 167 ps early and its minimum 146 ps late, which would hide hold
  violations in the logic that you connect.

The hold times of about 1.9 ns at ``m_axis_tready`` and ``scan_in`` come
from the same insertion delay, because the registers behind those pins see
the clock edge about 2.5 ns after the port does.

Known limits
------------

- Both levels are signed off at 5.88 ns. ``runs/release_1.7.rst`` records
  the release run, and the README lists the weaknesses that stay.
- Power is the slow corner's, read in one full-imaging emission interval
  of the workload run at 170 MHz, for one case and seed. Sign-off's figure
  has no glitches. The figure with glitches comes from ``make
  glitch-power`` on the release build, which plays the same emission from
  one clock edge later on the routed netlists with and without delays.
  Glitches add 11.3 % there.
- The IR drop figures are static, with the drops of the two levels added,
  against 21.6 mV. At 1.25 times sign-off's power in that interval they
  are 2.43 mV on VDD and 4.99 mV on VDD_SA (``make ir-drop`` in the
  release run), and at 1.25 times the power with glitches 2.58 mV on VDD
  and 5.50 mV on VDD_SA (``make ir-drop-imaging`` on the release build).
  No dynamic drop was analysed.
- Only the slow-corner port arcs of the timing models were compared with
  the routed netlist. The typical and fast models were loaded and linked
  but not compared.
