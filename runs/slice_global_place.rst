Slice: global placement and its checks
======================================

The flow through global placement ends with ``flow/hooks/post_global_place.tcl``.
Its first version failed a correct design:

::

   [WARNING PSM-0038] Unconnected shape on net VDD at (1.264um, 27.347um) - (2.344um, 27.360um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause. After global placement the cells are not yet on their rows, so their
M1 supply pins touch no rail. Fix: the grid is checked alone
(``check_power_grid -floorplanning``), and each cell's supply pins are
checked for a net.

The next run legalized with an error:

::

   [WARNING DPL-0004] Placed in rows check failed (1354).
   [ERROR DPL-0033] detailed placement checks failed.

Cause. The half-density blockages in front of the macro pin edges were
created at macro placement, and the legalizer counts the end-cap cells under
them as off their rows. Without the blockages the check passed. Fix: the
blockages are created just before global placement and removed after it.
Macro origins are also snapped to the site and row grid.

The pins were first placed in one region for each interface, which did not
fit (``PPL-0078``: 112 positions for a group of 149). One region for the west
edge, with each interface as an ordered group, fits on M4 and M6.

================================ ========== ========== ==========
Figure                           3_3 first  3_3 final  3_place
================================ ========== ========== ==========
stage reached                    failed     passed     passed
setup WNS (ps, slow, ideal clk)  ..         +28.5      +38.1
setup TNS (ps)                   ..         0          0
hold WNS (ps, fast, ideal clk)   ..         -18.6      -18.9
overflow                         ..         0.099      ..
cells                            49,278     ..         47,236
SLVT share                       ..         ..         11.7%
utilization, plan's measure      ..         51.4%      ..
================================ ========== ========== ==========

The hold misses are the SRAM inputs' 50 ps hold time, which the clock tree
step repairs. The worst setup path starts at the interleave-slot counter
``phase[0]``, which fans out through five buffers to every lane: the RTL
should give each lane its own copy. The sign-off command's early run on this
database gives SIGNOFF PARTIAL with lock, placement, sdc, constrained and
exceptions passed. Timing rests on typical-only SRAM views and is an
estimate.

After the clock tree, with the constraints read again and timing repaired in
``POST_CTS_TCL``, the slice reads +0.2 ps of setup slack, no negative total
and +13.0 ps of hold slack (fast corner), with 10,923 um2 of cells and macros.
