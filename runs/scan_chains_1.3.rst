Scan chains of release 1.3
==========================

Up to release 1.2.1 the top had 12 chains of its own, and the layout flow
shared them among its three clock domains for the shortest longest chain.
The ``clk`` domain's 5,761 flops then filled ten chains of 577, above the
figure of about 500 in the specification, and a pattern took 577 x 40 ns =
23.1 us to shift. Release 1.3 may add ports, so the top now has 14 chains
and ``scan_in`` and ``scan_out`` have 46 bits. The partitions' chains stay
on bits 12 to 43, and the two new chains take bits 44 and 45. The top's
settings list the bits of each clock domain, so that ``adc_clk`` keeps bit
0, ``ring_clk`` bit 11 and ``clk`` bits 1 to 10, and the stitch fails when
the list and its chains disagree.

The run was ``make route-top`` on the sources of commit ``44225cd``,
followed by ``make floorplan-check`` and the scan shift of each routed
level. The stitch step of the top wrote::

   scan: chain 0 on adc_clk, 390 flops, scan_in[0] to scan_out[0]
   scan: chain 1 on clk, 481 flops, scan_in[1] to scan_out[1]
   ...
   scan: chain 11 on clk, 481 flops, scan_in[44] to scan_out[44]
   scan: chain 12 on clk, 470 flops, scan_in[45] to scan_out[45]
   scan: chain 13 on ring_clk, 124 flops, scan_in[11] to scan_out[11]

The partition was rebuilt from unchanged inputs and its routed DEF has
release 1.2's digest (``93ab4bda``), so its eight chains of 399 and 397
flops are those of release 1.2. The routed top's digest is ``ddf08312``,
and a second build from the same sources gave the same digest.

Results
-------

============================== ================= =================
Figure                         Release 1.2.1     This run
============================== ================= =================
top chains                     12                14
scan bits                      44                46
``clk`` chains                 10 of 577 and 568 11 of 481, one of
                                                 470
longest chain                  577               481
shift of one pattern at 25 MHz 23.1 us           19.2 us
top setup and hold slack (ECO  +0.393, +0.092 ns +0.412, +0.095 ns
stage, flow extraction)
router DRC, antenna nets       0, 0              0, 0
============================== ================= =================

``make scan-shift`` traced and shifted every chain of both routed
netlists, with 0 wrong bits::

   scan-chains: 19035 of 19035 scan flops on chains, longest chain 481, 0 inverted
   scan-shift: bf_top, 46 chains (0 inverted), longest 481 flops, shifting 1026 bits at 40 ns
   scan-shift: chain 44, 481 flops, 545 bits compared, 0 wrong
   scan-shift: chain 45, 470 flops, 556 bits compared, 0 wrong
   scan-shift: PASS (bf_top netlist, seed 1)
   scan-shift: PASS (bf_part netlist, seed 1)

``make equiv-top-routed`` proved the routed, stitched top equal to the
RTL with ``scan_en`` held low. ``make floorplan-check`` passed both levels. It walks every chain and
fails one that mixes clocks, ends on a synchronizer's first stage, holds
more than 500 flops or sits on a bit that the settings do not give its
clock. The hand-off constraints written from the routed top give the new
ports their clock and delays in all three modes: 46 ``scan_in`` delays in
each of ``func``, ``sa_off`` and ``shift``, and 46, 14 and 46 ``scan_out``
delays (in ``sa_off`` the clamps hold the partitions' 32 scan outputs at 0,
as in release 1.2, which gave 44, 12 and 44).

Checks seen to fail
-------------------

With the settings' chain limit at 480, the floorplan check failed on the
eleven chains of 481::

   FAIL bf_top: the chain from scan_in[44] holds 481 flops, more than 480
   bf_top floorplan check: 11 failures

With ``clk`` and ``ring_clk`` given each other's bits 11 and 45 in the
settings, the check on the routed top failed::

   FAIL bf_top: the ring_clk chain from scan_in[11] is not on one of the ports that the settings give ring_clk
   FAIL bf_top: the clk chain from scan_in[45] is not on one of the ports that the settings give clk

With bit 45 moved from ``clk`` to ``ring_clk`` in the settings, the stitch
stopped on a copy of the placed top::

   scan: clk has more chains than the 11 ports that the settings list

Not checked
-----------

- No sign-off run was made on this layout. ``signoff run --only
  lock,design`` fails on ``bench/runs: 13 runs (at most 12)``, which
  the bench's thirteenth run brought before this change and which a clean
  copy of the preceding commit shows as well.
- Every ``clk`` chain holds 481 flops except the easternmost, which takes
  the remaining 470, because the stitch cuts strips of equal size from the
  west.
- No test patterns were generated. The port arcs of the new timing models
  moved with the new placement and were compared with the routed netlist
  only by ``make handoff-check``.

The memory test change of release 1.3 was merged after this run and adds
two flops to the ``clk`` domain of each level (its engine's enable and
opening registers). The release run therefore stitched 5,763 ``clk`` flops
at the top, eleven chains of 481 and one of 472, and 3,192 in each
partition, eight chains of 399 (``runs/release_1.3.rst``).
