Power attempts of release 1.1
=============================

Release 1.0 drew 69.38 mW in the sustained workload, 10.68 mW in each
partition (``runs/power_baseline.rst``). The goals are at most 59.0 mW for
the block and 9.6 mW for each partition. Every figure below is sign-off's
``power_mw`` (workload activity on the routed netlist, extracted
parasitics, slow corner) or a table of ``make power-breakdown`` on the
same build. Three attempts were made, each on the result of the one
before.

Attempt 1: gate the register banks
----------------------------------

The baseline showed where the clock reached flops that hold still. The
register file ``u_regs`` had 1,945 flops that change at most once in the
whole workload and drew 9.65 mW, with 3.12 mW more in its own clock
buffers. In the partition, the capture and window registers of each slot
changed in under 1.8 % of the cycles but were clocked in every cycle the
slot was busy, and the 167 pin registers ran free.

Commits ``10f1ee7`` and ``7d72ade`` put every bank that loads once a write,
a line, a schedule, a setup or a read behind its own ``bf_clock_gate``,
with the bank's load condition as the enable in place of a hold
multiplexer. The top gained 98 gates (89 of them in the register file, one
for each ring address and table half-entry) and the partition 26. Each
gate opens while the reset of its registers is asserted, because a
simulation that starts with the reset already low clears a register only
on a clock edge. The register file's reset values failed the bench ring
run without that rule. Gates in front of the three words that have no
reset (the ring answer, the ADC word and the FIFO entries) stay shut in
reset, since those words must keep their value through a core reset.
Without that exception the bench resets run read the ID register where it
expected FOCUS.

The layout was rebuilt with the settings of release 1.0 and judged by
``signoff run --only power`` on each routed level:

=================== ============= ============= =====================
Figure              Release 1.0   Attempt 1     Run
=================== ============= ============= =====================
Partition           10.68 mW      7.01 mW       ``7d72ade``, sign-off
Top's own cells     26.65 mW      12.67 mW      ``7d72ade``, sign-off
Block               69.38 mW      40.72 mW      the two figures summed
=================== ============= ============= =====================

The top's run with ``--only`` did not take the partitions' power from
their report, so the block figure is the top's own 12.67 mW plus four
times 7.01 mW. In the partition, the flops fell from 6.29 to 4.08 mW and
the clock tree from 3.58 to 2.07 mW. The gated banks now pulse in 0.4 %
(pin registers) to 6.1 % (capture and window) of the cycles. In the top,
``u_regs`` fell from 9.65 to 0.06 mW and the clock tree from 7.38 to about
4.0 mW.

Both goals were met by this attempt alone. The two that follow cut the
clock trees and mend a fault that the first clean run found.

Attempt 2: clock trees for power
--------------------------------

With the banks gated, the clock tree was a third of the partition's power.
Its leaves were drive-8 buffers and the level above drive-16. The trees
were rebuilt with different cell choices on the placed databases of
attempt 1 and judged at the tree stage by ``make clock-power-LEVEL``
(``runs/clock_tree_power.rst``). Drive-2 leaves and no drive-16 cells in
the partition took its tree from 2.11 to 1.82 mW at the tree stage and cut
its latency by 0.3 ns. Drive-2 leaves with drive 16 kept for the trunk
took the top's tree from 3.93 to 3.26 mW. Both went in at ``3debc4c``.

A clean ``make signoff`` of ``37dba4a`` then gave:

=================== ============= ============= =============
Figure              Attempt 1     Attempt 2     Change
=================== ============= ============= =============
Partition           7.012 mW      6.681 mW      -0.331 mW
  flops             4.079 mW      4.036 mW
  clock tree        2.070 mW      1.788 mW      -14 %
Top's own cells     12.669 mW     12.021 mW     -0.648 mW
Block               40.72 mW      38.75 mW
=================== ============= ============= =============

The partition passed its whole sign-off in that run (SIGNOFF PASS, setup
+0.238 ns, hold +0.116 ns). The top's gate-level bist run passed at every
seed, so the tool row that release 1.0 listed for it no longer fails.

Attempt 3: keep the clamps
--------------------------

The same run failed the top's ``sa_off`` timing, because its constraints,
which now find the partition clamps by their ``bf_clamp`` instances, found
59 of 188::

   Error: constraints/bf_top.tcl:39: sa_off: 59 clamp enable pins found, 188 expected

The routed top had lost 129 clamps between placement and global routing.
The timing repair after the clock tree reported "Rebuilt 224 cones of
logic", and 129 clamps were among the gates it rewrote (which cells took
their place was not traced). Release 1.0 had kept its clamps by chance. The isolation of the
power intent must stay a plain AND gate, so ``flow/place.tcl`` now sets
``dont_touch`` on the 188 clamps after the port buffers are placed and
stops on any other count (``45087de``). A first try set it at the
floorplan, which kept the port buffers off the 32 clamped scan outputs, and
sign-off's electrical check failed on them. After the change the routed
top holds all 188 clamps, and ``signoff run --only slack,electrical``
passed with setup +0.177 ns and hold +0.090 ns in every mode.

A clean ``make signoff`` of ``fa74f0d`` then signed off both levels
(SIGNOFF PASS, no pending row), with every script of the run passing:

=================== ============= ============= =============
Figure              Release 1.0   ``fa74f0d``   Change
=================== ============= ============= =============
Partition           10.682 mW     6.681 mW      -37 %
  flops             6.292 mW      4.036 mW
  clock tree        3.580 mW      1.788 mW
Top's own cells     26.654 mW     11.969 mW     -55 %
  flops             16.392 mW     5.588 mW
  clock tree        7.376 mW      3.378 mW
Block               69.384 mW     38.695 mW     -44 %
=================== ============= ============= =============

Its timing models showed the cost of the top's drive-2 leaves (stream
outputs 0.58 ns later than in release 1.0), so the top's tree went to
drive-4 leaves at ``76a039e`` (``runs/clock_tree_power.rst``). The release
run of that layout is ``runs/release_1.1.rst``.

What was not checked
--------------------

Power was judged at the slow corner only, with activity from a run
without cell delays, so glitch power is left out. The shares of load are
averages over the whole workload run, setup and ring traffic included.
