Release 1.3
===========

Release 1.3 is a base-layer release of both levels. Both were synthesized
from the RTL, placed and routed again, from release 1.2's floorplans and
flow settings, with the same outlines, macros and macro places, supply taps
and grids, functional pins and spare plan. Against release 1.2.1 it
changes three things:

- The abort-framing fix of release 1.2.1 is in ``rtl/``, ``model/``,
  ``tb/`` and ``tests/cases``. Its case ``abort_window`` plays in the
  bench's ``resets`` run, on every landing and in sign-off.
- The memory test engines of both levels keep the SRAMs' rule that no
  access is made on the clock edges next to a change of ``A_BIST_EN``
  (interface, Memory test and idle time). Both macro models count every
  break of the rule, and both benches fail in the cycle in which a count
  grows (``runs/bist_rule.rst``).
- The top has 14 scan chains instead of 12, on the new scan bits 44 and
  45, so that no chain is longer than 481 flops
  (``runs/scan_chains_1.3.rst``, ``runs/abstract_1.3.rst``).

The release was built and judged in one run from a clean clone of commit
``72b3c56``, placed where the sign-off command finds the locked limits::

   git clone REPOSITORY rel && cd rel
   make signoff SIGNOFF_ARGS=--record
   signoff run signoff/bf_part.toml --release
   signoff run signoff/bf_top.toml --release
   make release-images

``make signoff`` took 52 minutes and exited 0. It synthesized, placed,
routed and streamed both levels, proved both routed netlists equal to the
RTL, ran the whole sign-off of the partition and then of the top, wrote
the power breakdown, and ran the project's own scripts (flat timing, IR
drop, unknown-state and power-cycle runs on RTL and netlists, BIST fault
and four-state runs, scan shift on both routed netlists, floorplan and
spare checks) and the hand-off set with its read-back check. The release
bars then ran on the same build, and the pictures were drawn from it.

.. image:: release_1.3_top.png
   :width: 400

The routed top with its spare cells in white (``release_1.3_part.png`` is
the partition).

A first clean build
-------------------

A first clean build of commit ``557fe1f``, with the same RTL and layout
scripts but no ECO edits, passed sign-off and the release bars at both
levels, and then failed the hand-off read-back::

   scan output    clk        max clock to output     44   4.881   4.905    -24
   ports: FAIL, func mode, scan output max clock to output to clk differs by -24 ps

The top's timing model gave the ``scan_out[37]`` arc 24 ps faster than
the routed netlist, against the 20 ps that the check allows. The difference
stayed at 23 ps with every derate taken out of both sides, so it lies in
the model's arc itself. The netlist path runs from the clamp enable
register through partition 3's scan clamp into ``output488``, a drive-1
buffer that drives 764 um of wire (82 fF) with a 0.52 ns edge to a hold
buffer at the pin. Such a slow internal edge is where the model's tables
and the netlist's delay calculation part. The fix is in the top's ECO stage
(``eco/bf_top.tcl``): each buffer that drives more than 150 um towards an
output port gets a drive of 4, found by query on the routed database. It
resized 20 buffers (14 towards ``scan_out`` pins, the others towards
``m_axis_tvalid`` and ``ring_out``), and the worst difference fell to
6 ps. No internal path moved: the top's setup and hold slack stayed at
+0.247 and +0.093 ns.

Layout digest
-------------

The routed top has the DEF digest (SHA-256 of ``build/bf_top/final.def``)::

   3a1eceeb3bed11edc59679474c82a24aa62927c3fcc5dc0c7de2329b0c3ebed5

and the partition ``bf2a918e4ac9080f761be934a3ad985745a11f2875becfec473d460733dee6bb``.
A build of the same commit in the development tree gave the same two
digests. A metal-only ECO of release 1.3 names the top's digest in its
``start`` line.

Verdicts
--------

.. code-block:: text

   figures: ... cell_area_um2=3.6232e+05 wire_length_um=1.0269e+06 power_mw=6.5818 period_ns=6.45 setup_slack_ns=0.40653 hold_slack_ns=0.052703
   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 2162 s
   figures: ... cell_area_um2=6.6049e+05 wire_length_um=3.0187e+06 power_mw=38.914 period_ns=6.45 setup_slack_ns=0.2471 hold_slack_ns=0.093243
   SIGNOFF PASS bf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars, on the same build::

   note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off in every mode with every bar of release 1.2.1,
the power goals included. ``runs/signoff.csv`` holds the figures that this
run recorded, against which the release bars compared.

Figures beside release 1.2.1
----------------------------

============================== ============== ==============
Figure                         Release 1.2.1  Release 1.3
============================== ============== ==============
Partition setup, slow (ns)     +0.202         +0.407
Partition hold (ns)            +0.121         +0.053
Top setup, slow (ns)           +0.139         +0.247
Top hold (ns)                  +0.088         +0.093
Flat slow setup / hold (ns)    +0.161/+0.268  +0.381/+0.164
Flat fast setup / hold (ns)    +1.971/+0.085  +1.944/+0.055
Block power (mW)               38.990         38.914
Each partition (mW)            6.624          6.582
Top's own cells (mW)           12.49          12.59
IR drop VDD / VDD_SA (mV)      1.11 / 1.85    1.12 / 1.77
Partition utilization          67.23 %        67.28 %
Top utilization                79.96 %        80.00 %
Partition wire (mm)            992            1,027
Top wire (mm)                  3,000          3,019
Cells, partition / top         16,287/23,447  16,316/23,416
Longest scan chain (flops)     577            481
Shift of one pattern (us)      23.1           19.2
BIST, start to done (cycles)   2,565 / 2,564  2,568 / 2,567
Mutants, all (part / top)      90 % / 90 %    90 % / 90 %
Mutants, control (part / top)  85 % / 85 %    90 % / 85 %
Partition control, top bench   70 %           80 %
Coverage, top lines/branches   99.52/97.54 %  99.52/97.56 %
============================== ============== ==============

The BIST row gives the partition from ``bist_start`` to ``bist_done`` and
the top from the cycle in which the ``BIST_CTRL`` write takes effect to
``TOP_DONE``. The release 1.2.1 figures come from ``runs/release_1.2.1.rst``
and ``runs/release_1.2.rst``.

Where the figures moved by more than the run-to-run spread of a few tens
of picoseconds, a few tenths of a per cent of power or a per cent of wire,
the reports were read:

- Partition setup, +0.20 ns. The worst path is the same in both runs, a
  slot macro's ``A_DOUT`` to its capture register. The capture register
  now sits beside the macro pins (12 fF of load on ``A_DOUT[7]`` in 1.2.1,
  4 fF on ``A_DOUT[4]`` now, 0.10 ns less wire), and the macro's clock
  arrives 0.08 ns earlier against the register's (1.705 and 8.004 ns,
  against 1.948 and 8.171 ns). The partition's clock latency fell from 1.80
  to 1.66 ns with the new tree.
- Partition hold, -0.07 ns. The worst hold path moved from a scan path
  (+0.121 ns) to ``wr_data_pin[56]`` into slot 3's ``A_DIN[56]``
  (+0.053 ns at the fast corner). Hold repair pads such paths up to its
  margin and the ECO stage repairs only below its target of 0.05 ns, so a
  path that ends between them stays; in 1.2.1 none did. The flat fast hold
  (+0.055 ns) is the same path seen from the top.
- Top setup, +0.11 ns. The same path limits both runs, the register file's
  read address into the ring's answer word. Synthesis of the changed RTL
  gave its decode a different tree (nand2 and inv stages instead of an or2
  and inverters), and its data arrival fell from 8.84 to 8.26 ns, while its
  clock also arrives earlier. The flat slow setup (+0.381 ns) follows the
  same change.
- Partition wire, +3.5 %, mostly on Metal4 (+16.8 mm) and Metal3
  (+9.9 mm). The partition holds 151 more placed cells (the engine's two
  registers, the ``A_MEN`` gates and the repair around them), and its
  placement came out different. The router left no DRC violation and the
  worst paths did not lengthen, so this was read as a different placement,
  not congestion. The congestion map was not compared.
- Power moved by less than 0.2 %. Each partition draws 0.04 mW less, all of
  it in its clock tree (1.745 against 1.787 mW); the top's own cells draw
  0.10 mW more, 0.06 mW of it in clock power (4.195 against 4.139 mW in the
  sign-off report).
- Utilization and the spares. The top places 33 spare groups (825 cells)
  where release 1.2 placed 34: the plan gives 1.5 % of the logic area in
  groups of 270.3 um2, and the logic area, 603,330 um2 against 604,745,
  now rounds to 33 groups (1.48 %). The partition keeps 19 groups.

Spares
------

``make floorplan-check`` on the final layouts::

   ok   bf_part: utilization 67.28%, 66.81% without the spares
   ok   bf_top: utilization 80.00%, 79.87% without the spares

``make spares-bf_part`` and ``make spares-bf_top`` listed the spares of
each routed database by group, with the group's centre and the free cells
of each kind, in ``runs/spares_release_1.3_part.txt`` and
``runs/spares_release_1.3_top.txt``. Their last lines::

   all 19 groups                   76        76        76        19        19        19        19        19        19        19        19     0
   spares: 475 cells in 19 groups, 0 used
   all 33 groups                  132       132       132        33        33        33        33        33        33        33        33     0
   spares: 825 cells in 33 groups, 0 used

The spares are of release 1.2's kinds and groups, spread over the logic as
before, and none is tailored to a fix.

Memory test, scan and the project's checks
-------------------------------------------

- BIST on the final netlists. Sign-off's gatesim ran the bench's ``bist``
  run on the synthesized and the routed netlists of both levels, from three
  random starts and all ones, with the rule counts in both macro models.
  ``make bist-four-state`` on the routed netlists wrote::

     bist: A_BIST_EN high for 2564 edges at each lane macro and 2564 at each slot macro, expected 2564
     bist: 61440 accesses through the test ports, expected 61440
     bist-four-state: PASS (top-netlist-part-netlist, seed 1)

- Scan shift on both routed netlists, 0 wrong bits on every chain::

     scan-chains: 19045 of 19045 scan flops on chains, longest chain 481, 0 inverted
     scan-shift: bf_top, 46 chains (0 inverted), longest 481 flops, shifting 1026 bits at 40 ns
     scan-shift: PASS (bf_top netlist, seed 1)

  The ``shift`` mode was signed off at 25 MHz at every corner in both
  levels' sign-off.
- Flat timing, IR drop, power cycle and unknown-state runs passed::

     flat: slow setup WNS 0.381 ns TNS 0.000 ns, hold WNS 0.164 ns TNS 0.000 ns
     flat: fast setup WNS 1.944 ns TNS 0.000 ns, hold WNS 0.055 ns TNS 0.000 ns
     ir: bf_top VDD worst drop 1.12 mV at 1.25 times the power, at clkbuf_leaf_33_clk at 1813.2000, 1749.6320
     power-cycle: PASS (top-netlist-part-netlist, seed 1)

- Hand-off. ``make handoff`` wrote 28 files, and ``make handoff-check``
  read them back::

     check: PASS, 28 files match the manifest
     ports: PASS, every port arc of the timing models is within 20 ps of the routed netlist
     abstract-compare: PASS bf_top, size and 507 pins as in flow/abstracts/bf_top_1.2.txt, 4 added pins as listed in flow/abstracts/bf_top_1.3_added.txt
     abstract-check: PASS, both abstracts as in release 1.2, with the top's added pins as listed

Mutants
-------

The release bars judge the partition's mutants by the top's bench alone:
90 % of all modules and 80 % of the control-logic draw (70 % in release
1.2.1), over the bar of 70 %. The lost reset of the partition engine's
``issuing`` flag is now caught by the top's bench. Of the survivors, an
inverted setup enable of a partition slot was answered after this run by a
longer ``backpressure`` case at commit ``8d66f89``, which lifts the score
by the top's bench to 85 % on the same draw; the other new survivors are
argued in ``runs/mutants_1.3.rst``.

Not run
-------

- The sign-off DRC left out density (its note), and power was taken from a
  run without cell delays, so glitch power is not included.
- The ECO machinery (``make eco-top``, ``spares-eco``, ``mask-diff`` with an
  ``ECO_NAME``) was not run, since release 1.3 has no ECO.
- No scan patterns were generated. The scan shift run checks the chains,
  not fault coverage.
