Partition global route and the rail via stacks
==============================================

The first global route of the partition, on the netlist of commit
``44a4122`` (20,704 cells) with the grid as it stood then, ended with
congestion on every vertical layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           20418         32505          159.20%             0 / 10 / 16527
   Metal3          101234         69871           69.02%             8 /  0 / 971
   Metal4           60187         57060           94.80%             0 / 12 / 16464
   Metal5          203387         75477           37.11%             3 /  0 / 586
   TopMetal1           5100         15139          296.84%             0 /  4 / 10559
   Total           390326        250052           64.06%            11 / 26 / 45107

The router counted 66 tracks across the 254 um of the two logic columns at
the height of 583 um, for 502 nets that must leave the SRAM strips to the
north. Its vertical resources were short, not its demand.

Cause
-----

The partition's Metal5 straps lay over Metal1 rails of their own net,
because both run east-west. The grid joined Metal1 to Metal5 wherever they
overlapped, so each strap stood on a via stack as long as the column (a
``via1_2_122620_220_1_299`` array, 122.6 um of Metal2, Metal3 and Metal4
landing pads). Every 30.24 um a wall closed Metal2 and Metal4 to vertical
wires, and the router took them over the macros on TopMetal1. The stacks
from the rails to the TopMetal1 straps were as wide as the straps (10 um,
24 cuts), which took about half of the remaining vertical tracks at every
rail.

Fix
---

The Metal1 to Metal5 and Metal1 to TopMetal1 connections now have at most
four columns of cuts (``rail_via_columns`` in the partition settings). Each
strap keeps its place and its net. The stack under a Metal5 strap is one
short via in the middle of the overlap, and the stacks under the TopMetal1
straps are about 2 um wide. Sign-off measured a static drop of 0.34 % on
the routed partition with this grid, against the partition's share of
0.8 %.

Results
-------

Total congestion is the overflow over the reduced capacity that the layer
adjustments leave (0.65 on Metal2, 0.5 on Metal3, 0.15 above). Every edge
left over has free tracks, and detailed routing ended with no violation.

============================ ============ ============ ============
Figure                       Walls        Narrow vias  New RTL
============================ ============ ============ ============
Netlist cells                20,704       20,704       16,989
Metal2 usage                 159 %        51 %         45 %
Metal4 usage                 95 %         44 %         39 %
TopMetal1 usage              297 %        12 %         7 %
Total congestion (tracks)    45,107       65           10
After timing repair          not run      59           8
Router violations            not run      0            0
============================ ============ ============ ============

The third column is the netlist of commit ``5f3893e``, with the flow of
commit ``6863aca``. The worst gcells lie at the north mouth of the east
logic column, around (550 to 626, 560 to 790) um, where the capture
registers of slots 2 and 3 meet the north region.

Not checked
-----------

The routing congestion heat map could not be drawn, because the
headless picture tool leaves heat maps empty. The figures above are the
router's own per-layer report.
