Slice: routing and the SRAM track grid
======================================

The slice of the 1.5:1 outline (``slice_outline.rst``) was routed from its
clock-tree database with ``make slice-route``. Global routing finished without
overflow on M2 to M6:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              459841        165272           35.94%             0 /  0 /  0
   M3              594526        188007           31.62%             0 /  0 /  0
   M4              458636         74145           16.17%             0 /  0 /  0
   M5              486663         31038            6.38%             0 /  0 /  0
   M6              350810         46596           13.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 374797 um

With global-routing parasitics, 914 endpoints missed setup (worst -84.2 ps,
total -5,878 ps, mostly lane registers such as ``end_byte``), against +2.2 ps
with placement parasitics after the tree. The flow's repair after global
routing brought setup to +0.2 ps and hold to +15.0 ps with 246 more hold
buffers.

Detailed routing then stopped in its first iteration:

::

   [ERROR DRT-0255] Maze Route cannot find path of net root_rdata\[1\] in worker of routeBox ( 151620 0 ) ( 155610 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_1_core_clk in worker of routeBox ( 151620 39900 ) ( 155610 43890 ).
   [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[1\].u_lane/u_root/net7097 in worker of routeBox ( 151620 95760 ) ( 155610 99750 ).
   Error: detail_route.tcl, 54 DRT-0255

Diagnosis. All 11 failing route boxes lie in one column,
x from 151.62 to 155.61 um, which holds the pin edges of both root tables
(``fakeram7_256x32``, R0 at x = 152.152 um), and every failing pin belongs to
a root table. The pins are 24 nm squares on M4 at the macro edge. The macro
origins are on the row grid (0.54 + 0.27n um), which puts every SRAM pin 12 nm
off the M4 track grid (0.012 + 0.048k um), and a pair of the core's M5 supply
straps runs over the root tables 0.56 um inside their pin edge. The other SRAMs
share the track offset, and the router had not failed on them when it stopped,
but it had completed only 20% of the first iteration.

Fix. ``flow/floorplan.py`` now places every SRAM with its origin at a
multiple of 2.16 um in y, where the rows and the M4 tracks meet, so that its
pins lie on M4 tracks. The M5 straps were left as they are. The slice was run
again from floorplan to routing in a scratch work area with the new
floorplan (macros moved by up to 2.7 um, the halves of each bank 43.2 um
apart). Its figures up to the clock tree are close to the first run's, and
the floorplan check passed again (utilization 51.2%). Detailed routing then
passed the point where the first run stopped without any ``DRT-0255``:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 11635 violations.
   [INFO DRT-0199]   Number of violations = 14707.
   eolKeepOut           0      0   6651      0    440      0    181      0     12      0      0
   Total wire length = 294693 um.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2304.
   eolKeepOut           0   1110      0     58      0     57      0      3      0

=================================== =============== =============== ===============
Figure                              first, tree     second, tree    second, routed
=================================== =============== =============== ===============
setup WNS (ps, slow)                +2.2            +4.3            ..
hold WNS (ps, fast)                 +15.0           +15.0           ..
setup misses after global route     914 (-84.2 ps)  199 (-33.7 ps)  ..
setup WNS after repair (ps)         +0.2            +3.1            ..
global-route overflow               0               0               ..
wire length (um, global route)      374,797         370,798         ..
DRC count (router)                  stopped         ..              2,304 (pass 1)
=================================== =============== =============== ===============

The second run was stopped by hand after the router's second pass (2,304
violations, from 14,707), to leave the machine to the confirmation runs, so
it gives no final DRC count. Most of what remains is end-of-line keep-out and
spacing on M2 and M3, which later passes usually clear. The repository's own
build (``build/pme_slice``) was then placed again with the new floorplan and
checked (``make ci-place``, utilization 51.3%, overflow 0.0985), but it was
not taken to its tree or routed, and the slice views used by the top are
still those of the first floorplan. In that build the half-density strips in
front of the SRAM pin edges follow the moved macros, which they did not yet do
in the scratch run.

Not reached: a finished detailed route and its DRC count, timing with
extracted parasitics, and routing at the top, whose SRAMs have the same pins
and now stand on the same grid.
