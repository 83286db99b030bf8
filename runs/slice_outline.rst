Slice: a lower, wider outline for a 1.5:1 block
===============================================

The first slice floorplan set the core height from the node table, two
``fakeram_256x64`` high (84.24 um), and took the width from the area at 52%,
which gave a slice of 253.80 by 85.32 um. Four such slices in a column with the
top's strip beside them made the block 335 by 352 um, close to square, where
the statement of work asks for about 1.5:1 with the long edges west and east.

Cause. The slice synthesized at twice the planned cell count, and the whole of
that growth went into its width, which is also the block's width. Fix: the
slice core height is set to 376 rows (101.52 um), so that four slices and the
top's strip give a block of 1.5:1, and the width follows from the same area at
52%. The node stack stays two high in two columns facing the crossbar channel,
and is centered in the taller core. The derivation is in the flow document
(Floorplan).

::

   cells = 49278
   cell_area_scan_um2 = 6676.5
   macro_area_um2 = 4345.4
   core_um = (208.872, 101.52)
   utilization_pct = 52.0

The slice then ran again from floorplan to clock tree. Global placement ended
at an overflow of 0.0985, with the routability loop stopping at its best
congestion (``GPL-0089``, weighted congestion 1.09). The floorplan check
passed:

::

   PASS  utilization: 51.3% against 52%
   PASS  node banks face their channel: pin edges at [177.208, 193.212]
   PASS  pin sides
   check_floorplan: 0 failure(s)

The repair after the tree started from 45 setup misses (worst -42.1 ps, into
``g_lane[0].u_lane/record``) and 1,568 hold misses, and ended with

::

   [INFO RSZ-0032] Inserted 3709 hold buffers.
   worst slack max 2.2
   tns max 0.0
   worst slack min 15.0

The first run of the Makefile's abstract target placed the slice a second
time, because the edit to ``func.sdc`` had synthesized the slice again inside
the floorplan step, after the outline file had been written, so the outline
was older than its netlist on the next call. The floorplan targets now bring
synthesis up to date before they compare the outline with it. The second
placement gave the same figures as the first.

========================================= ================ ================
Figure                                    253.80 x 85.32   211.03 x 102.60
========================================= ================ ================
setup WNS, global place (ps, slow)        +28.5            +41.9
setup WNS, detailed place (ps, slow)      +38.1            +48.5
hold WNS, detailed place (ps, fast)       -18.9            -18.8
overflow                                  0.099            0.0985
setup WNS, clock tree (ps, slow)          +0.2             +2.2
setup TNS, clock tree (ps)                0                0
hold WNS, clock tree (ps, fast)           +13.0            +15.0
cells and macros, clock tree (um2)        10,923           10,940
utilization, plan's measure               51.4%            51.3%
========================================= ================ ================

Timing uses placement parasitics and the SRAMs' typical-only views, so it is
an estimate. The worst setup path after the tree still starts at the
interleave-slot counter ``phase[0]``, launched 423 ps after the clock pin and
captured at 313 ps, so 110 ps of the loss is clock skew.

The SRAMs have since moved onto the M4 track grid (``slice_route.rst``). The
figures above are of the floorplan before that move, and the picture
(``pme_slice_place.png``) is of the placed slice after it.
