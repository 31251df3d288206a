Partition without the shadow word pair
======================================

The partition was over its area budget. Each slot held a shadow word pair
and a prefetch state machine that filled it before every line, so that a
line could start at any index. A line always starts at depth 0, where the
first point has ``m <= 0`` and needs word 0 alone, so the pair served no
case that can occur (Brachiumo-BF design specification, Stage two). The
slot now keeps only the shadow start state, and its window runs on across
a line start. The start-word unit went with it.

Both netlists were built with the same synthesis script, the unchanged RTL
from a clean export of commit ``6f874ac`` and the new RTL at ``5f3893e``::

   make synth-part THREADS=4 BUILD=SCRATCH      # in the export
   make synth-part THREADS=4
   make equiv-part THREADS=4

The synthesis summary of the new partition reads::

   16989 cells, 3190 of them registers, area 658029.7; the clock of 6.45 ns
   is met with 0.06 ns to spare, by an estimate of the layout

Results
-------

The standard-cell area leaves out the four 256x64 macros (372,722 um2).
The scan figure swaps every flip-flop for its scan version of the same
drive (14.5 um2 more at drive 1, 21.8 um2 at drive 2) and is an estimate
until the layout inserts them.

=================================== ============ ============
Figure                              Before       After
=================================== ============ ============
cells                               20,704       16,989
flip-flops                          3,834        3,190
standard-cell area (um2)            345,054      285,308
with scan flip-flops (um2)          400,974      331,952
share of the 350,112 um2 budget     115 %        95 %
estimated setup slack (ns)          +0.12        +0.06
equivalence with RTL                             proved
=================================== ============ ============

The latest path is still the weight product of a slot (``product_low`` to
``contribution``), which the change did not touch.

The top-level testbench gave the same result on both RTL versions, with
identical printed lines in every run. Fifteen of its 17 items pass, with
``FIGURE points_per_kcycle 1000`` in the workload run. The runs
``resets`` and ``reset_all`` fail on both, at the same cycle and with the
same messages (a ring response with ``VALID = 0`` during ``rst_n``, and an
unexpected beat after a reset).

A random partition testbench against the interface model, outside the
repository, ran eight seeds of 2,600 to 4,373 points each on the new RTL
with no mismatch, including line starts at ``F = 0`` and at ``m = 0``,
setups replaced by later ones and gaps in ``pt_valid``. A directed run
put the removal of a written slot at points from pin cycle ``w - 6``
on, with ``w - 7`` still holding the old data, for a write and for
``bist_start``.

Not checked
-----------

The partition was not placed or routed with the new netlist, and the
scan figure is an estimate. Mutants and coverage were not rerun.
