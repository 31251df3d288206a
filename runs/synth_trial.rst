Trial synthesis at full size
============================

Both levels were synthesized at full size (``SLOTS_PER_PART`` = 4) from a
clean export of commit ``86a9fc1``, at the slow corner with the functional
constraints of each level::

   git archive 86a9fc1 | tar -x -C CHECKOUT
   cd CHECKOUT && make synth-part synth-top THREADS=4

Each netlist was then proved equal to its RTL by the equivalence targets
that the tool layer gives for each level.

At the top, ``bf_part`` is a black box without timing arcs, so paths into
and out of the partitions were not timed. Logic cells count every cell but
buffers, ties, SRAM macros and the partition boxes. The standard-cell area
leaves the macros out.

Results
-------

========================== =========== ========== ===================
Figure                     ``bf_part`` ``bf_top`` Plan
========================== =========== ========== ===================
all cells                  20,951      28,290
SRAM macros                4           8          4 and 8
buffers and ties           781         2,011
logic cells                20,166      26,267     22,000 and 28,000
flip-flops                 3,778       6,278
clock gates                6           53
clamp AND gates            0           188
standard-cell area (um2)   344,786     510,172    350,000 (partition)
estimated setup slack (ns) +0.09       +0.19
equivalence with RTL       proved      proved
========================== =========== ========== ===================

The slack is the synthesis tool's estimate of the layout at 6.45 ns. Its
own timing with ideal clocks and wires by fan-out alone reads -1.54 ns in the
partition and -0.71 ns in the top, before any buffering. The latest paths
are the weight product of a slot (``product_low`` to ``contribution``) and
the accumulator of a stage-one lane (``sum``).

Each slot holds 881 flip-flops, and the pin registers, the BIST engine and
the slot sum hold the other 254 of the partition.

Slots per partition
-------------------

Four slots per partition give 20,166 logic cells, 8 % under the plan. The
standard cells take 344,786 um2, 98.5 % of the 350,000 um2 that the
partition outline leaves at 66 % utilization. That budget counts placed
cells, and scan flip-flops (about 15 um2 more each, 57,000 um2 in all) and
the clock tree and repair buffers still have to be added, so the partition
will come out above 66 %.

A fifth slot adds about 4,700 logic cells, 80,000 um2 of standard cells
and a fifth 256x64 macro strip 118.78 um wide, which does not fit in a
740 um partition. ``SLOTS_PER_PART`` = 4 is kept. The area margin of the
partition is the open point of this run, and the layout must show how far
utilization rises.

Not checked
-----------

The partition paths at the top, the partition port budgets against the
top's own paths, and the clamp paths in ``sa_off`` wait for the partition's
timing view. The equivalence jobs run with registers free, and the top's
job has ``control_rule: off``, so glitches and crossings are left to the
sign-off command.
