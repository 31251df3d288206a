Abstracts of release 1.3 against release 1.2
============================================

Release 1.3 adds four scan pins to the top (``scan_in[44]``,
``scan_in[45]``, ``scan_out[44]``, ``scan_out[45]``), so its abstract can
no longer equal the reference. ``make abstract-check`` now compares both
levels with release 1.2 instead of release 1.0. The tables
``flow/abstracts/bf_top_1.2.txt`` and ``bf_part_1.2.txt`` were written by
``flow/abstract_compare.py --dump`` from ``build/handoff/bf_top.lef`` and
``bf_part.lef`` of the release-1.2 build of commit ``b55df52`` (``make
signoff RELEASE=1.2``), whose routed DEF files have the digests that the
release record gives. Apart from their first line they equal the release
1.0 tables.

The top's check reads the list ``flow/abstracts/bf_top_1.3_added.txt``.
The outline and every pin of the reference must be equal in name,
direction, use and shapes, every listed pin must be present and new, and
any other difference fails, an unlisted new pin included. The partition is
compared with release 1.2 with no list, so it must be equal.

The pin script places release 1.2's pins as before and puts the listed pins
into the gap north of the scan group, which it finds in the database::

   pins: scan_in[44], scan_in[45], scan_out[44], scan_out[45] added north of the scan group at 1684.80, 1687.20, 1689.12, 1691.04 um, below 1699.68 um

Run
---

``make handoff abstract-check`` on the build of commit ``44225cd``
(``runs/scan_chains_1.3.rst``), and ``make handoff-check``, which runs the
same comparison, both passed::

   abstract-compare: PASS bf_part, size, 202 pins and 237 pin shapes as in flow/abstracts/bf_part_1.2.txt
   abstract-compare: PASS bf_top, size and 507 pins as in flow/abstracts/bf_top_1.2.txt, 4 added pins as listed in flow/abstracts/bf_top_1.3_added.txt
   abstract-check: PASS, both abstracts as in release 1.2, with the top's added pins as listed

=========== ============================= =============================
Abstract    Release 1.2                   This build
=========== ============================= =============================
``bf_top``  507 pins, 520 shapes,         511 pins, 524 shapes, the
            3129.600 x 2233.980 um        same size and 507 pins
``bf_part`` 202 pins, 237 shapes,         equal
            739.200 x 1477.980 um
=========== ============================= =============================

Checks seen to fail
-------------------

Copies of this build's top LEF were compared through ``make
abstract-check-bf_top`` with ``HANDOFF`` set to the copy's folder, and
``ADDED_PINS_bf_top`` set to a changed list where one was needed. Each
failed with exit 2.

``m_axis_tlast`` moved up by one pitch::

   abstract-compare: DIFF pin m_axis_tlast: shape Metal3 RECT 3128.600 1783.580 3129.600 1783.780 in the reference, Metal3 RECT 3128.600 1785.680 3129.600 1785.880 built (moved by 0.000 2.100 um)
   abstract-compare: FAIL bf_top, 1 difference (outline equal, 1 of 507 pins changed, 0 of 4 listed pins wrong) against flow/abstracts/bf_top_1.2.txt

``scan_out[45]`` left out of the list::

   abstract-compare: DIFF pin scan_out[45]: in the built LEF, not in the reference
   abstract-compare: FAIL bf_top, 1 difference (outline equal, 0 of 507 pins changed, 1 new pin not listed, 0 of 3 listed pins wrong) against flow/abstracts/bf_top_1.2.txt

``scan_in[45]`` taken out of the LEF::

   abstract-compare: DIFF pin scan_in[45]: listed as added, missing from the built LEF
   abstract-compare: FAIL bf_top, 1 difference (outline equal, 0 of 507 pins changed, 1 of 4 listed pins wrong) against flow/abstracts/bf_top_1.2.txt

``m_axis_tlast`` added to the list::

   abstract-compare: DIFF pin m_axis_tlast: listed as added, but the reference has it
   abstract-compare: FAIL bf_top, 1 difference (outline equal, 0 of 507 pins changed, 1 of 5 listed pins wrong) against flow/abstracts/bf_top_1.2.txt

The release-1.2 LEF itself fails against the list, because it lacks the
four added pins (4 of 4 listed pins wrong).

Not checked
-----------

- The added pins' places are checked only by the floorplan check (east
  edge) and by the list. Their distance to the neighbouring groups is held
  by the pin script, which stops when the gap holds fewer free pitches.
- As before, pins are compared with the abstracts only, not with the GDS,
  and antenna figures are not compared.
