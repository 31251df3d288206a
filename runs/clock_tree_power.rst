Clock-tree power
================

After the register banks were gated, the clock trees were the next
largest power of both levels that the layout decides. Each tree was
rebuilt on the same placed database with different cell choices and
judged at the tree stage by ``make clock-power-LEVEL``
(``flow/clock_power.tcl``). That script reads the stage's database with
placement parasitics, annotates every pin with the activity of the last
sign-off power run of the same netlist (the workload on the routed
netlist), lets the tree's new cells take the activity of the nets that
drive them, and sums the power of the tree's cells, the clock gates and
the flops at the slow corner.

The estimate was first compared with sign-off on release 1.0's partition.
At the tree stage it gave 3.65 mW for the 542 tree cells, and sign-off's
power check of the routed partition gave 3.58 mW for the same tree. On the
gated partition of commit ``7d72ade`` it gave 2.11 mW against sign-off's
2.07 mW, so tree changes of 5 % or more can be judged before routing.

Partition
---------

The runs started from ``build/bf_part/6_place.odb`` of commit ``7d72ade``,
with the tree settings of release 1.0 (leaf clusters of 8, buffers at most
400 um apart, skew bound 0.15 ns) and only the cell choice changed. The
activity came from the sign-off power run of that commit's routed
partition (7.01 mW).

================================ ====== ========= ============= ======== ======= ======
Cells (``-buf_list``, leaf)      Cells  Tree (mW) Latency (ns)  Skew     Setup   Hold
                                                                (ps)     (ns)    buffers
================================ ====== ========= ============= ======== ======= ======
default (leaves drive 8, drive   596    2.112     1.76 - 1.86   98       +0.226  108
16 above)
drives 1 to 8                    646    2.060     1.51 - 1.62   111      +0.240  88
default, clusters of 30 um       1,585  2.135     1.70 - 1.81   111      +0.210  115
drives 1 to 8, slew aim 0.2 ns   635    2.132     1.77 - 1.85   83       +0.307  110
drives 1 to 8, drive-2 leaves    712    1.913     1.58 - 1.65   67       +0.248  114
drives 2 and 4                   809    1.889     2.12 - 2.22   101      +0.240  183
drives 1 to 8, drive-1 leaves    1,226  1.801     1.70 - 1.81   111      +0.248  79
**drives 2 to 8, drive-2 leaves** 726   **1.822** 1.45 - 1.57   122      +0.301  136
================================ ====== ========= ============= ======== ======= ======

The default tree drives every leaf cluster of 8 flops with a drive-8
buffer and the levels above with drive-16 buffers. Their internal power
dominates the tree, while a cluster of 8 flops and about 40 um of wire
needs no more than a drive-2 buffer for a slew of 160 ps. A tighter
cluster diameter only added buffers, and a lower slew aim made the builder
choose larger cells. Drive-1 leaves saved as much but needed 1,226 cells
and gave 0.2 ns edges at the flops. The chosen tree (bold) has the
shortest latency, which the top's paths into the partition also gain, and
its skew stays within the 0.15 ns bound. It saves 0.29 mW, 14 % of the
tree, in each partition.

Top
---

The runs started from ``build/bf_top/6_place.odb`` of commit ``7d72ade``
with the partition views of that commit, and the activity of the sign-off
power run of that routed top.

===================================== ====== ========= ============= ======= ======
Cells (``-buf_list``, leaf)           Cells  Tree (mW) Latency (ns)  Setup   Hold
                                                                     (ns)    buffers
===================================== ====== ========= ============= ======= ======
default (inverters at the leaves)     1,446  3.931     0.71 - 2.48   +0.309  836
drives 2 to 8, drive-2 leaves         1,892  3.278     1.34 - 3.19   +0.368  1,021
**drives 2 to 16, drive-2 leaves**    1,871  **3.264** 1.18 - 3.12   +0.382  729
===================================== ====== ========= ============= ======= ======

The latency spread at the top includes the partitions' clock pins, whose
own tree the top balances against, so the figure is not a skew between
registers. The drive-16 cells are kept for the trunk, which crosses the 3
mm die. The drive-2 choice went in at ``3debc4c``.

The clean run of ``fa74f0d`` then showed its cost. The timing models of
the routed top gave the stream outputs at 4.11 ns after the clock edge at
the port, against 3.53 ns in release 1.0, because the registers now see
the clock later. The trees were built again on the placed top of that run,
with its partition views (whose own tree is now 0.3 ns shorter) and its
workload activity:

===================================== ====== ========= ============= ======= ======
Cells (``-buf_list``, leaf)           Cells  Tree (mW) Latency (ns)  Setup   Hold
                                                                     (ns)    buffers
===================================== ====== ========= ============= ======= ======
default (inverters at the leaves)     1,461  4.006     0.92 - 2.51   +0.101  902
drives 2 to 16, drive-2 leaves        1,891  3.242     1.25 - 2.80   +0.278  835
drives 2 to 16, drive-4 leaves        1,672  3.545     1.12 - 2.71   +0.416  747
**drives 4 to 16, drive-4 leaves**    1,699  **3.679** 0.94 - 2.48   +0.367  688
===================================== ====== ========= ============= ======= ======

Drive-2 leaves make the tree 0.3 ns later than the default, and every port
arc of the timing models carries that delay to the chip. Drive-4 leaves
with drives 4 to 16 keep the default's latency, save 0.33 mW (8 % of the
tree), and need the fewest hold buffers, so the top uses them from
``76a039e``. The 0.44 mW more that drive-2 leaves would save is 1 % of the
block's power.

Where the gates sit
-------------------

Every gate is a cell of the netlist, placed next to the flops it feeds,
and the tree builder balances each gated branch against the rest of the
tree. In the partition the builder reports that the clock reaches the
gates about 1 ns before the last flop (CTS-0927), so the gates stand near
the root of their branches and every buffer behind a gate stops with it.
The clustering of the flops behind one gate was left to the placer, which
keeps a bank together because its flops share the gate and their data
bus. Neither point was changed by a script.

Result
------

The partition's choice went into its layout settings (``cts_buffers`` and
``cts_leaf_buffer`` in ``settings.tcl``) at ``3debc4c``, the top's at
``76a039e``. The routed figures are in ``runs/power_attempts.rst`` and
``runs/release_1.1.rst``.
