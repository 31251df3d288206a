Top clock tree bound
====================

The clock tree of ``bf_top`` was built on the placed top of the placement
trial (``build/bf_top/6_place.odb`` from commit ``c7fa9ad``), with leaf
clusters of 8 sinks for the IHP fanout limit. Only the skew bound and the
buffer distance changed between runs. Each run read the placed partition
view, whose clock pin has no insertion delay yet. Latency and skew are the tree builder's own
figures for ``clk`` (5,765 sinks) at the slow corner with placement
parasitics.

The first tree, with a 0.15 ns bound, was 41 levels deep::

   [INFO CTS-0901]  Latency 4995.1 - 5060.4 ps, skew 65.3 ps, ... wire 150456 um
   [INFO CTS-0017]     Max level of the clock tree: 41.

The builder balanced every sink to the slowest branch across the 3 mm die
and then kept 336 ps in reserve for routing, so it padded all other
branches. A latency of most of the 6.45 ns period costs every path that
leaves the common trunk 5 % of it as derate, and after setup repair the
partition scan outputs still missed by 0.31 ns. Without a bound the
builder spent skew on the data paths instead (1.09 ns), which is more than
the port registers may spread.

============================== ======== ============== =========
Skew bound, buffer distance    Levels   Latency (ns)   Skew (ns)
============================== ======== ============== =========
0.15 ns, 151 um                35 - 41  4.99 - 5.06    0.07
0.3 ns, 300 um                 18 - 20  2.85 - 3.08    0.24
0.4 ns, 160 um                 up to 30 2.48 - 2.71    0.23
0.4 ns, 800 um                 up to 11 1.59 - 1.96    0.37
0.4 ns, builder's own          6 - 11   1.52 - 1.95    0.43
none, builder's own            3 - 12   0.88 - 1.97    1.09
============================== ======== ============== =========

Short buffer distances deepen the tree as much as a tight bound does,
because the trunk from the east-edge clock pin to the west partitions is
cut into short hops. With 0.4 ns and 800 um, setup and hold repair after
the tree closed the placed top::

   bound 0.15 ns, 151 um:  setup -0.306 ns (scan_out[16]), hold +0.10 ns, 880 hold buffers
   bound 0.4 ns, 800 um:   setup +0.16 ns, hold +0.10 ns, 357 hold buffers

The top now builds its tree with a 0.4 ns bound and tree buffers up to
800 um apart (``cts_max_skew`` and ``cts_buffer_distance`` in the top's
settings). The ``adc_clk`` and ``ring_clk`` trees came out at 4 and
5 levels with under 25 ps of skew in every run.

Not checked here: the port registers' spread against the sign-off bar,
which needs the routed partition views, since their clock insertion delay
moves the partitions' clock pins earlier in the tree.
