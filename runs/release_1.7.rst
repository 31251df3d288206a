Release 1.7
===========

Release 1.7 mends three faults of the top's RTL, found at the top-level
ports of release 1.6, and lays both levels out again from the mended RTL.
The partition's RTL, the outline, every pin, the supplies, the power
sequence's steps, the floorplan, the clock trunk and the flow's settings
are those of release 1.6. The partition's layout came out the same as
release 1.6's (DEF digest ``3fd31baeae34adfa...``). The three faults:

- A ring write of ``OFFSET``, ``APOD`` or ``S1_SHIFT`` during a line could
  give one sample two settings. The lanes read each channel's offset at
  its read step and its weight at the operand register, over four cycles
  each, and the lane sum formed its rounding term and its shift from
  ``S1_SHIFT`` one cycle apart. In a line of weights 1 on channels 4 to 7
  holding 1, 4, 16 and 64, a write of 2 to ``APOD[1]`` gave a sample of
  165 where 85 or 170 were legal.
- An ADC reset 2.25 to 3.5 core cycles after the edge that captured a
  line's last word appended a one-beat line of 0 and set
  ``STATUS.SHORT_LINE``. In the cycle in which ``bf_s1_ctrl`` took the last
  word with the sender reset already seen, ``early_end`` used the line
  state from before that take.
- The core took the ADC reset and the ring reset as data from their reset
  synchronizers, which assert asynchronously, and cleared the sample
  toggle's synchronizer and reference asynchronously; the ring domain
  took the core reset the same way. Flops that took such a reset as data
  could see it on different edges, and the split states invent a line,
  lose a line's end, run the last ring request again or form a sample from
  the previous word.

Repair
------

- Settings. The register file holds a ring write of ``OFFSET`` or ``APOD``
  for at most 4 core cycles while a sample reads that register: offsets in
  the issue cycle and steps 1 to 3 of lane 0, weights while lane 0's reads
  are one stage before the operand register. A read-back of a held write
  answers with the written word. ``S1_SHIFT`` is stored with each sample's
  tag at its issue, and the lane sum takes the rounding term and the shift
  from it.
- Early end. An end counts as early only if the line is still open after
  this cycle's take (``line_open`` in ``bf_s1_ctrl``).
- Reset crossings. Each reset of another domain passes its reset
  synchronizer and then a two-flop ``bf_sync`` before it is used as data;
  the asynchronous copies reset nothing but the ring's answer toggle. The
  sample toggle and the ring request toggle pass four stages, two more
  than the reset copies, so the toggle that a reset clears never arrives
  first, and the ring's refill guard is 5 core cycles. The sample toggle's
  stages, its reference and the synchronized copies have no reset.

The first version of the settings repair took the offsets and weights
into a register in every lane at each issue and carried each weight along
its read. It added 724 flops to the core domain, and the floorplan check
failed on the routed top: the 12 ``clk`` chains held 542 flops each, over
the 500 of the scan plan. More chains would have added scan ports, so the
writes are held in the register file instead, which adds about 30 flops.
The first version of the crossings used three toggle stages; the review
below showed a case that needs four.

Tests
-----

Each new test was seen to fail on the RTL before the repair (commit
``3290f05``) and passes on the release.

- Settings (testbench, run ``s1_lines``). Four stage-one lines in which one
  ring write a frame switches ``APOD[1]``, ``OFFSET[1]`` or ``S1_SHIFT``
  between two values, with channel data for which a mixed sample differs
  from both legal values, and ``adc_clk`` moved a little each frame so that
  the writes land in every cycle of a sample. Every sample must follow the
  interface's formula under one setting, the setting must change once a
  write, and each write's response must carry the written word. Before
  the repair, seed 1::

     BENCH FAIL s1_lines: APOD[1] line: 2 samples formed with parts of both settings
     BENCH FAIL s1_lines: OFFSET[1] line: 2 samples formed with parts of both settings
     BENCH FAIL s1_lines: S1_SHIFT line: 2 samples formed with parts of both settings

  With the read-back multiplexer of the repair made to return the stored
  word while a write is held, 6 of the 12 ``OFFSET`` and ``APOD`` writes
  fail on their responses.
- Early end (testbench, run ``resets``). ``adc_rst_n`` 0 to 6 core cycles
  after the edge that captured word 7 of an 8-word line, in quarter
  cycles, with ``adc_valid`` falling or staying high; only samples 0 to 7,
  or 0 to 6 and a zero sample with ``SHORT_LINE``, are legal. Before the
  repair the trials from 2.50 to 3.50 cycles failed::

     BENCH FAIL resets: adc_rst_n 2.50 core cycles after word 7 of 8: 9 beats f274 ff80 0964 f62a 0be4 fdd4 188b 01bb last 0000 last, where samples 0 to 7, or 0 to 6 and a zero sample, are legal

- Reset skew (``make reset-skew``, ``tests/reset_skew``). Two copies of
  the top on the same stimulus; the reset under test falls in copy A
  0.2 ns before a core edge and in copy B one cycle later, and right after
  that edge chosen flops of A take B's values, as if the reset reached
  them one edge late. Sign-off's testbench may not reach into the design,
  so this bench stands beside it. Before the repair four of six trials
  failed::

     reset-skew: FAIL a3: emission 1: 37 beats 257 258 259 ... 544 (TLAST), expected the zero sample of an early end last
     reset-skew: FAIL a4: emission 2: 1 beat 0 (TLAST), expected a whole line of 32 samples
     reset-skew: FAIL b: STATUS answered 10500000200, expected SHORT_LINE still set, so an earlier request ran again
     reset-skew: FAIL c: emission 1: sample 4 is 260, expected 261 from its own word (6 beats 257 258 259 ... 0 (TLAST))

  On the release every injection changes nothing and every trial is
  legal, at seeds 1 to 8.

The port timing that the crossings moved is restated in the interface and
checked by the testbench's ``resets`` and ``reset_all`` runs: a request is
dropped if ``rst_n`` comes less than 5 core cycles after its update edge
and answered if it comes more than 9 (release 1.6: 3 and 7), the first
request that takes effect after a core reset updates on the fifth ring
edge after ``rst_n`` rises (third), and a word captured more than four core
cycles before ``rst_n`` rises is ignored (two). A write whose ring reset
comes x core cycles after its update edge, swept over seeds 1 to 12 on the
RTL: never in effect up to 2.00, in 5 and 11 of 12 at 2.25 and 2.50, always
from 2.75.

The four-state check (``make xcheck``) asserted each reset at its own
clock's next falling edge, so on the routed top of the repair ``rst_n``
ended before ``ring_rst_n`` was asserted, and the core took an unknown
request from a ring domain not yet reset: 2,906 unknown values, the clamp
enable first. Release 1.6 passed the same sequence only because its
refill guard's two values shared a bit. The check now asserts all three
resets together and releases each after its own minimum length, and the
interface tells you to do the same at power-up.

Review
------

The repair was reviewed by working pin changes edge by edge against the
RTL (Brachiumo-BF design review, J1 to J7). Its findings and what
followed:

- J1, J2, J6: figures that did not follow the RTL (when the ring stops
  sending around a short core reset, the ring-reset bounds of a write with
  a late synchronizer, the write delay of the integration notes) are
  restated.
- J3: the ring's copy of the core reset was reset with the ring and held
  off requests on the third and fourth ring edges after a ring reset; it
  now has no reset.
- J4: a reset copy slower than the cleared toggle, with its first stage
  late, let the toggle arrive first with three stages; four stages
  followed.
- J5: the scan stitch and the floorplan check did not see the new
  synchronizers' first stages. ``first_stage`` now follows a mux's data
  inputs to an asynchronous port. On a copy of the routed top with
  ``scan_out[1]`` moved to the Q of ``u_adc_capture.u_sender_sync.stage[0]``
  the check failed with "the chain from scan_in[8] ends on a
  synchronizer's first stage"; the old ``first_stage`` named only the
  broken chain.
- J7: the power-up order, above.

Layout trials
-------------

Each trial took the top through the whole flow in a working copy
(``make route-top``, under two minutes). Slacks are the flow's own at the
ECO stage.

=========================== ======== ========= ======== ========================================
Trial                       Setup    Hold      Cells    Outcome
=========================== ======== ========= ======== ========================================
three stages, lane          +0.367   +0.089    23,957   crossings check passed; superseded by
registers (``cb3cb34``)                                 the review
four stages, lane           +0.398   +0.085    (not     floorplan check failed: 12 chains of 542
registers                                      kept)    flops, over 500
four stages, writes held    +0.324   +0.095    23,284   every project check passed; released
(``8f8d599``)
=========================== ======== ========= ======== ========================================

Release run
-----------

The release was built and judged in one run from a clean clone of commit
``e93628b``, placed where the sign-off command finds the locked limits::

   git clone REPOSITORY rel && cd rel
   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/bf_part.toml --release
   signoff run signoff/bf_top.toml --release
   make release-images trunk-images
   make glitch-power
   make ir-drop-imaging

``make signoff`` took 49 minutes and exited 0, with every project script of
the run passing (power breakdown, flat timing, SRAM paths, clock
arrivals, IR drop, unknown-state and power-cycle runs on the RTL and the
routed netlists, BIST fault and four-state runs, trunk check and trunk
window, scan shift on both routed netlists, floorplan and spare checks,
the hand-off set and its check). ``--record`` renewed ``runs/signoff.csv``,
because the top's cell count and area moved by more than the record
check's 2 %. Both levels gave SIGNOFF PASS at 5.88 ns in every mode with
the lock present, and the release bars passed on the same build (9 and
15 minutes)::

   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's worst setup path at sign-off is the ring's answer path::

   setup/func/slow_1p08V_125C  0.10421 ns (at least 0), u_regs.read_addr[0]$_DFF_PP0_/Q to u_ring.answer_hold[19]$_DFF_P_/D

DEF digests: top ``build/bf_top/final.def`` ``0c8e36ca0cc60c0e...``
(``0c8e36ca0cc60c0ecc1256e46824d8173fe439d12ad6d524c841353434b7bc25``),
partition ``3fd31baeae34adfa...``, as in release 1.6. The trial build of the
same commit in a working copy gave the same top digest.

``make glitch-power`` stopped on the first try, since its arrival walk
met the new synchronizers' inputs, which come through ``bf_reset_sync``'s
test mux::

   glitch: FAIL, u_adc_capture.u_sender_sync.stage[0]$_DFF_P_/D is reached through _34055_ (sg13g2_mux2_1)

``tests/glitch/glitch.py`` now follows such a mux by the input that
``test_mode`` low selects (commit ``d98c9c3``), and the run was repeated on
the release build with that script (40 minutes), and ``make
ir-drop-imaging`` followed it. Registers and ports of the runs with and
without delays were equal in all 1,845 cycles of the window, with no
timing violation::

   glitch: registers and ports equal in every sample of the window
   glitch: block 118.959 mW without delays, 132.432 mW with them, glitch power 13.473 mW
   VDD            2.58       0.00       2.58      21.60  ok
   VDD_SA         1.90       3.60       5.50      21.60  ok

Figures
-------

Release 1.6's figures are its release run's. Its top was laid out again
from ``c1d7d8a`` in a working copy (the same DEF digest, ``e63bc86a...``)
and its power read by sign-off in the same window, against release 1.7's
partition report, whose layout is release 1.6's (top's own cells
34.699 mW, as in release 1.6's record).

=========================================== ============ ============
Figure                                      Release 1.6  Release 1.7
=========================================== ============ ============
Setup, partition / top / flat (ns)          +0.332 /     +0.332 /
                                            +0.325 /     +0.104 /
                                            +0.322       +0.322
Hold, partition / top / flat fast (ns)      +0.091 /     +0.091 /
                                            +0.102 /     +0.097 /
                                            +0.081       +0.081
Hold into lane SRAM inputs, fast (ns)       +0.104       +0.099
SRAM leads, lanes (ns)                      0.87 to 0.96 0.79 to 0.99
Clock latency, top (ns)                     2.536        2.563
Clock skew, top (ns)                        0.480        0.348
Block power in the window (mW)              119.827      120.431
Top's own cells (mW)                        34.699       35.303
Clock trees, block (mW)                     23.466       23.729
Outside the trees, block (mW)               96.361       96.702
IR drop at sign-off, top (%)                0.188        0.191
``make ir-drop``, VDD / VDD_SA (mV)         2.38 / 4.99  2.43 / 4.99
Glitch runs, without / with delays (mW)     118.376 /    118.959 /
                                            131.898      132.432
Glitch power (mW)                           13.521       13.473
``make ir-drop-imaging``, VDD / VDD_SA (mV) 2.53 / 5.50  2.58 / 5.50
Synthesized cells, top                      23,179       23,272
Cell area, top (um2)                        666,288      668,866
Longest scan chain, top (flops)             481          483
Flops behind a clock gate, top              89.2 %       89.1 %
Port arcs, model against netlist (ps)       6            8
Bench runs at sign-off, top (s)             78           79
=========================================== ============ ============

The top's power by unit, release 1.6's rebuilt top against release 1.7,
from sign-off's instance tables (mW): lane sum 1.860 to 1.958, register
file 0.213 to 0.272, ring 0.114 to 0.145, sample capture 1.083 to 1.105,
lanes 17.898 to 17.906, cells without a unit name (clock tree and repair
buffers) 10.896 to 11.304; the clock trees alone rose 0.263 mW. Power
outside the trees is 0.297 mW over the base of release 1.6's targets,
which this release does not meet; the block stays under the base and the
goal.

Mutant survivors of the release run are those of release 1.6 at both
levels, with no new one; coverage of the top is 99.53 % of lines and
97.59 % of branches.

Not checked
-----------

- The testbench's ``aborts`` case counts exactly 576 slot writes, and at
  bench seeds 4 and 6 the count is 575: the last write of the emission
  before the ``sa_pgood`` cut lands after the partition reset at those
  phases. Sign-off runs seed 1. The case's figure was not changed.
- ``make reset-skew`` models one flop late by one edge, not metastability.
  The review's late-resolution cases were worked by hand.
- The trunk's routes were not compared with their ``7_trunk`` routes in
  this build, and no stability run was made, since the partition is
  release 1.6's.
- DRC density was not checked.
