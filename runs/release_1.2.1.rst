Release 1.2.1
=============

Release 1.2.1 is release 1.2 with the abort-framing fix of the interface
(Overrun and aborts) made as a metal-only ECO of the top on release 1.2's
spares. The partition is release 1.2's. It was built and judged in one
run from a clean clone of commit ``b55df52``, placed where the sign-off
command finds the locked limits::

   git clone REPOSITORY rel && cd rel
   make signoff SIGNOFF_ARGS=--record

The run took 66 minutes (1:06:20) and exited 0. It rebuilt release 1.2's
routed top from committed files, applied ``eco/bf_top_abort.patch`` to a
copy of the sources, ran the ECO stage on the routed top, streamed it,
resynthesised the fixed RTL and proved the ECO's netlist equal to it, ran
the whole sign-off of the partition and of the ECO's top
(``signoff/bf_top_eco.toml``), and then the project's scripts as for
release 1.2, with ``route-check-eco``, ``spares-eco`` and ``eco-case``, and
the hand-off set with its read-back check. On the same build, ``make
mask-diff`` and ``make release-images`` ran afterwards at commit
``82a10af``.

.. image:: release_1.2.1_eco.png
   :width: 600

The ECO's cells (yellow, ringed) among free spares (white), 60 um round
them, from this build. ``release_1.2.1_top.png`` shows the whole top with
its spares, ``release_1.2.1_part.png`` the partition.

Start layout
------------

The ECO stage read ``build/bf_top/final.def`` of this build, checked its
digest against the ``start`` line of ``eco/bf_top_abort.eco`` and went on::

   eco: start layout build/bf_top/final.def, digest a9c6aca6e8811ea8a9db0e6b87b930986f11ce4d2d43ac666fa19f44d9935eaf as the patch gives

which is the digest of release 1.2's top (``runs/release_1.2.rst``), so
the ECO starts from the same layout.

Spares used
-----------

=============== ======================= ========= =====================
Gate            Spare                   Kind      Distance to its pins
=============== ======================= ========= =====================
flight01        spare_g16_nor2_1_3      NOR2      59.3 um
flight23        spare_g16_nor2_1_2      NOR2      85.3 um
flight45        spare_g16_nor2_1_1      NOR2      55.2 um
flight0123      spare_g16_nand2_1_3     NAND2     8.2 um
flight45_n      spare_g16_inv_1_0       inverter  5.5 um
none_flying     spare_g16_nor2_1_0      NOR2      2.0 um
none_flying_far spare_g16_buf_8_0       buffer x8 4.5 um
direct_idle     spare_g07_nor2_1_0      NOR2      72.5 um
blocked         spare_g17_nand2_1_2     NAND2     51.2 um
held_n          spare_g17_nand2_1_0     NAND2     60.5 um
held            spare_g17_nor2_1_0      NOR2      63.4 um
overflow_n      spare_g17_nor2_1_3      NOR2      60.4 um
overflow        spare_g07_inv_1_3       inverter  61.5 um
last_n          spare_g06_inv_1_3       inverter  38.2 um
dropping        spare_g16_mux2_1_0      mux       94.0 um
=============== ======================= ========= =====================

Three pins were rewired (``_17822_/A``, the D pins of ``fifo_ovf_set`` and
``dropping``), and 37 nets were laid again by the stage (the sign-off
frozen check counts 38 rerouted). ``make spares-eco`` on the result::

   all 34 groups  133 129 133 34 34 33 34 34 33 34 34 15
   spares: 850 cells in 34 groups, 15 used

(the whole table is ``runs/spares_release_1.2.1_top.txt``).

The stage stops where the patch cannot be met. Run on the development
build with the reach cut to 20 um, and with a wrong start digest, it
exited 2 with::

   eco: STOP no free nor2_1 within 20 um of (2165.8, 1685.9) for gate flight01
   eco: STOP build/bf_top/final.def has the digest a9c6aca6...5eaf, and the patch was written for b9c6aca6...5eaf

Metal-only
----------

Sign-off's ``[frozen]`` check against release 1.2's routed top::

   base_layers 0 changes, placement 0 changes, clock_tree 0 changes,
   pins 0 changes, pin_order 0 changes, outline 0 changes,
   layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2 0 changes
   cells added 0, removed 0, resized 0, moved 0; nets rerouted 38

``make mask-diff`` compared the two top GDS files cell by cell
(``runs/mask_diff_release_1.2.1.txt``)::

   masks changed: 9 (Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5)

Metal1 changes only through the Via1 cells that the new wires place. Every
base layer and TopVia1, TopMetal1, TopVia2 and TopMetal2 stay the same.
``route-check-eco`` read 0 router DRC violations and a flow slack of +0.393
ns setup and +0.092 ns hold.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 157 s
   PASS  bench        17 of 17 items passed, 166 s
   PASS  frozen       10 of 10 items passed, 264 s
   PASS  rtl          7 of 7 items passed, 811 s
   PASS  drc          3 of 3 items passed, 2637 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=23511 ... power_mw=38.99 period_ns=6.45 setup_slack_ns=0.13933 hold_slack_ns=0.08774
   SIGNOFF PASS bf_top_eco: 31 passed; not applicable: rebuilt, faults, record

``equiv`` proved the ECO's routed netlist equal to the fixed RTL
resynthesised (6,275 registers, 19 outputs, 2,356 macro inputs) and
``rtl`` against the fixed RTL. The partition's figures are release 1.2's.

Figures beside release 1.2
--------------------------

============================ ============= =============
Figure                       Release 1.2   Release 1.2.1
============================ ============= =============
Top setup, slow (ns)         +0.139        +0.139
Top hold (ns)                +0.0877       +0.0877
Flat slow setup / hold (ns)  +0.161/+0.268 +0.161/+0.268
Flat fast setup / hold (ns)  +1.971/+0.085 +1.971/+0.085
Block power (mW)             38.989        38.990
Synthesized top cells        23,447        23,511
Wire length, top (um)        2,999,800     3,001,800
IR drop VDD / VDD_SA (mV)    1.11 / 1.85   1.11 / 1.85
Mutants all / control, top   90 % / 85 %   90 % / 85 %
Top lines / branches         99.52/97.33 % 99.52/97.54 %
============================ ============= =============

The top's mutants and coverage are those of the fixed RTL with its bench.

The case
--------

``make eco-case`` ran the new ``abort_window`` case on the fixed RTL
(passed) and on the frozen RTL of ``rtl/``, where it must fail and did::

   BENCH FAIL abort_window: window round 3: 611 beats do not read as the cut image line and then whole or cut stage-one lines; image ending at beat 610: closing beat 610 carries fda7, not 0; ...
   eco-case: passed

``runs/abort_window_case.rst`` describes the case and what changed in
``tb/``.

Hand-off
--------

``make handoff`` wrote the 28 files from the ECO's layout, and ``make
handoff-check`` read every one back: every port arc of the timing models
within 20 ps of the routed netlist, and both abstracts as in release 1.0.

Not run
-------

- The sign-off DRC left out density (its note), and power was taken from a
  run without cell delays, so glitch power is not included.
- The release bars (``signoff run --release``) were not run on this build.
