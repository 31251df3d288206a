Equivalence of the routed netlists
==================================

The routed, scan-stitched netlists ``build/bf_part/11_eco.v`` and
``build/bf_top/11_eco.v`` of the layouts at commit ``43732de`` were proved
equal to the RTL with ``make equiv-part-routed`` and
``make equiv-top-routed`` (4 threads). The checks hold ``scan_en`` at 0
and compare a copy of each netlist without ``scan_out``, because the
stitched chains drive that port and the RTL ties it low. ``test_mode`` is
left free.

To show that the checks can fail, each was run once more on a copy of the
routed netlist in which two inputs of one gate were swapped, by setting
``ROUTED_bf_part`` or ``ROUTED_bf_top`` to the copy. Both calls of make
ended with an error, and the checker named the swapped gate as the place
that mends every difference.

======== ============================================ ================================== ======
Level    Netlist                                      Result                             Time
======== ============================================ ================================== ======
bf_part  ``11_eco.v``                                 equal, 4 SRAMs compared at their   3 s
                                                      pins, 31,767 fill cells dropped
bf_top   ``11_eco.v``                                 equal, 8 SRAMs and 4 partitions    7 s
                                                      compared at their pins, 81,262
                                                      fill cells dropped, 804 antenna
                                                      diodes let off
bf_part  copy with A2 and B1 of ``_14080_``           not equal at ``A_ADDR[0]`` of the  11 s
         (``sg13g2_a21oi_1``) swapped                 slot 3 SRAM
bf_top   copy with B and A_N of ``_22575_``           not equal at ``m_axis_tvalid``     25 s
         (``sg13g2_nand2b_1``) swapped
======== ============================================ ================================== ======

The verdict lines are kept in ``tools/logs/equivalence_routed.txt``.

Not covered
-----------

Scan shift is not part of these proofs, since ``scan_en`` is held low.
The chains are covered by the scan shift simulation of both levels. At the
top, glitches on clocks and resets and the crossings between the three
clocks are not looked at by the equivalence check. The crossings are
covered by the crossing check of the sign-off run.
