Gate-level bist run of the routed top
=====================================

Sign-off's gate-level check runs every bench run on the synthesized and on
the routed netlist of a level, from three random two-state starts (seeds 1
to 3) and from all ones. At the top one of these 96 runs fails, the bist run
on the routed netlist from seed 3. It was run again on the final layout with
the sign-off command of this machine (1.6d), first before the activity
checks of the testbench landed and then with them::

   signoff run signoff/bf_top.toml --only gatesim -j 4 --out build/so_gatesim_top
   signoff run signoff/bf_top.toml --only gatesim -j 4 --out build/so_gatesim_top2

Both runs were made on the layouts that ``make test`` built at commit
``7eb2e24``, the second with the testbench of ``1aa9ff3``. They gave the
same result, which the release run of ``runs/release_1.0.rst`` repeats.

========================= ======== ======== ======== ========
bist run                  seed 1   seed 2   seed 3   all ones
========================= ======== ======== ======== ========
synthesized netlist       pass     pass     pass     pass
routed netlist            pass     pass     fail     pass
========================= ======== ======== ======== ========

Every other run passes from every start on both netlists.

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 249 s
         fail final/test=bist: fails from seed3: BENCH FAIL bist: register 07 reads 00000010,
         expected 00000000 under mask ffffffff (at 17813000 ns, core cycle 2762)
   BENCH FAIL bist: register 08 reads 00010000, expected 00000000 under mask ffffffff (at 22013000 ns, core cycle 3413)
   BENCH FAIL bist: register 08 reads 000f0000, expected 00000000 under mask ffffffff (at 68213000 ns, core cycle 10575)

Cause
-----

The simulation that the check builds (``gatesim/final/build.log.cmd``)
holds the routed netlist of ``bf_top`` and, as the sign-off command does for
a hardened block at the top, the RTL of ``bf_part`` for the four
partitions. Each flip-flop of the netlist is modelled with a clear at power
on (``posedge so_power_on`` in the sensitivity list of the generated model),
so a netlist register whose reset is low at time zero is cleared even
without a falling edge. The partition's RTL has no such event. Its
asynchronous clears act only on a falling edge of ``rst_n`` or at a clock
edge while ``rst_n`` is low.

The partitions' ``rst_n`` comes from a register of ``bf_power_ctl`` that
resets to 0. In seed 3 of the routed netlist that register starts at 0, so
``rst_n`` of the partitions is low from time zero and never falls. Partition
registers whose gated clock stays off during the reset, the BIST engine's
among them, then keep their random start values. Partition 2 starts with
its ``done`` set, so ``BIST_CTRL`` reads 0x10 after the reset, and with one
``fail`` bit set, so ``BIST_FAIL`` reads 0x00010000. Its first test then
reports all four slots as failing. The other registers of that partition
were not traced one by one, so the last step rests on the same uncleared
start and was not followed further.

In silicon an asynchronous clear acts on its level, and so does the
four-state simulation, in which every register starts unknown. The same
test on both routed netlists from an unknown start passes
(``make bist-four-state``), and it fails when it is given a wrong
expected result. The seeds in which the partition reset register starts
at 1, and the all-ones start, pass, as does seed 3 on the synthesized
netlist, whose registers draw other start values.

The row stays in ``signoff/pending`` as a fault of the sign-off command,
with ``make bist-four-state`` standing in for it.

Not checked
-----------

No run was made with more seeds than the four of the check. The design was
not changed to give the partition reset a falling edge at time zero, since
that would work round the simulation rather than change the silicon.

Release 1.1
-----------

Release 1.1 changed the clock gates for power, and each gate now passes
the clock while the reset of its registers is asserted (the bench's
register reset values need it, ``runs/power_attempts.rst``). The
partition registers behind a gate then see clock edges while the partition
reset is low, so the RTL's clear acts in seed 3 too. In the clean run of
``37dba4a`` sign-off's gatesim passed all 24 items at the top, bist
included, and noted that nothing failed under the pending row. The row was
removed, and ``signoff/pending`` is empty.
