SRAM clock skew for 5.88 ns
===========================

At 5.88 ns the read of every SRAM misses without skew, because its clock to
``A_DOUT`` takes most of the period. The clock tree stage (``flow/cts.tcl``)
now sets a latency on each SRAM's clock pins and on its capture registers,
which the tree builder builds as skew (``-latency_as_skew``) and then
removes. The settings of each level hold the plan:

========= ============== ============ ========= ==================
Level     SRAMs          Clock pins   Capture   Capture registers
========= ============== ============ ========= ==================
bf_part   4 x 256x64     0.3 ns early 0.4 ns    256 (``capture``)
                                      late
bf_top    8 x 256x48     0.3 ns early 0.4 ns    384 (``captured``)
                                      late
========= ============== ============ ========= ==================

The runs below were made in the working tree on the 5.88 ns constraints of
``e9f15b5``, with the clock tree settings that each row names. Figures
without a sign-off run are the flow's own extraction at the ECO stage
(``11_eco``), at the slow corner for setup and the fast corner for hold.

Runs
----

Partition without skew. The read path misses:

.. code-block:: text

   Startpoint: g_slot[0].u_slot.u_sram.u_macro
   Endpoint: g_slot[0].u_slot.capture[8]$_DFF_PN0_
     1.527  clock network delay (propagated)
     5.515  7.042 ^ g_slot[0].u_slot.u_sram.u_macro/A_DOUT[8]
     0.147  7.189 ^ rebuffer8450/X (sg13g2_buf_16)
     1.531  capture clock network delay, 0.077 reconvergence pessimism
    -0.316  library setup time
    -0.229  slack (VIOLATED)

The macro's inputs had room: the worst setup path into ``A_ADDR`` had
+0.411 ns, into ``A_MEN`` +0.727 ns, and every path out of the capture
registers at least +2.034 ns. So the capture registers were moved later
first.

Capture registers 0.45 ns late: +0.032 ns. The tree builder moved the whole
tree 0.4 ns later (latency 1.95 to 2.48 ns, against 1.54 to 1.76 without
skew), and the 5 % derates on that longer tree took back part of the skew.

Capture registers 0.7 ns late: +0.191 ns in the flow, but sign-off's clocks
check failed:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 66 s
     fail port_skew/func/slow_1p08V_125C/clk: 0.69994 ns (at most 0.5),
       g_slot[3].u_slot.capture[33]$_DFF_PN0_/CLK at 2.765, mean 2.065;
       256 of 3192 port registers over

Every one of the 3,192 registers lies on the path of the ``rst_n`` port,
so each must stay within 0.5 ns of the mean clock arrival. The SRAM's own
clock pins are no register, so the skew was split: the SRAMs 0.3 ns ahead
of the tree and the capture registers 0.4 ns after it. The partition then
gave +0.219 ns in the flow, with the tree at 1.45 to 2.15 ns, and
sign-off's slack, electrical and clocks checks passed (``--only`` run):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 34 s
   PASS  slack        36 of 36 items passed, 34 s
   PASS  clocks       10 of 10 items passed, 67 s
   figures: period_ns=5.88 setup_slack_ns=0.2491 hold_slack_ns=0.066192
   port_skew_ns 0.392, clock_latency_ns 1.724, clock_skew_ns 0.473

The top took the same split at once. A first top run with only its capture
registers 0.5 ns late missed at -0.249 ns on ``scan_in[12]`` into
``u_part0``, under the functional scan budget of 3.2 ns, which the
constraints then derived from the tester's use of the ports (2.0 ns,
specification, Scan port budgets). With the split and that budget the top
gave +0.189 ns in the flow, and sign-off's slack, electrical and clocks
checks passed with +0.130 ns setup and +0.098 ns hold. Flat timing of both
levels gave +0.154 ns setup at the slow corner and +0.063 ns hold at the
fast one.

======================== ======= ======= ======= ======================
Run                      Setup   Hold    Area    Note
                         (ns)    (ns)    (um2)
======================== ======= ======= ======= ======================
partition, no skew       -0.229  +0.059  742451  read path
partition, capture 0.45  +0.032  +0.085  749040  tree 0.4 ns later
partition, capture 0.7   +0.191  +0.077  750504  sign-off port skew
                                                 0.700 ns
partition, split         +0.219  +0.063  745921  sign-off +0.249 /
0.3 / 0.4                                        +0.066
top, capture 0.5,        -0.249  +0.100  5632961 ``scan_in`` under the
scan budget 3.2                                  3.2 ns budget
top, split 0.3 / 0.4,    +0.189  +0.101  5612843 sign-off +0.130 /
scan budget 2.0                                  +0.098
======================== ======= ======= ======= ======================

Release build
-------------

``make sram-paths`` reports, for each level and corner, the late clock
arrival at every SRAM and the mean at its capture registers, and the worst
read, capture and SRAM input paths, on the flow's extraction of the
routed level. The release record gives its figures for the release build.
