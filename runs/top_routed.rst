Top routed to GDS
=================

The top was taken from the floorplan to GDS by ``make route-top gds-top`` at
commit ``9f1529c``, against the routed partition views (abstract and one
timing view a corner, clock insertion 1.32 ns at the slow corner). Flat
timing and static IR drop followed with ``make flat-timing ir-drop`` at
``5077fd2``.

Results
-------

============================= ================= =================
Figure                        bf_top            Target
============================= ================= =================
Diodes at partition edges     608 inputs, 189
                              gates
Global route overflow         84 tracks
Router violations (final)     0                 0
Antenna nets after the ECO    2                 0
Setup WNS, ECO stage (ns)     +0.105            0
Hold WNS, ECO stage (ns)      +0.080            0
Flat setup, slow / fast (ns)  +0.105 / +2.011   0
Flat hold, slow / fast (ns)   +0.148 / +0.059   0
VDD drop, top (mV)            7.99              24
VDD_SA drop, top (mV)         5.54
VDD_SA drop, partition (mV)   274.16
VDD_SA total (mV)             279.70            24
============================= ================= =================

IR drop is at 1.25 times the power of the timer's default activity, an
estimate, because no sign-off run has measured the workload yet. The
partition's VDD_SA fails::

   ir: VDD_SA fed at 19 pins on TopMetal1
   ir: bf_part VDD_SA worst drop 274.16 mV at 1.25 times the power, at g_slot\[3\].u_slot.contribution\[12\]$_DFF_PN0_ at 730.6120, 1123.1510

The partition is fed only at the south ends of its TopMetal1 straps, so
current for the north region runs up to 1.4 mm along 10 um straps. The top's
own share is small. The partition grid needs feed points or straps that
reach its north region.

Earlier trial
-------------

A trial of the same stages on the placed partition abstract, whose
obstructions covered every pin 0.63 um past the partition edge, ended with
2,481 router violations (1,596 Metal4 shorts at the partition's north pins).
The routed abstract keeps its obstructions inside the outline and routed
clean. Flat timing of that trial failed (setup -0.97 ns, hold -0.65 ns),
because its tree had balanced a partition view without clock insertion.

Not checked
-----------

Sign-off of the top, the stricter antenna deck on the GDS, and the workload
activity.
