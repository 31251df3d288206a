Clamp case analysis in sa_off
=============================

In the ``sa_off`` mode the constraints hold the B input of every partition
clamp at 0, so that nothing from an unpowered partition is timed. Until now
they found the clamp gates by their cell, ``sg13g2_and2_1``. Repair upsizes
some clamps to ``sg13g2_and2_2``, and those stayed timed in that mode. The
constraints now find the clamp gates by the names of their ``bf_clamp``
instances (``g_port[0].u_psum_valid_clamp.g_bit[0].u_and``), at any drive
strength, and stop with an error unless they find exactly 188 enable pins.
Each of the four partitions has 47 outputs behind a clamp (``psum_valid``,
``psum_last``, 32 ``psum_data``, ``bist_done``, 4 ``bist_fail`` and 8
``scan_out``), and the partition abstract of release 1.0 lists the same 47
output pins.

Netlist names
-------------

The clamp gates keep their joined instance names through synthesis,
placement and routing. In the release-1.0 build (a clean clone of commit
``00b2a6d``) they were counted in each file:

========================== ================= =================
File                       ``sg13g2_and2_1`` ``sg13g2_and2_2``
========================== ================= =================
``build/bf_top/synth.v``   188               0
placed database            177               11
``build/bf_top/11_eco.v``  173               15
``build/bf_top/final.def`` 173               15
========================== ================= =================

The 15 upsized clamps of the routed top are 11 ``scan_out`` clamps, the
three ``psum_valid`` clamps of partitions 0 to 2, and bit 3 of the
``psum_data`` clamp of partition 3.

Timer check
-----------

A short OpenSTA script read the routed top of that build with its SPEF,
the slow cell and SRAM libraries and the partition's slow timing view, then
read ``constraints/bf_top_sa_off.sdc``. It found the clamp gates by name,
independently of the constraints, and printed for each B pin its case value
and for each output its constant value. It was run with the constraints of
commit ``00b2a6d`` and with the new ones::

   SDC=constraints/bf_top_sa_off.sdc sta -no_splash -threads 4 -exit sa_off_clamps.tcl

With the cell filter::

   clamps: 188 clamp gates by name, 173 sg13g2_and2_1, 15 sg13g2_and2_2
   clamps: 173 B pins with case analysis 0, 173 outputs at constant 0
   clamps: not held, g_port[0].u_psum_valid_clamp.g_bit[0].u_and (sg13g2_and2_2)
   ...
   clamps: not held, g_port[3].u_psum_data_clamp.g_bit[3].u_and (sg13g2_and2_2)
   clamps: 44 scan outputs, 23 with a timed path: 0 1 2 3 4 5 6 7 8 9 10 11 13 14 15 17 20 26 28 30 31 34 35

With the instance names::

   clamps: 188 clamp gates by name, 173 sg13g2_and2_1, 15 sg13g2_and2_2
   clamps: 188 B pins with case analysis 0, 188 outputs at constant 0
   clamps: 44 scan outputs, 12 with a timed path: 0 1 2 3 4 5 6 7 8 9 10 11

====================================== ============ ==============
``sa_off``, routed top, slow corner    cell filter  instance names
====================================== ============ ==============
clamp B pins held at 0                 173          188
clamp outputs at constant 0            173          188
scan outputs with a timed path         23           12
worst setup slack (flow extraction)    +0.344 ns    +0.344 ns
worst hold slack                       +0.241 ns    +0.241 ns
====================================== ============ ==============

The 12 scan outputs that stay timed are the top's own chains (10 on
``clk``, one each on ``adc_clk`` and ``ring_clk``). The other 11 of the
first column ran through the upsized scan clamps. The worst slack of the
mode is the same with both.

The count check was seen to fail once. A copy of the routed netlist with
one clamp gate renamed (``u_and`` to ``u_and_spare``) stops the read of the
constraints::

   Error: bf_top_sa_off.sdc, 3 sa_off: 187 clamp enable pins found, 188 expected

Layout tool
-----------

The layout flow reads the same constraints. A session of the layout tool
with the flow's libraries (``flow/libs.tcl``) read the synthesized netlist,
the placed database and the routed database of the same build, then the
``sa_off`` constraints, with no warning:

.. code-block:: text

   clamps: synth, 188 clamp gates by name (sg13g2_and2_1 188), 188 B pins with case analysis 0
   clamps: 6_place, 188 clamp gates by name (sg13g2_and2_1 177 sg13g2_and2_2 11), 188 B pins with case analysis 0
   clamps: 11_eco, 188 clamp gates by name (sg13g2_and2_1 173 sg13g2_and2_2 15), 188 B pins with case analysis 0

Not checked
-----------

- The sign-off command's ``sa_off`` timing was not run with the new
  constraints. It times the mode in OpenROAD, whose timer is OpenSTA.
- The ``sa_off`` timing models and constraints of the hand-off set were not
  written again. Those of release 1.0 time 21 scan outputs on ``clk``, and
  from these constraints they will time the 10 of the top's own chains.
