Placement trial
===============

Both levels were placed from the first full-size netlists of synthesis, with
the layout flow at commit 2e06b25, by ``make place-part place-top``. Timing
is the slow corner with the functional constraints (5 % derate, 0.2 ns setup
uncertainty), ideal clocks and placement parasitics. The top reads the
partition as a block, through an abstract and a timing view written from
the placed partition (``make part-views``), so its figures are estimates.
Nothing here is routed or has a clock tree.

Results
-------

========================== ============ ============ ============
Figure                     bf_part      bf_top       Target
========================== ============ ============ ============
Outline (um)               739.2 x 1478 3129.6 x 2234 740 x 1480,
                                                     3130 x 2236
Cells placed               23,747       34,575
Standard-cell area (um2)   420,719      648,178
Utilization at floorplan   65.9 %       78.1 %       66 % (part)
Utilization after scan     71.0 %       79.4 %
Utilization placed         72.6 %       79.9 %
Scan chains (flops)        8 (467-473)  12 (126-575)
WNS placed (ns)            +0.465       -0.031       -0.32
TNS placed (ns)            0            -0.031
========================== ============ ============ ============

Top utilization counts the partitions and the lane macros, which take
4.94 mm2 of the 6.99 mm2 core. The top's chains are one on ``ring_clk``
(126 flops), one on ``adc_clk`` (390) and ten on ``clk`` (570 to 575). The
partitions' own chains pass the top as wires.

Partition
---------

The worst endpoints are the captures of the SRAM outputs and the weight
product, all met::

   g_slot[0].u_slot.contribution[27]$_DFF_PN0_/D   5.88   5.42   0.47 (MET)
   g_slot[2].u_slot.capture[34]$_DFF_PN0_/D        5.92   5.42   0.50 (MET)
   g_slot[2].u_slot.capture[55]$_DFF_PN0_/D        5.92   5.42   0.50 (MET)

The read path starts with 5.55 ns of clock to ``A_DOUT`` at the slow corner
with the derate, so the capture registers in the logic columns keep about
0.5 ns. For the RTL this confirms that no logic may sit between ``A_DOUT``
and the capture register. The weight multiply into ``contribution`` is the
longest path in logic and has the same margin.

Utilization misses the 66 % target. The synthesized netlist fits it
(65.9 %), but the swap to scan flops adds 54,800 um2 and the repair and tie
cells another 18,000 um2. The area budget of the plan leaves no room for
scan, so either the outline grows or the partition logic shrinks by about
6 % of the core. The floorplan check fails on this figure.

Top
---

The first placement missed the target::

   Startpoint: g_lane[4].u_lane.u_sram.u_macro
   Endpoint: g_lane[4].u_lane.captured[6]$_DFF_P_
      5.55 ^ g_lane[4].u_lane.u_sram.u_macro/A_DOUT[6]
      5.70 ^ max_cap6586/X (sg13g2_buf_8)
      5.91 ^ max_cap6587/X (sg13g2_buf_16)
      6.18 ^ rebuffer6987/X (sg13g2_buf_16)
     -0.38   slack (VIOLATED)

The placer had pulled the capture registers of the upper lane row towards
their loads in the band channel, so their read nets crossed the channel.
Every register whose D is an SRAM output is now started beside its pin
before the timing-driven placement (256 in the partition, 384 in the top),
which keeps the read nets short at both levels.

============================== ============ ============
Run                            bf_part WNS  bf_top WNS
============================== ============ ============
First placement                +0.372       -0.402
With setup repair              +0.494       -0.379
Captures started at the pins   +0.465       -0.031
============================== ============ ============

The remaining endpoints below the target are scan outputs of ``u_part0``::

   scan_out[16] (output)                  3.05   3.08   -0.03 (VIOLATED)
   scan_out[17] (output)                  3.05   2.87    0.18 (MET)

In the functional mode the top's constraints give the scan outputs the
AXI4-Stream budget, and ``u_part0`` lies 3 mm from the east edge. These
ports carry data only in shift, so their functional budget belongs in the
constraints, not the layout. Inside the top the worst paths are the
stage-one product (``g_lane[0].u_lane.product[19]``, +0.16 ns) and the
sequencer's credit count (``u_s2_seq.in_flight[5]``, +0.24 ns).

Floorplan check
---------------

``make floorplan-check`` passes on the top and fails on the partition for
utilization (72.6 % against 63 % to 69 %). To see that it catches a
misplaced pin, ``psum_valid`` was moved to the east edge of a copy of the
placed partition::

   FAIL bf_part: pin psum_valid is on the east edge, not the north edge

A copy of the top with ``g_lane[4]`` mirrored failed on the turned macro and
on 1,017 cells under its keep-out.

Not checked
-----------

The grids were checked for connection only; static IR drop waits for
routing and power figures. Hold, the clock trees and routing congestion were
not run. The partition's timing view comes from placement, so the top's
paths through the partition pins will change once the partition is routed.
