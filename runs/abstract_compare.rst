Abstracts against release 1.0
=============================

The chip integrates later releases of the block in place of release 1.0,
so the outline of each level and the position, shape and layer of every
pin must stay as they are. ``make abstract-check`` compares the partition's
abstract (``build/bf_part/views/bf_part.lef``) and the top's hand-off
abstract (``build/handoff/bf_top.lef``) with a table of release 1.0 in
``flow/abstracts``. It compares the macro's name, class, origin and size,
the set of pin names, each pin's direction, use and number of ports, and
the layers and shapes of every pin, exactly to the database unit. The
obstructions are left out, because the abstract writer derives them from
the layout inside, which may change between releases. The check fails on
any difference, on a missing file, on a LEF that it cannot read, on a pin
statement that it does not know and on a coordinate off the database unit.
``make handoff-check`` runs it too.

The reference tables were written by ``flow/abstract_compare.py --dump``
from the LEF files of a clean build of commit ``00b2a6d`` (release 1.0):

========================== ====== ========== ===================== ============
Table                      Pins   Pin shapes Size (um)             Layers
========================== ====== ========== ===================== ============
``bf_part_1.0.txt``        202    237        739.200 x 1477.980    Metal4,
                                                                   TopMetal1
``bf_top_1.0.txt``         507    520        3129.600 x 2233.980   Metal3,
                                                                   Metal4,
                                                                   TopMetal2
========================== ====== ========== ===================== ============

Both abstracts of that build pass against their tables, with
``BLOCK_VIEWS`` and ``HANDOFF`` set to the views and hand-off folders of
that build::

   abstract-compare: PASS bf_part, size, 202 pins and 237 pin shapes as in flow/abstracts/bf_part_1.0.txt
   abstract-compare: PASS bf_top, size, 507 pins and 520 pin shapes as in flow/abstracts/bf_top_1.0.txt
   abstract-check: PASS, both abstracts as in release 1.0

Checks seen to fail
-------------------

Copies of the release LEF files were changed by one line each and compared
with the same tables. A pin moved by one pin pitch, in the partition and at the
top (through ``make abstract-check-bf_top`` with ``HANDOFF`` set to the
folder of the copy)::

   abstract-compare: DIFF pin psum_data[5]: shape Metal4 RECT 436.700 1476.980 436.900 1477.980 in the reference, Metal4 RECT 439.100 1476.980 439.300 1477.980 built (moved by 2.400 0.000 um)
   abstract-compare: FAIL bf_part, 1 difference (outline equal, 1 of 202 pins changed) against flow/abstracts/bf_part_1.0.txt

   abstract-compare: DIFF pin m_axis_tlast: shape Metal3 RECT 3128.600 1783.580 3129.600 1783.780 in the reference, Metal3 RECT 3128.600 1785.680 3129.600 1785.880 built (moved by 0.000 2.100 um)
   abstract-compare: FAIL bf_top, 1 difference (outline equal, 1 of 507 pins changed) against flow/abstracts/bf_top_1.0.txt
   make: *** [flow/handoff.mk:160: abstract-check-bf_top] Error 1

A pin's layer changed::

   abstract-compare: DIFF pin psum_valid: layer Metal4 in the reference, Metal3 built
   abstract-compare: DIFF pin psum_valid: shape Metal4 RECT 419.900 1476.980 420.100 1477.980 in the reference, Metal3 RECT 419.900 1476.980 420.100 1477.980 built (layer changed)
   abstract-compare: FAIL bf_part, 2 differences (outline equal, 1 of 202 pins changed) against flow/abstracts/bf_part_1.0.txt

   abstract-compare: DIFF pin adc_data[0]: layer Metal4 in the reference, Metal5 built
   abstract-compare: DIFF pin adc_data[0]: shape Metal4 RECT 645.500 2232.980 645.700 2233.980 in the reference, Metal5 RECT 645.500 2232.980 645.700 2233.980 built (layer changed)
   abstract-compare: FAIL bf_top, 2 differences (outline equal, 1 of 507 pins changed) against flow/abstracts/bf_top_1.0.txt

The other bad inputs failed as well:

================================================ =================================================
Bad input                                        Result
================================================ =================================================
partition height 1,480 um                        ``DIFF size 739.200 1477.980 in the reference,
                                                 739.200 1480.000 built``
``psum_last`` renamed ``psum_end``               two differences, one pin in each file only
coordinate 436.7005 um                           ``436.7005 um is off the database unit of
                                                 1/1000 um``
unknown statement in ``psum_valid``              ``pin psum_valid has a statement 'SHIELDNET'
                                                 that cannot be read``
LEF cut after 40,000 bytes                       ``ends inside a section``
no LEF in the folder                             ``bf_top.lef is missing``
reference table with one line misspelt           ``unreadable line``
================================================ =================================================

One obstruction rectangle of the top was cut by 10 um, and the top still
passes, as intended.

Not checked
-----------

- The pin shapes are compared with the release's abstract only, not with
  the GDS of either release.
- The antenna figures of the pins are not compared. They follow the wiring
  inside and are read by the chip's router from the new abstract.
