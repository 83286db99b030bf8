Runs
====

Figures after placement use ideal clocks, placement parasitics and the SRAMs'
typical-only views, so they are estimates. Setup is read at the slow corner
and hold at the fast one. DRC counts come only from routing, which has not
been run.

========== ============== ========= ========== ========= ======== ===== ============ ==================================
Level      Stage          WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Area (um2)   Record
========== ============== ========= ========== ========= ======== ===== ============ ==================================
pme_slice  floorplan      ..        ..         ..        ..       ..    ..           slice_power_grid.rst
pme_slice  synthesis      ..        ..         ..        ..       ..    11,022       slice_first_synthesis.rst
pme_slice  global place   +28.5     0          -18.6     0.099    ..    10,417       slice_global_place.rst
pme_slice  detailed place +38.1     0          -18.9     ..       ..    10,410       slice_global_place.rst
pme_slice  clock tree     +0.2      0          +13.0     ..       ..    10,923       slice_global_place.rst
pme_top    global place   -1271.5   -964,514   -1726.3   0.0998   ..    ..           top_global_place.rst
pme_top    same, new view +103.8    0          -18.7     0.0998   ..    ..           top_global_place.rst
========== ============== ========= ========== ========= ======== ===== ============ ==================================

Slice areas are cells and macros (synthesis counts every flip-flop at the
area of its scan twin). The top's first figures are those of paths to and from
the slices through an abstract written before the slice's clock tree. The
second row times the same placed top against views of the slice after its
clock tree. The slice's clock-tree row is after the flow's repair, with the
constraints read again after the tree.
