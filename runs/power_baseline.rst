Power baseline of release 1.0
=============================

Release 1.0 draws 69.38 mW in the sustained workload at the slow corner
(1.08 V, 125 C), of which each partition takes 10.68 mW. The power goals of
release 1.1 are at most 59.0 mW for the block and 9.6 mW for each
partition, so the block must lose 10.4 mW and each partition 1.08 mW. This
record breaks the release figures down by unit, cell class and register
bank, and every later attempt is compared with it by the same script.

The figures come from a clean ``make signoff`` of commit ``00b2a6d``. The
breakdown was made from that build's sign-off power tables, workload
activity and routed layouts::

   make power-breakdown
   make power-breakdown POWER_OUTPUT=runs/power_baseline.txt POWER_ARGS="--banks 10 --commit 00b2a6d"

The first command writes the whole breakdown to
``build/power/breakdown.txt``. The second wrote ``power_baseline.txt``
beside this record, which is the same output with the first ten register
banks of each level. The script checks that the instances of each level
add up to its sign-off ``power_mw`` within 0.005 mW::

   power-breakdown: bf_part: instances add up to 10.682 mW, sign-off power_mw 10.682
   power-breakdown: bf_top: instances add up to 69.384 mW, sign-off power_mw 69.384
   power-breakdown: PASS, tables written to build/power/breakdown.txt

How cells are counted
---------------------

A cell belongs to the unit named by the generate scopes and the first
module instance at the head of its flat name, so ``g_lane[3].u_lane.sum[4]``
is in ``g_lane[*].u_lane`` and ``g_slot[2].u_slot.u_delay.path[0]`` in
``g_slot[*].u_slot``. Copies of a generate loop share one row, and the four
partitions share the row ``u_part*``. Clamps, clock gates, memories and
synchronizers belong to the scope that holds their wrapper, so the port
clamps and bus gates of the top are in ``g_port[*]``. Registers of the
level's own module, such as the partition pin registers, are in the row
named after the level.

Cells without an RTL name (synthesized logic, repair and hold buffers and
the clock tree) are given to the unit whose named cells they feed, found by
following their output nets forward. A cell that feeds several units goes
to ``logic, shared`` or, for a clock buffer, ``clock tree, shared``.
Clock-tree buffers are found from the layout alone: the clock pin of every
flop, clock gate, macro and partition is traced back through buffers and
inverters to a clock gate or a clock port, and every cell passed on the way
counts as clock tree. The cells found this way are exactly the tree
builder's ``clkbuf_*`` cells at both levels.

The top's power table lists each ``bf_part`` instance with no power. Its
sign-off counts each partition with the power of the partition's own run
("each bf_part counts with the 10.68 mW of its own run"), and the script
does the same.

Where the power goes
--------------------

Flops and the clock tree take 63.3 mW, 91 % of the block. The
combinational logic takes 4.2 mW and the 24 memories 1.7 mW.

============ ======== ======== ======== ========
Class        bf_part  bf_top   bf_top   Block
             mW       mW       cells    mW
============ ======== ======== ======== ========
Flops        6.292    16.392   6,275    41.56
Clock tree   3.580    7.376    1,178    21.70
Clock gates  0.016    0.109    53       0.17
Macros       0.077    1.434    8        1.74
Logic        0.717    1.343    29,185   4.21
Partitions            42.729   4
Total        10.682   69.384            69.38
============ ======== ======== ======== ========

The block column adds four partitions to the cells of the top. The classes
match the split of the sign-off reports at both levels: clock tree and
clock gates add up to ``clock_power_mw`` (3.596 and 7.485 mW), and the
flops equal ``sequential_power_mw`` (6.292 and 16.392 mW).

Top level
~~~~~~~~~

============================ ====== ====== ========= ======= =======
Unit                         Flops  Gated  Flops mW  Clock   Total
                                                     tree mW mW
============================ ====== ====== ========= ======= =======
``u_regs``                   1,945  0 %    9.648     3.117   12.774
``g_lane[*].u_lane`` (8)     1,240  100 %  2.932     0.841   6.103
``clock tree, shared``                               2.472   2.472
``u_s1_sum``                 308    100 %  0.640     0.192   0.919
``u_s2_seq``                 237    37 %   0.746     0.082   0.835
``u_adc_capture``            780    49 %   0.567     0.181   0.810
``u_out``                    586    93 %   0.358     0.154   0.680
Top, all units               6,275  54 %   16.392    7.376   26.654
============================ ====== ====== ========= ======= =======

The register file ``u_regs`` dominates the top. Its 1,945 flops are clocked
in every cycle and none is behind a clock gate, so they cost 9.65 mW, and
the 258 clock buffers that feed them alone cost another 3.12 mW: 12.77 mW,
18.4 % of the block. Its six largest banks (``table_rem``, ``table_path``,
``table_band``, ``offset_word``, ``apod_word`` and ``table_weight``, 1,824
flops and 9.06 mW) are written over the ring before imaging and hold still
through it. Each of their bits changes at most once in the whole workload
run, when the ring loads it.

Of the top's 7.38 mW of clock tree, 2.47 mW is the shared trunk, which
feeds several units. The lanes' trees take 0.84 mW and the ADC capture's
0.18 mW. The 2,868 free-running top flops take 12.06 mW in all, so outside
``u_regs`` there are 923 flops and 2.41 mW, spread over
``u_adc_capture.held_data`` on ``adc_clk`` and many small banks of the
sequencer, the ring and stage-one control.

Partition
~~~~~~~~~

====================== ====== ====== ========= ======= =======
Unit                   Flops  Gated  Flops mW  Clock   Total
                                               tree mW mW
====================== ====== ====== ========= ======= =======
``g_slot[*].u_slot``   2,936  100 %  5.354     2.670   8.755
``bf_part``            231    28 %   0.937     0.714   1.679
``clock tree, shared``                         0.197   0.197
``u_bist``             23     100 %  0.001     0.000   0.001
Partition              3,190  95 %   6.292     3.580   10.682
====================== ====== ====== ========= ======= =======

In each partition the four slots take 8.76 mW. Every slot flop is behind
its slot's clock gate, which pulses in 30.4 % of the workload's cycles,
those with a point issued or in flight. Most of the slot's registers change
far less often than that: the capture and window registers (768 flops,
1.30 mW) in under 1.8 % of cycles, the interpolation and weighting stages
in 5 to 6 %, and only the delay generator in 26 to 30 %. A slot flop costs
1.82 uW on average, against 4.72 uW for a free-running pin register.

The partition's own module holds the pin registers. Its 167 free-running
flops (``wr_data_pin``, ``setup_data_pin``, ``flight_*`` and the one-bit
strobes) take 0.79 mW and change in under 0.7 % of cycles. With the gated
sum registers and its clock buffers the module takes 1.68 mW.

Register banks
~~~~~~~~~~~~~~

The bank tables give, for each register bank, the share of cycles in which
it loads. For a bank behind a clock gate that is the share of cycles in
which its gate pulses (the gate output's transitions over the clock port's
transitions). For a free-running bank the clock share is 1, and the table
gives beside it the largest share of cycles in which one of its bits
changes (Q transitions over clock cycles), which is only a lower bound of
how often it takes new data. The first rows of the top's table:

=========================== ====== ===== ===== ======== =========
Bank                        Copies Flops mW    Pulses % Changes %
=========================== ====== ===== ===== ======== =========
``u_out.g_entry[*].beat``   32     544   0.125 0.94     0.29
``u_regs.table_rem``        1      384   1.909 100      0.00
``u_adc_capture.word_data`` 1      384   0.194 4.06     2.13
``u_regs.table_path``       1      352   1.716 100      0.00
``u_adc_capture.held_data`` 1      384   0.329 100      16.49
``u_regs.table_band``       1      320   1.596 100      0.00
=========================== ====== ===== ===== ======== =========

``held_data`` runs on ``adc_clk``, and its shares are of ADC cycles. The
table is sorted by flops times one less the load share, so gated banks that
already seldom pulse stand beside the free-running ones. Compare the mW
column: the gated output FIFO beats cost 0.13 mW for 544 flops, while
``u_regs.table_rem`` costs 1.91 mW for 384.

A check that fails
------------------

The script was run once on a copy of the partition's power table without
its ``switching_w`` column, with the partition's report and layout copied
beside it under ``build/``. The excerpt comes from a rerun of the same
check in the working tree of release 1.5, on a partition sign-off run's
table::

   cut -f 1-3,5,6 PARTITION_RUN/power/instances.tsv > build/power_missing/bf_part/power/instances.tsv
   python3 flow/power_breakdown.py --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
     --level bf_part build/power_missing/bf_part build/power_missing/final.def --output build/power_missing/breakdown.txt

It printed the following and exited with 1, writing no tables::

   power-breakdown: reading 2 abstracts
   power-breakdown: bf_part: reading build/power_missing/bf_part/report.json
   power-breakdown: bf_part: reading build/power_missing/bf_part/power/instances.tsv
   power-breakdown: FAIL, build/power_missing/bf_part/power/instances.tsv has no column switching_w (header: instance cell internal_w leakage_w total_w)

Not checked
-----------

- The activity comes from the workload's zero-delay simulation, so glitch
  power is left out, as the sign-off report notes.
- Every share is an average over the whole workload run (89,017 core
  cycles), ring loading and the first emissions included. Shares during
  imaging alone were not taken.
- A free-running bank's change share is a lower bound of its load share,
  because a load of an unchanged value is not seen. The enables of the
  synthesized enable flops were not read.
- The top counts each partition with the power of the partition's own
  sign-off run, so the top's breakdown does not see how its own workload
  drives the partitions.
- Only the slow corner was broken down.
