Brachiumo-BF interface
======================

Brachiumo-BF is a two-stage receive beamformer. Stage one turns 32 ADC
channels into one fixed-focus line per emission. Stage two treats the focus
of each stored line as a virtual source and forms image points from the
latest emissions, one point per core cycle. This document states what you
see at the ports and registers of the top level ``bf_top`` and of the
partition ``bf_part``, with the arithmetic in enough detail to build a
bit-exact model.

``S`` below is ``SLOTS_PER_PART`` (4 in this build) and ``T = 4 S`` is the
number of slots (16).

Top-level ports
---------------

=================== ===== ========= ==========================================
Port                Dir   Clock     Function
=================== ===== ========= ==========================================
``clk``             in    --        core clock, 170 MHz (5.88 ns)
``rst_n``           in    async     core reset, active low
``adc_clk``         in    --        sample clock, 20 MHz
``adc_rst_n``       in    async     sample-domain reset, active low
``adc_valid``       in    adc_clk   sample word valid
``adc_data[383:0]`` in    adc_clk   channel ``c`` in bits ``12c+11:12c``,
                                    two's complement
``m_axis_tdata``    out   clk       16-bit result, two's complement
``m_axis_tvalid``   out   clk       AXI4-Stream valid
``m_axis_tready``   in    clk       AXI4-Stream ready
``m_axis_tlast``    out   clk       last beat of a line
``ring_clk``        in    --        register ring clock, at most 10 MHz,
                                    may stop between any two edges while
                                    ``ring_rst_n`` is high
``ring_rst_n``      in    async     ring reset, active low
``ring_in``         in    ring_clk  serial frame input
``ring_update``     in    ring_clk  ends a frame
``ring_out``        out   ring_clk  serial frame output
``sa_pgood``        in    async     VDD_SA power good from the power IC
``test_mode``       in    static    scan test mode
``scan_en``         in    static    scan shift enable
``scan_in[45:0]``   in    shift     scan chain inputs
``scan_out[45:0]``  out   shift     scan chain outputs
=================== ===== ========= ==========================================

Inputs are sampled and outputs change on the rising edge of their clock.
Hold ``test_mode`` and ``scan_en`` low in functional operation.

Bit ``i`` of ``scan_in`` and of ``scan_out`` is the input and the output of
one chain. The width is ``SCAN_W`` of ``bf_pkg``, which holds the top's
``TOP_CHAINS`` = 14 chains and the ``PART_CHAINS`` = 8 chains of each
partition. Bits 12 to 43 keep the partitions' chains where release 1.2 had
them, so the top's two chains that release 1.3 added take bits 44 and 45:

========================== =============== ============ =================================
Bits                       Level           Clock        Chains
========================== =============== ============ =================================
0                          top             ``adc_clk``  sample capture
1 to 10, 44, 45            top             ``clk``      core logic, west to east
11                         top             ``ring_clk`` register ring
``12 + 8p`` to ``19 + 8p`` partition ``p`` ``clk``      the partition's 8 chains, through
                                                        its clamps
========================== =============== ============ =================================

Stage one
---------

Sample capture
~~~~~~~~~~~~~~

On each rising edge of ``adc_clk`` with ``adc_valid`` high the 384-bit word
is captured. An emission starts with the first valid word after
``adc_valid`` was low, or with the first word that the core accepts after
``adc_rst_n`` or ``rst_n`` was released, even if ``adc_valid`` stayed
high.
Within an emission, valid words are numbered ``t = 0, 1, 2, ...``. Gaps
(``adc_valid`` low for a cycle) end the emission, so an emission is one
unbroken run of valid words.

Around a core reset the core takes every word captured on an ``adc_clk``
edge after ``rst_n`` rises. It ignores every word captured more than four
core cycles (23.5 ns) before ``rst_n`` rises, and a word captured in
between may be taken or ignored.

The line length ``len`` (1 to 1,024) is ``S1_CFG.LINE_LEN_M1 + 1``, taken
at the emission start. Words with ``t >= len`` are ignored.

Line samples
~~~~~~~~~~~~

For each word ``t < len`` of the emission, stage one forms the line sample

.. code-block:: text

   acc[t] = sum over c = 0..31 of  (t >= off[c] ? x[c][t - off[c]] : 0) * a[c]
   y[t]   = sat16((acc[t] + round(s1)) >>> s1)

``x[c][u]`` is the 12-bit signed sample of channel ``c`` in word ``u`` of the
same emission, ``off[c]`` (0 to 255) and ``a[c]`` (0 to 255, unsigned) are
the channel's offset and apodization, ``s1`` is ``S1_CFG.S1_SHIFT`` (0 to
15), ``round(0) = 0`` and ``round(s) = 2^(s-1)``. ``>>>`` is an arithmetic
shift and ``sat16`` clips to -32,768 to 32,767. ``acc`` needs 25 bits.

Sample ``len - 1`` is the line's last sample. If the emission ends early
(``adc_valid`` falls, or ``adc_rst_n`` is asserted, before word
``len - 1``), stage one appends one sample of value 0 flagged last and sets
``STATUS.SHORT_LINE``. In stage-two mode the samples and the zero sample
are stored in the slot as usual, but the slot stays unwritten.

Each emission is sent either to the output (stage-one mode) or to a slot
(stage-two mode), by ``CTRL.S2_EN`` at its start.

Stage-one output
~~~~~~~~~~~~~~~~

In stage-one mode each line sample becomes one AXI4-Stream beat
(``m_axis_tdata = y[t]``), with ``m_axis_tlast`` on the line's last sample.
With ``m_axis_tready`` high and the FIFO not held for stage two, a sample
leaves within 32 core cycles of the ``adc_clk`` edge that captured its
word, and the zero sample of an early end within 32 core cycles of the
edge that ended the emission or of the assertion of ``adc_rst_n``.
The output FIFO holds 32 beats. A sample that is not last is written only
while two or more entries are free, and once a sample of a line is dropped
the rest of that line is dropped too, except its last sample. A last sample
is written while one or more entries are free. Otherwise it is dropped with
the rest of its line, so a line of which no beat fits is not sent. Each drop
sets ``STATUS.FIFO_OVF``. A line that is sent therefore has fewer beats but
always ends with a TLAST beat. While the FIFO is held for stage two
(Overrun and aborts), every stage-one sample that reaches it is dropped by
the same rule and sets ``STATUS.FIFO_OVF``.

Stage two
---------

Slots and emissions
~~~~~~~~~~~~~~~~~~~

Emissions in stage-two mode are numbered ``e = 0, 1, 2, ...`` from the last
clear, and emission ``e`` is written to slot ``g = e mod T``. Slot ``g``
lives in partition ``g mod 4`` as local slot ``g div 4``. A slot word holds
four line samples, sample ``4k + j`` of the line in bits ``16j+15:16j`` of
word ``k``.

A clear (core reset, partition reset, a write that sets ``CTRL.S2_EN`` from
0 to 1, and a BIST start) empties every slot and resets the emission number
to 0. A slot is *written* once a whole line (``len`` samples, not ended
early) has been stored in it since the clear. Its written flag falls at the
first write of the next emission into it.

Schedules
~~~~~~~~~

A schedule starts at the start of an emission in stage-two mode when no
schedule is running. The start counts from the moment the emission's first
line sample is written into its slot, which is after the previous
emission's last word, so the previous line is already written. If
``S2_EN`` is cleared, the clamps close or the partitions go into reset
between the emission's first word and that moment, the emission gets no
schedule and ``ABORT`` is not set. ``S2_CFG`` and ``FOCUS`` are taken at
that moment, together with the *active set*: every slot that is written,
except the slot that the new emission ``e`` writes. A slot can leave the
active set during the schedule (see Overrun) but never joins it.

An emission in stage-two mode that starts while the partitions are in
reset or the clamps are closed gets no schedule and is no overrun, and
while the partitions are in reset the slots stay clear and the emission
number stays 0, so the first emission after the reset is emission 0.

An emission that starts while a schedule runs gets no schedule. It adds 1
to ``SKIP_COUNT`` and sets ``STATUS.OVERRUN``, and the slot that it writes
leaves the active set at its first write.

A schedule forms ``L`` image lines (``L`` is 1, 2 or 4) of ``N`` points
(``N`` is 64 to 1,024), line after line. The points of image line ``l``
have depths ``z = 0 .. N-1`` (in samples). The output carries them in that
order, ``m_axis_tlast`` on each line's last point. With ``m_axis_tready``
held high, the points of a schedule leave at one per core cycle, with no
gap between lines.

Geometry
~~~~~~~~

Slot ``g`` holds emission ``e - k`` with ``k = (e - g) mod T``, 1 to
``T - 1``. Image line ``l`` of the schedule started by emission ``e`` lies
between emissions ``e - T/2`` and ``e - T/2 + 1``. Its offset to the
virtual source of slot ``g``, in quarter pitches, is

.. code-block:: text

   i = | 4k - 2T + l * (4 / L) |

which is 0 to ``2T - 1`` (0 to 31). Entry ``i`` of the per-offset table
gives that slot's start state, weight and band for the line:

====== ======== ===================================================
Field  Bits     Meaning
====== ======== ===================================================
PATH   11       ``n0``, integer path length at ``z = 0``
REM    12       ``r0``, remainder, ``0 <= r0 <= 2 n0``
WEIGHT 8        ``w``, unsigned weight
BAND   10       ``b``, depth band half-width, at least 3
====== ======== ===================================================

With ``F = FOCUS`` (0 to 1,023) the squared lateral offset that the entry
stands for is ``q2 = n0^2 + r0 - F^2`` (the host computes the entry from its
geometry, and the hardware never forms ``q2``). Each entry must satisfy
``0 <= r0 <= 2 n0`` and ``q2 >= 0``. Points that use another entry are not
specified.

Delay generator
~~~~~~~~~~~~~~~

For the point at depth ``z`` let ``h = |z - F|``. The squared path length is
``D2 = q2 + h^2``. The hardware tracks ``n = floor(sqrt(D2))`` and
``r = D2 - n^2`` by one step per point, exactly, from ``(n0, r0)``:

.. code-block:: text

   above the focus (z < F, h falls to h-1):   r' = r - (2h - 1)
                                              if r' < 0:  n' = n - 1,  r' = r' + 2n - 1
   at or below (z >= F, h rises to h+1):     r' = r + (2h + 1)
                                              if r' >= 2n + 1:  n' = n + 1,  r' = r' - (2n + 1)

The fraction of the path length, in sixteenths, is

.. code-block:: text

   q = round(16 (sqrt(n^2 + r) - n))      for n < 4, from the table below
   q = floor((32 r + 2n + 1) / (4n + 2))   for n >= 4

=== ============================================
n   q for r = 0, 1, 2, ...
=== ============================================
0   0
1   0, 7, 12
2   0, 4, 7, 10, 13
3   0, 3, 5, 7, 10, 12, 14
=== ============================================

The path length is ``dq = 16 n + q`` sixteenths of a sample, and the point's
index into the slot's line, in sixteenths, is

.. code-block:: text

   x16 = 16 F - dq    (z < F)
   x16 = 16 F + dq    (z >= F)

so the index rises with depth on both sides and jumps at ``z = F``. Its
integer part is ``m = floor(x16 / 16)`` and its fraction ``p = x16 mod 16``.
The error of ``dq / 16`` against ``sqrt(D2)`` is at most 1/16 sample for
every table entry and depth, as the model measures.

Contribution
~~~~~~~~~~~~

A slot contributes to the point only when all of these hold: the slot is in
the active set, ``h >= b``, and ``0 <= m <= len_g - 2``, where ``len_g`` is
the length of the line stored in the slot. Otherwise its contribution is
exactly 0, whatever its memory holds. A contribution is

.. code-block:: text

   v = s[m] * (16 - p) + s[m+1] * p          (20-bit signed)
   c = v * w                                 (28-bit signed)

with ``s[j]`` the stored 16-bit samples. The partition adds the
contributions of its slots into ``psum`` (32 bits), and the top forms

.. code-block:: text

   total = psum0 + psum1 + psum2 + psum3     (34 bits)
   out   = sat16((total + round(s2)) >>> s2)

with ``s2 = S2_CFG.S2_SHIFT`` (0 to 31).

The band must be at least 3. The index jumps at the focus, and the slot's
sample window refills there over the first three points at or below the
focus, which the band covers. With a band under 3 those points are not
specified.

First images after a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a clear, the schedule of emission ``e`` sums only the slots written
since, so emission 0 forms an image of zeros, emission 1 one from emission
0 alone, and from emission ``T - 1`` on every schedule sums ``T - 1``
slots. Short lines leave their slot unwritten and out of every later
schedule until it is written again.

Timing rule for L x N
~~~~~~~~~~~~~~~~~~~~~

A schedule takes ``L N + 80`` core cycles with ``m_axis_tready`` high,
counted from the first write of its emission, which comes up to 60 core
cycles after the emission's first word. It must end before the next
emission's first write, so with an emission interval of ``P`` ADC samples

.. code-block:: text

   L N + 140 <= 7.75 P

At ``P = 1,024`` that allows ``L N`` up to 7,796, so ``L = 4`` with
``N = 1,024`` fits. If the host stalls the output past the next emission
start, the rules under Overrun apply.

Overrun and aborts
~~~~~~~~~~~~~~~~~~

The sequencer issues a point only while the output FIFO has an entry for
it and for every point in flight, and it keeps one further entry free for a
closing beat, so no point is ever lost to back-pressure. When an emission starts during a schedule (Schedules above),
the schedule continues, and points issued from about ``PSUM_LATENCY``
cycles before the first write into the leaving slot until that write may
contain either emission's data in that slot. Later points do not contain
it.

A schedule is aborted when the partitions go into reset, when the clamps
close, or when ``CTRL.S2_EN`` is cleared. The sequencer stops issuing
points, the points already issued are delivered (their values are not
specified), and if the current image line has had at least one point
delivered without its last point, one beat of value 0 with TLAST closes it.
``STATUS.ABORT`` is set, and the sequencer is idle for the next emission.

The FIFO is held for stage two from the start of a schedule until one core
cycle after the last beat of the schedule has been written into it: the
last point of its last image line or, after an abort, the last point issued
or the closing beat. No stage-one sample enters the FIFO while it is held.
A stage-one sample that reaches the FIFO in that time is dropped under the
rule of Stage-one output: it sets ``STATUS.FIFO_OVF``, the rest of its line
is dropped as well, and the line's last sample is written if it reaches
the FIFO after the hold has ended and an entry is free. Every line that is
sent therefore ends with its TLAST beat and holds no beat of another line.
After an abort the hold ends at most 32 core cycles after the update edge
of the ring write that clears ``S2_EN`` (for the other causes, 32 core
cycles after the partitions' reset or the clamp takes effect), whatever
``m_axis_tready`` does, because the sequencer always keeps a FIFO entry for
the closing beat. A stage-one line whose first sample reaches the FIFO
after the hold is sent whole unless the FIFO overflows as in Stage-one
output.

You may clear ``S2_EN`` at any time. Clearing it during a schedule cuts
that image short (``STATUS.ABORT``), so wait until ``S2_BUSY`` is 0 first
if you need the whole image. Release 1.2 and earlier do not hold the FIFO:
there a stage-one line that starts within 64 core cycles of the abort can
interleave with the tail of the aborted image line, and you must clear
``S2_EN`` only while ``S2_BUSY`` is 0.

Register ring
-------------

Frames
~~~~~~

The ring is a 41-bit shift register per device, clocked by ``ring_clk``.
``ring_in`` enters at bit 0, every bit moves up one place on each rising
edge, and ``ring_out`` is bit 40, so devices can be daisy-chained. A frame
is shifted in most significant bit first:

====== ===========================================
Bits   Field
====== ===========================================
40     ``WRITE`` (1) or read (0)
39:32  ``ADDR``
31:0   ``DATA`` (ignored in a read)
====== ===========================================

A one-cycle ``ring_update`` pulse, on the edge after the frame's 41st bit,
ends the frame. Nothing shifts on that edge and ``ring_in`` is not read, so
a frame takes 42 ``ring_clk`` edges. On the update edge the device
takes the frame as a request, and in the same edge its shift register is
loaded with the response to the previous request, which shifts out during
the next frame:

====== ===========================================
Bits   Field
====== ===========================================
40     ``VALID``, 1 if that request completed
39:32  its ``ADDR``
31:0   the register's value after the request
====== ===========================================

A response with ``VALID = 0`` is all 0.

A write and then a read of the same address are carried by one request.
The request crosses to the core domain and back within 14 core cycles plus
4 ring cycles, well within a frame. Consecutive updates must be at least
42 ring cycles apart, so that every bit of a frame is shifted in. A write
takes effect in the core domain about 7 core cycles after the update
edge. Writes to undefined or read-only addresses are ignored, and reads of
undefined addresses return 0.

The ring sends no request from the third or fourth rising edge of
``ring_clk`` after ``rst_n`` falls up to and including the fourth rising
edge after ``rst_n`` rises. A request whose update edge falls in that
time, or comes while ``rst_n`` is asserted, has no effect on any
register, and its response has ``VALID = 0``. After a core reset of at
least four ring cycles, the first request that takes effect is therefore
the one whose update edge is the fifth rising edge of ``ring_clk`` after
``rst_n`` rises. After a shorter core reset, a request whose update edge
comes after ``rst_n`` rises and before the ring stops sending may take
effect or not.

A request that was sent is dropped, with ``VALID = 0``, when a ring reset
cuts it off or when ``rst_n`` is asserted less than 5 core cycles after
its update edge. The core answers a request within 9 core cycles of its
update edge, and an answer is kept through a core reset. If ``rst_n`` is
asserted more than 9 core cycles after the update edge, the response has
``VALID = 1`` and the register's value from before the reset, also when
it is loaded at an update during the core reset. A core reset asserted
between 5 and 9 core cycles after the update edge gives either outcome.

Register map
~~~~~~~~~~~~

Every register is 32 bits, and fields not listed read 0.

======== ============ ========= ======= ================================================
Address  Register     Bits      Reset   Function
======== ============ ========= ======= ================================================
0x00     ID           31:0      --      0x42460100 + ``SLOTS_PER_PART``, read only
0x01     CTRL         0         0       ``S2_EN``: stage-two mode
\                     1         1       ``CLAMP``: partition outputs clamped
\                     2         0       ``PART_RST``: hold the partitions in reset
0x02     S1_CFG       9:0       1023    ``LINE_LEN_M1``, line length minus 1
\                     19:16     0       ``S1_SHIFT``
0x03     S2_CFG       1:0       0       ``LINES``: 0, 1, 2 give L = 1, 2, 4; 3 gives 4
                                        and reads 3
\                     17:8      63      ``POINTS_M1``, N minus 1; under 63 reads as 63
\                     28:24     0       ``S2_SHIFT``
0x04     FOCUS        9:0       0       ``F``, focal depth in samples
0x05     STATUS       0         0       ``OVERRUN``, sticky, write 1 to clear
\                     1         0       ``FIFO_OVF``, sticky, write 1 to clear
\                     2         0       ``SHORT_LINE``, sticky, write 1 to clear
\                     3         0       ``ABORT``, sticky, write 1 to clear
\                     4         0       ``PSUM_ERR``, sticky, write 1 to clear: a
                                        running partition's ``psum_valid`` or
                                        ``psum_last`` was out of step
\                     8         0       ``S2_BUSY``, read only, 1 from the start of a
                                        schedule until its last point or its closing
                                        beat is issued, which is before that beat
                                        leaves
\                     9         0       ``PGOOD``, synchronized ``sa_pgood``, read only
\                     10        1       ``PART_IN_RESET``, read only
0x06     SKIP_COUNT   15:0      0       overruns, the emissions that start while a
                                        schedule runs; saturates; any write clears it
0x07     BIST_CTRL    0         0       write 1: start BIST; reads 1 while the top's
                                        engine runs
\                     1         0       ``TOP_DONE``
\                     5:2       0       ``PART_DONE``, one bit per partition
0x08     BIST_FAIL    7:0       0       top macro ``k`` (lane ``k``) failed
\                     8+pS+s    0       partition ``p``, local slot ``s`` failed
0x09     EMISSION     15:0      0       stage-two emission number ``e`` of the latest
                                        emission, 0 after a clear, read only
0x10+q   OFFSET       8i+7:8i   0       ``off[4q+i]``, q = 0..7
0x18+q   APOD         8i+7:8i   0       ``a[4q+i]``, q = 0..7
0x40+2i  TABLE_A      10:0      0       entry ``i`` PATH
\                     27:16     0       entry ``i`` REM
0x41+2i  TABLE_B      7:0       0       entry ``i`` WEIGHT
\                     25:16     0       entry ``i`` BAND
======== ============ ========= ======= ================================================

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

============================ =================================================
Register                     Takes effect
============================ =================================================
``S1_CFG.LINE_LEN_M1``       at the next emission start
``S1_SHIFT``, OFFSET, APOD   on the next sample; a write during a line changes
                             that line from a sample that is not specified,
                             and each sample is formed entirely with the old
                             or entirely with the new value
``CTRL.S2_EN``               at the next emission start; setting it clears the
                             slots at once, clearing it aborts a schedule
``CLAMP``, ``PART_RST``      at once
``S2_CFG``, ``FOCUS``        at the next schedule start
TABLE                        at the setup of each image line, which reads the
                             entries a little before the line; write the table
                             only while ``S2_BUSY`` is 0
``BIST_CTRL``                at once, see Memory BIST
============================ =================================================

Memory BIST
-----------

Writing 1 to ``BIST_CTRL`` bit 0 starts a March C- test on all eight macros
of the top and on every macro of each partition that is out of reset,
through the macros' own BIST ports at the core clock. The test writes and
reads every word with all-zero and all-one data, then sets ``TOP_DONE`` and
each ``PART_DONE``, and reports each failing macro in ``BIST_FAIL``.

Call ``s`` the core cycle in which the write takes effect, which is the
first cycle in which bit 0 reads 1. Bit 0 reads 1 up to cycle
``s + 2,566``, and a write of 1 in that time is ignored. ``TOP_DONE`` and
the top's bits of ``BIST_FAIL`` read 0 from cycle ``s + 1``, and
``TOP_DONE`` rises in cycle ``s + 2,567``, when those bits show the result.
Each partition gets ``bist_start`` in cycle ``s + 1`` and runs as stated
under Partition ports, so its ``PART_DONE`` and its bits of ``BIST_FAIL``
read 0 from cycle ``s + 3``, and its ``PART_DONE`` rises in cycle
``s + 2,569``.

The test overwrites the memories, so start it with no emission in progress
and ``S2_EN`` clear, and keep ``S2_EN`` clear until it ends. It clears the
slots. The lane macros take no functional access while the test runs
(Memory test and idle time), so the samples of an emission that is in
progress then are not specified. A partition's result reaches the top
through its clamps, so open them before the test (``CLAMP`` resets to 1).
While a partition's clamps are closed its ``PART_DONE`` and its bits of
``BIST_FAIL`` read 0.

Memory and clock activity
-------------------------

The memory macros and the clock tree draw most of the block's dynamic
power, and a handheld probe's budget rests on them. The block therefore
accesses a macro only when a result needs the word, and every unit with an
idle state stops its clock while it has nothing in flight. The rules below
hold at the pins of the macros, so you can count a workload's accesses from
its settings and samples alone. The reference model gives these counts for
every test case, and the testbench compares them with what the macros see.

Lane memories
~~~~~~~~~~~~~

Each lane holds four channels in its 256x48 macro. For every word ``t`` of an
emission that stage one takes (``t < len``), in either mode, each lane writes
the word once at address ``t mod 256``, and then reads its channels ``c`` in
the four cycles that follow, one a cycle and channel 0 first. A channel is read only when
``t >= off[c]``, because below its offset the word was not written in this
line and its product is forced to 0 without a read. A lane reads at no other
time, and the zero sample that closes an early end causes no access.

A line of ``len`` words therefore costs ``8 len`` writes and

.. code-block:: text

   sum over t = 0..len-1 of  (number of channels c with off[c] <= t)

reads over the eight lanes, which is ``32 len`` when every offset is 0.

Slot memories
~~~~~~~~~~~~~

In stage-two mode every word of a line is written once into its slot, the
last one with ``A_BM`` masking the unused samples, so a line of ``s`` stored
samples (``len``, or the samples and the zero sample of an early end) costs
``ceil(s / 4)`` writes. Apart from a core reset, the write inputs of a
partition (``wr_slot``, ``wr_addr``, ``wr_data``, ``wr_mask``, ``wr_last``)
change only in a cycle in which its ``wr_en`` is high, and the partition
passes them on to its macros in the same way. Apart from the clearing and reloading of the input
registers around a partition reset, the data pins (``A_DIN``, ``A_BM``) of
a partition's macros change only together with a write into that
partition, so a line written into one partition does not toggle the long
write bus and the data pins of the other three.

A slot reads its macro only for points of image lines for which it is in
the active set. An inactive slot, the slot being written and every slot of
a partition in reset read nothing. The slot keeps a window of up to two
consecutive words of its line, and for each point it needs word
``k = floor(m / 4) mod 256`` and the word after it:

- If the window holds words ``k`` and ``k + 1``, there is no read.
- Otherwise there is exactly one read. If the window holds word ``k``, the
  slot reads word ``k + 1`` and the window then holds ``k`` and ``k + 1``.
  If it does not, the slot reads word ``k`` and the window then holds ``k``
  alone.

A write into the slot and a BIST start empty the window. A line start does
not, and no word is read ahead of the point that needs it. A point in the
depth band or outside the line reads like any other, because the window
must be full again by the first point after the focus at which the slot
contributes (Contribution above). Where the index rises by at most one
sample a point, a slot therefore reads once for each word of samples that
its points pass over, about one point in four, plus up to two reads after
each jump of the index, at a line start and at the focus. A slot never
reads more than once a point.

Memory test and idle time
~~~~~~~~~~~~~~~~~~~~~~~~~

A BIST run makes ten accesses to every word of every macro it tests, as
March C- prescribes, so 2,560 a macro and 61,440 for the 24 macros with
every partition out of reset. It makes them through the test ports and
makes no functional access.

The SRAM allows no read, write or write-through on the clock edges next to
a change of ``A_BIST_EN``, and the block keeps that rule at every lane and
slot macro. A macro samples its pins on each rising edge of ``clk``, and
the edge of cycle ``c`` is the one that ends cycle ``c``. A change of
``A_BIST_EN`` lies between two consecutive edges that sample different
values of it, the last edge before the change and the first edge after it.
On both of these edges, where ``A_BIST_EN`` rises and where it falls,
``A_MEN`` and ``A_BIST_MEN`` are sampled 0. Each edge next to a change at
which either pin is sampled 1 counts as one break for that macro. With
``test_mode`` low there is no break from the first reset on, whatever the
inputs do, except for the reset case below.

A test places the edges as follows, with ``s`` as under Memory BIST and
``k`` the cycle of ``bist_start`` at the partition's pins. While ``A_MEN``
is held at 0, an access that a lane or slot would make is not made.

================================ =========================== ===========================
Edges of cycles                  Lane macros                 Slot macros
================================ =========================== ===========================
``A_MEN`` held at 0              ``s + 1`` to ``s + 2,566``  ``k + 2`` to ``k + 2,567``
``A_BIST_EN`` sampled 1          ``s + 2`` to ``s + 2,565``  ``k + 3`` to ``k + 2,566``
``A_BIST_MEN`` 1 (test access)   ``s + 3`` to ``s + 2,562``  ``k + 4`` to ``k + 2,563``
================================ =========================== ===========================

``A_BIST_EN`` and ``A_BIST_MEN`` are 0 on every other edge.

A reset that stops a running test clears its engine asynchronously, so
``A_BIST_EN`` falls between two edges without warning. For the lane macros
this reset is ``rst_n``, and for the slot macros it is the partition's
``rst_n``, which a core reset also asserts. The first edge after the fall
keeps the rule, because no edge has passed since the reset, so every
register that drives ``A_MEN`` and ``A_BIST_MEN`` still holds its reset
value and both pins are 0. The last edge before the fall breaks the rule
when the test made an access on it.
That break, with ``A_BIST_MEN`` sampled 1 and ``A_MEN`` 0, is the only one
the block makes, and it occurs only when a reset stops a test in its
accesses, at most once for each macro and reset. No result depends on that
access:

- The reset discards the test's result, and ``TOP_DONE``, ``bist_done``
  and the failure bits read 0 until another test ends.
- A stopped test leaves every word of the macros it tested unspecified in
  any case.
- After a partition reset every slot is empty and contributes 0 until its
  line is written again (Partition reset).
- After a core reset stage one reads only words of the emission in
  progress, which starts after the reset (Sample capture). A lane reads
  channel ``c`` of word ``t`` only when ``t >= off[c]``, from word
  ``t - off[c]`` of the same emission. The lane wrote that word earlier in
  the emission, and no later word has overwritten it, because ``off[c]``
  is at most 255.

The level is idle when no schedule runs and its last beat has left, no BIST
runs, and stage one has taken no ADC word for 64 core cycles. While it is
idle no macro is accessed and no data pin of a slot macro changes.

The clock gates sit inside the units, so their enables cannot be seen at
any port and are not specified here.

Power control and clamps
------------------------

``sa_pgood`` is synchronized to ``clk``. The partitions' reset is held
while ``rst_n`` is asserted, while the synchronized power good is low, for
32 core cycles after it rises, and while ``CTRL.PART_RST`` is 1. A core
reset also resets the power-good synchronizer, so the partitions stay in
reset until 32 core cycles after the synchronized power good rises again,
about 35 core cycles after the core leaves reset. The clamps close when
``CTRL.CLAMP`` is 1 or the synchronized power good is low, and are open in
``test_mode``. A closed clamp drives every partition output to 0 inside
the top.

``CLAMP`` resets to 1, so after every core reset you open the clamps by
writing ``CTRL``. The power sequence is:

1. Clear ``S2_EN``. A schedule that still runs is aborted as in Overrun and
   aborts.
2. Write ``CTRL`` with ``CLAMP = 1`` and ``PART_RST = 1``.
3. The power IC removes VDD_SA and lowers ``sa_pgood``. Stage one keeps
   working in stage-one mode.
4. VDD_SA returns and ``sa_pgood`` rises. After 32 core cycles the
   partition reset follows ``PART_RST``.
5. Write ``CTRL`` with ``CLAMP = 0``, ``PART_RST = 0``, then set ``S2_EN``.

Resets
------

Each reset is asserted asynchronously and released synchronously in its
own domain: the domain leaves reset on the second rising edge of its own
clock after the pin rises, and inputs sampled on those two edges are
ignored. The first access that is accepted after a reset is therefore the
one sampled on the third rising edge after the pin rises. Hold each reset
for at least 4 cycles of its own clock. A reset of one
domain alone has these effects:

=============== ==============================================================
Reset           Effect
=============== ==============================================================
``rst_n``       All core-domain state, registers included, returns to its
                reset value and the partitions go into reset. The output
                FIFO empties and ``m_axis_tvalid`` is low. Samples are
                ignored until the next emission start, and ADC words are
                taken again as Sample capture states. Ring requests are
                sent, dropped or answered as Frames states.
``adc_rst_n``   Capture stops. A line in progress ends as an early end
                (Line samples above). A word captured on the last
                ``adc_clk`` edge before the reset may be lost. If that word
                was the emission's only word, there is no emission: no
                sample, no ``SHORT_LINE`` and no emission number. Every
                earlier word is delivered. No sample is invented.
``ring_rst_n``  The shift register clears and ``ring_out`` is 0. A request
                in flight is dropped and its response is lost. A write has
                no effect if the ring reset comes less than 2 core cycles
                after its update edge, and stays in effect if it comes more
                than 3 core cycles after it; in between either. A
                synchronizer that resolves late moves either bound by up to
                one core cycle. Registers keep their values.
=============== ==============================================================

A reset on either side of a crossing never creates a transfer, and a
transfer is delivered whole or not at all. No transfer is taken while its
sender or its receiver is in reset, except a ring answer that the core
formed before ``rst_n`` was asserted, which still reaches the ring. While
``rst_n`` is asserted ``m_axis_tready`` is ignored, and while
``adc_rst_n`` or ``ring_rst_n`` is asserted its domain's inputs are
ignored.

At power-up every domain's state is unknown until its reset, so assert all
three resets before you release ``rst_n``. A ring domain that has not been
reset can send requests that the core takes.

In ``test_mode`` every reset comes straight from its pin.

Partition ports
---------------

Every partition port is on its north edge. Data inputs are registered
beside their pins, and outputs come from registers.

=========================== ======= ==================================================
Port                        Dir     Function
=========================== ======= ==================================================
``clk``, ``rst_n``          in      core clock, partition reset (not registered)
``test_mode``, ``scan_en``  in      scan controls (not registered)
``scan_in``/``scan_out``    in/out  ``PART_CHAINS`` chains
``wr_en``                   in      write one word
``wr_slot[2:0]``            in      local slot
``wr_addr[7:0]``            in      word address
``wr_data[63:0]``           in      four samples
``wr_mask[3:0]``            in      sample ``j`` is written when bit ``j`` is 1
``wr_last``                 in      the line's last word: the slot's line length
                                    becomes ``4 wr_addr + (ones in wr_mask)``
``setup_valid``             in      load one slot's start state for its next line
``setup_slot[2:0]``         in      local slot
``setup_data[51:0]``        in      ``{active, BAND, WEIGHT, REM, PATH, F}``
``pt_valid``                in      one point
``pt_line_start``           in      the first point of a line (depth 0)
``pt_line_end``             in      the last point of a line
``psum_valid``              out     ``PSUM_LATENCY`` (14) cycles after ``pt_valid``
``psum_last``               out     with the point of ``pt_line_end``
``psum_data[31:0]``         out     sum of the slots' contributions
``bist_start``              in      one-cycle pulse
``bist_done``               out     1 from the end of a test to the next start
``bist_fail[S-1:0]``        out     one bit per slot, valid while ``bist_done``
                                    is 1
=========================== ======= ==================================================

Cycles at these ports are counted in rising edges of ``clk``. An input is
in cycle ``k`` when the rising edge that ends cycle ``k`` samples it, and
an output changes at the start of its cycle. ``wr_slot`` and
``setup_slot`` must be below ``S``.

A setup for a slot must arrive after the ``pt_line_start`` of the line
before the one it serves and at least 40 cycles before the
``pt_line_start`` of its own line. A later setup for the same slot
replaces an earlier one. Points normally run back to back, in lines of at
least 64 points, but ``pt_valid`` may be low inside a line, and the delay
generator steps only on points. ``pt_line_start`` and ``pt_line_end`` are
read only with ``pt_valid``.

``psum_last`` is 1 only together with ``psum_valid``. ``psum_data`` is
defined only with ``psum_valid``, and after a reset (see Partition reset).

A write to a slot at the pins in cycle ``w``, or a ``bist_start``, removes
the slot from every point at the pins in cycle ``w - 6`` or later. Points
up to cycle ``w - 7`` contain its previous data. The slot stays out for
the rest of the current line, and a later line contains it again only if
a setup for the slot arrives at the pins after cycle ``w``. A setup in the
same cycle as a write to its slot therefore leaves the slot out.

A ``bist_start`` in cycle ``k`` starts a memory test when no test runs.
``bist_done`` falls in cycle ``k + 2`` and rises in cycle ``k + 2,568``,
when ``bist_fail`` shows the result: bit ``s`` is 1 when a read of slot
``s`` differed from the March C- pattern, so with sound memories it stays
0. A ``bist_start`` in cycles ``k + 1`` to ``k + 2,566`` is ignored. Send
no write and no setup in those cycles. The slot macros take no functional
access then (Memory test and idle time), so a write in that time is not
stored. Points may run, and every slot contributes 0 to them. The test
overwrites every word, so write each line again before you use the slot.

Partition reset
~~~~~~~~~~~~~~~

The partition has no reset synchronizer. ``rst_n`` clears every partition
register asynchronously as soon as it falls. It must rise within 2.5 ns
after a rising edge of ``clk``, which holds when the top drives it from a
register in the ``clk`` domain (in ``test_mode`` the top's ``rst_n`` pin
drives it directly). Hold it low for at least one core cycle (5.88 ns).
No clock edge is needed while it is low, because nothing in the partition
is cleared by a clock.

While ``rst_n`` is low every input is ignored. The outputs read as
follows:

=============== ================ ===============================================
Output          While ``rst_n``  After ``rst_n`` rises
                is low
=============== ================ ===============================================
``psum_valid``  0                0 until the first point accepted after the
                                 reset, ``PSUM_LATENCY`` cycles after it
``psum_last``   0                0 until that point, then as stated above
``psum_data``   0                0 until that point
``bist_done``   0                0 until a test started after the reset ends
``bist_fail``   0                0 until that test ends
=============== ================ ===============================================

Points in flight when ``rst_n`` falls are lost, and none of them appears at
the outputs after it rises. A test that is running stops, and ``bist_done``
stays 0 until you start another one. Memory test and idle time gives the
one edge at which this may break the rule on changing ``A_BIST_EN``.

The first rising edge of ``clk`` after ``rst_n`` rises takes every input.
A write, setup, point or ``bist_start`` in the cycle in which ``rst_n``
rises therefore takes effect as in any later cycle.

After the reset every slot is empty:

- Its line length is 0, so it contributes 0 to every point, whatever its
  memory holds, until a word with ``wr_last`` is written into it. Words
  written without ``wr_last`` do not make a line.
- It has no start state, so it contributes only to a line for which a
  setup with ``active`` set has arrived since the reset.

A setup counts only for a slot that holds a line, and a write to the slot
cancels it. After a reset you therefore write a slot's line, ending with
its ``wr_last`` word, and then send its setup. A setup that arrives before
that last word, even one that marks the slot active, adds nothing.

The reset does not clear the memories, and every word keeps its contents
through it, except a word written on the last rising edge before
``rst_n`` falls and every word of a test that the reset stopped. Those
words hold values that are not specified until they are written again.
