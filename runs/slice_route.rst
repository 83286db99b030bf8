Slice: first routing, stopped in detailed routing
=================================================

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

Diagnosis, not yet confirmed. All 11 failing route boxes lie in one column,
x from 151.62 to 155.61 um, which holds the pin edges of both root tables
(``fakeram7_256x32``, R0 at x = 152.152 um), and every failing pin belongs to
a root table. The pins are 24 nm squares on M4 at the macro edge. The macro
origins are on the row grid (0.54 + 0.27n um), which puts every SRAM pin 12 nm
off the M4 track grid (0.012 + 0.048k um), and a pair of the core's M5 supply
straps runs over the root tables 0.56 um inside their pin edge. The other SRAMs
share the track offset, and the router had not failed on them when it stopped,
but it had completed only 20% of the first iteration.

Next steps: place every SRAM with its origin on both grids (y a multiple of
2.16 um), so that its pins lie on M4 tracks, and keep the core's M5 straps
clear of the macros' pin edges. Then route again.

=================================== =============== =====================
Figure                              clock tree      global route, repaired
=================================== =============== =====================
setup WNS (ps, slow)                +2.2            +0.2
hold WNS (ps, fast)                 +15.0           +15.0
global-route overflow               ..              0
wire length (um, global route)      ..              374,797
DRC count                           ..              not reached
=================================== =============== =====================

Not reached: detailed routing, the DRC count, timing with extracted
parasitics and the top's routing.
