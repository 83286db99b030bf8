Slice: first synthesis and the outline
======================================

The first synthesis of ``pme_slice`` at ``LANES = 2``, with hierarchy kept and
LVT first, gave

::

   cells = 49278
   flops = 7809
   cell_area_scan_um2 = 6676.5
   macro_area_um2 = 4345.4
   core_um = (251.64, 84.24)

which is twice the planned 24,000 cells. The flip-flops alone (7,809) are
more than the plan's whole register estimate. At 52% utilization with the
node table two high (84.24 um of core height), the slice core comes out
251.64 um wide, against the plan's 168 um. The synthesized cell count stays
under 1.5 times the locked ceiling of 48,000 that the size check allows.

Consequence. The block outline follows the slice, so the top comes out about
335 by 352 um, close to square, where the plan has 234 by 351 um (1.5:1).
This is a change of the plan's main sizes and is left to the architecture
(``LANES``, register count) rather than to the flow.

Not done: a run at ``LANES = 3``, which would only widen the slice.

The outline was later brought to 1.5:1 by reshaping the slice rather than the
architecture (``slice_outline.rst``).
