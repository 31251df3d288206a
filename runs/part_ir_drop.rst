Partition static IR drop
========================

The project's ``make ir-drop`` at commit ``c356a4c`` reported 274.16 mV of
VDD_SA drop inside the partition, while the whole sign-off run of the routed
partition gave 0.38 % (4.1 mV). Both figures were wrong in part, and the grid
had a real fault that the sign-off figure was too small to show. The
partition was routed again from the grid stage with ``make route-part`` at
commit ``f188a50``, its power and IR were taken by
``signoff run signoff/bf_part.toml --only power,ir``, and ``make ir-drop``
was run with that workload table.

Causes
------

**Grid.** Every fourth VDD_SA rail, and likewise every fourth VSS rail, lay
under a Metal5 strap of its own net. The grid generator then drops the
rail's stacks to the TopMetal1 straps, and the only joint left was the
Metal1 to Metal5 via along the overlap, which the rail stack limit cut to
four cuts at mid-width. In the north region 22 of the 89 VDD_SA rails were
fed from x = 369.6 um alone, along 370 um of 0.44 um Metal1. The voltage maps
show it as a row pattern with the pitch of the Metal5 straps. At x = 105 um
in the map of the earlier whole sign-off run these rails dropped 1.7 to
3.7 mV and their neighbours 0.3 to 0.5 mV. The straps were also 1.1 um off
their rails, because the generator takes the offset to a strap's centre
line, not to its edge. The Metal5 straps now lie midway
between two rails, so every rail has a stack at each of the 19 TopMetal1
straps of its net, and the Metal1 to Metal5 connection, which found nothing
more to join, was removed.

**Resistances.** The layout databases keep the per-micron wire values of
the timing set-up in their layers, and the grid solver reads them as sheet
resistance. That made Metal1 1.367 ohm/sq (kit 0.135), Metal2 0.507 (0.103)
and each Via1 to Via4 cut 2 ohm (20). On the layout of 12:17 at default
activity the same solver gave 199 mV with those values and 40.9 mV with the
kit's. The script now loads no timing RC and resets every layer from the
technology LEF::

   ir: kit resistances Metal1 0.135, Via1 20.0, Metal5 0.103, TopVia1 4.0, TopMetal1 0.021 ohm

**Power.** The workload table was looked up only where a whole sign-off run
of the level would put it, and a missing table silently fell back to the
timer's default activity. That drew 74.61 mW against 9.4 to 10.7 mW from
the workload. A named table must now exist, and an empty name is needed to
take the default activity as an estimate::

   ir-drop: FAIL, build/signoff/bf_top/power/instances.tsv is missing; run the power check of the bf_top sign-off, or set IR_POWER_TABLE_bf_top empty

A table from an earlier layout is refused too (1,035 instances without
power). The limit is now 21.6 mV, 2 % of the 1.08 V that the drop is
analysed at and that sign-off takes as its base, in place of 24 mV.

Results
-------

Drops are in mV. Sign-off figures are at the workload's power, the script's
at 1.25 times it. The partition's power in the script comes from the
workload table of the sign-off run of the same layout. The top's own cells
still rest on default activity, because the top has no sign-off power run
yet. The rerouted partition draws 1.1 mW more in the workload, all of it in
the clock buffers (542 buffers and 3.59 mW, against 532 and 2.47 mW).

================================= ================ ================
Figure                            Before           After
================================= ================ ================
North VDD_SA rails with stacks    67 of 89         89 of 89
Sign-off power (mW)               9.53             10.71
Sign-off VDD_SA                   5.58 (0.52 %)    0.90 (0.08 %)
Sign-off VSS                      5.49 (0.51 %)    0.96 (0.09 %)
Script, partition VDD_SA          274.16           2.06
Script, top VDD_SA                5.54             0.84
Script, VDD_SA total              279.70           2.91
Script, top VDD                   7.99             5.12
Setup WNS, ECO stage (ns)         +0.291           +0.221
Hold WNS, ECO stage (ns)          +0.064           +0.067
Router violations                 0                0
================================= ================ ================

The first script column is the run of ``c356a4c``. With the corrected
resistances and power, the old grid gave 11.23 mV in the partition (8.98 mV
at the workload's power, against sign-off's 5.58). The final summary::

   rail         top_mV    part_mV   total_mV   limit_mV
   VDD            5.12       0.00       5.12      21.60  ok
   VDD_SA         0.84       2.06       2.91      21.60  ok
   ir-drop: top and partitions 129.0 mW from default activity, an estimate
   ir-drop: partition power 10.7 mW each from workload activity (build/so_part_ir/power/instances.tsv)
   ir-drop: PASS, on estimated power

With ``IR_LIMIT_MV=2.5`` the same figures give
``ir-drop: FAIL, 2 rails over 2.5 mV`` and exit 1.

Open points
-----------

The layout tool's grid solver gives higher drops than sign-off's on the same
layout and power: 1.65 mV against 0.90 mV at the workload's power after the
fix. On one DEF with the same instance powers and resistances it gave
40.9 mV where sign-off's solver gave 31.5 mV. The cause was not found, and
the script's figure is the higher one.

Not run: a whole sign-off of the rerouted partition (DRC, LVS, timing),
new partition views for the top, and the top's IR on its workload activity.
The top's figures above are from its layout of 12:25, built against the
earlier partition views.
