Hand-off views read back
========================

The hand-off set of the routed block at commit ``7eb2e24`` (28 files, from
``make handoff`` on the routed databases of both levels, no stage redone)
was read back with ``make -j6 -k handoff-check``. Each script first matches
the size and SHA-256 sum of every file that it reads with
``manifest.tsv``, so that what is read is what is handed off. The whole
check took 45 s.

========================== ============================== ======================================
View                       Read by                        Result
========================== ============================== ======================================
all 28 files               tclsh                          every size and sum matches the
                                                          manifest, no stray file
``bf_top_*.lib`` (9)       OpenROAD, with ``bf_top.lef``  504 pins as in the abstract, 439
                           in a wrapper netlist           setup, 432 hold and 126
                                                          clock-to-output arcs (84 in
                                                          ``sa_off``), linked
``bf_part_*.lib`` (3)      OpenROAD, with ``bf_part.lef`` 200 pins as in the abstract, 150
                           in a wrapper netlist           setup, 150 hold and 94
                                                          clock-to-output arcs, linked
``bf_top.gds``             KLayout in batch mode          one top cell, outline as the
                                                          abstract, 38 layers, the partition
                                                          cell equal to ``bf_part.gds``
``bf_part.gds``            KLayout in batch mode          one top cell, outline as the
                                                          abstract, 33 layers
``bf_top_*.sdc`` (3)       OpenROAD, on ``bf_top.v`` and  no warning, 3 clocks, worst slack
                           its SPEF, with the partition   +0.344 ns setup and +0.241 ns hold
                           views                          in ``func`` (flow extraction)
``bf_part_*.sdc`` (2)      OpenROAD, on ``bf_part.v`` and no warning, worst slack +0.221 ns
                           its SPEF                       setup and +0.198 ns hold in ``func``
``bf_top.upf``             the layout tool, with          every command read, the
                           ``bf_top.v``                   isolation signal and the 24 clamp
                                                          instances found
``bf_top_*_slow.lib`` (3)  OpenROAD, against ``bf_top.v`` every port arc within 3 ps
                           with SPEF, same port delays
========================== ============================== ======================================

Power intent
------------

The first UPF check read ``bf.upf`` with the routed top, and failed::

  check: the tool did not take set_isolation -instance, whose objects were looked up in bf_top.v instead
  check: FAIL, -isolation_signal u_power_ctl/clamp_en is not in bf_top.v
  check: FAIL, bf.upf: 0 commands not read, 1 objects not in the netlist

The UPF names the isolation signal and the 24 clamp instances by the RTL
hierarchy. The clamps are found in the flat netlist under their joined
names (``g_port[0].u_psum_valid_clamp.g_bit[0].u_and``), but the enable is
the output of the OR of ``test_mode`` and ``u_power_ctl.clamp_open``, which
synthesis left without a name. ``make handoff`` now also writes
``bf_top.upf``, the power intent of the routed netlist
(``flow/handoff_upf.tcl``). It follows the B input of each clamp gate back
through buffers and inverters. A first version followed buffers only and
stopped, as it must, at 23 different nets of the repair's inverter pairs.
Through the inverters all 188 gates reach ``_00665_``, the output of a NOR
of ``test_mode`` and the clamp register, behind one inversion, so the
netlist UPF names that net with the sense high. The check reads
``bf_top.upf`` with ``bf_top.v`` and passes::

  upf: 188 clamp gates, enabled from 1 nets: {_00665_ 1} 188
  check: bf_top.upf gives 23 commands that the tool read, and 29 of its design objects are in bf_top.v
  check: isolation sa_clamp applies to outputs, clamp 0, signal _00665_ active high, at the parent
  check: PASS, bf_top.upf

``bf.upf`` stays in the set for the RTL and is not read back, because its
names are those of the RTL hierarchy.

OpenROAD's ``read_upf`` cannot take this UPF. It sources the file and stops
at ``upf_version``, and read command by command it takes only the VDD_SA
domain, with 20 commands refused (supply ports and nets, port states, the
power state table, ``-include_scope`` and ``-isolation_supply``). The layout
tool reads every command but the ``-instance`` option of ``set_isolation``,
so the check runs there, reads the strategy again without that option and
looks its instances up in the netlist itself. The lines of both reads are
in ``tools/logs/handoff_upf.txt``.

Port arcs
---------

The table of port arcs is in the integration notes under Port timing from
the views. The model and the routed netlist agree within 3 ps in all three
modes once both are timed with propagated clocks and the 5 % derate of the
SDC. Two earlier forms of the model run were far off, and show what an
integrator must set (``func``, slow, ns):

============================= ============= ======== ======== ==========
Arc                           Ideal clocks  No       As kept  Netlist
                                            derate
============================= ============= ======== ======== ==========
stream output, max to output  1.152         3.359    3.527    3.526
stream output, min to output  0.834         2.896    2.751    2.750
``m_axis_tready`` setup       2.157         0.240    0.240    0.240
``m_axis_tready`` hold        -0.733        1.642    1.642    1.642
sample bus setup              1.483         0.985    0.985    0.985
============================= ============= ======== ======== ==========

With ideal clocks the timer leaves out the model's clock tree arcs, about
2.4 ns on ``clk``. Without the derate only the clock-to-output arcs move, by
5 % each way, because the model's delay arcs carry no derate while its setup
and hold arcs were computed with it. Both forms were run once from a copy of
``flow/handoff_ports.tcl`` with the propagation or the derate taken out.

Layouts
-------

The first GDS check failed on both layouts for two reasons, and neither is
a fault of the hand-off set. NWell and pSD of the standard cells at the row
ends reach 0.24 um beyond the west and east edges of the outline, so the
check allows up to 0.24 um on those two layers only, and the integration
notes give the strip. Four cells of the kit's SRAM layout
(``RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB``, ``_CORNER``, ``_LE_con_corner``,
``_LE_con_edge_lr``) are empty in the kit's own GDS, so the check takes an
empty cell only when it is empty there too. The merge of the top prints
that it creates a placeholder for ``bf_part`` from the abstract, and the
check confirms that the cell in ``bf_top.gds`` holds the same 175,282
shapes and 232,005 instances as ``bf_part.gds``.

Checks seen to fail
-------------------

Every check was run once on a scratch copy of the set, with links to the
good files, a few bad files and a manifest written for them by
``flow/handoff_manifest.tcl``, with ``make -k handoff-check
HANDOFF=COPY HANDOFF_CHECK=FOLDER``.

======================================== ==============================================
Bad input                                Failure
======================================== ==============================================
``bf_part.spef``, one byte changed       manifest check and both partition SDC
                                         sessions, SHA-256 differs from the manifest
``bf_part_func.sdc``, ``wr_en`` misspelt three ``STA-0366 port 'wr_enable' not found``
                                         warnings, the SDC check fails
``bf_top.gds``, cut to 60,000,000 bytes  KLayout stops at an unexpected end of file
``bf_top_sa_off_typ.lib``, pin renamed   pins only in the abstract (``ring_out``) and
                                         only in the model (``ring_data_out``)
``bf_top_func_slow.lib``, fast model     22 port arcs differ by up to 3,067 ps
``bf_top.upf``, ``u_part9`` for ``u_part3``  ``-elements u_part9`` is not in ``bf_top.v``
======================================== ==============================================

The changed SPEF byte was written after the manifest, so that the manifest
no longer matched it. The other bad files were in place before their
manifest was written, as if they had been handed off.

Not checked
-----------

- The port arcs are compared at the slow corner only. The typical and fast
  models are loaded and linked, but no netlist timing stands beside them,
  so hold at the fast corner rests on the slow comparison.
- The SPEF files are read without a warning, but the flow's extraction is
  the only one, so no corner's parasitics are compared with sign-off's.
- The abstracts' pin shapes and obstructions are not compared with the GDS,
  and the GDS is not run through DRC or LVS here. Sign-off does both on
  every level.
- ``integration.rst`` is matched with the manifest only.
- In ``sa_off`` the SDC holds 173 of the 188 clamp gates closed, because it
  selects ``sg13g2_and2_1`` and repair has upsized 15 clamps (11 scan, 3
  ``psum_valid`` and one ``psum_data`` bit) to ``sg13g2_and2_2``. Paths
  through those 15 clamps stay timed in ``sa_off``, which is pessimistic,
  and the ``sa_off`` models keep their arcs.
