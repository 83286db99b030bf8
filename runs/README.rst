Runs
====

Figures after placement use ideal clocks, placement parasitics and the SRAMs'
typical-only views, so they are estimates. Setup is read at the slow corner
and hold at the fast one. DRC counts are the detailed router's.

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
pme_slice  global place   +41.9     0          -18.4     0.0985   ..    10,409       slice_outline.rst
pme_slice  detailed place +48.5     0          -18.8     ..       ..    10,409       slice_outline.rst
pme_slice  clock tree     +2.2      0          +15.0     ..       ..    10,940       slice_outline.rst
pme_top    global place   +145.2    0          -19.2     0.0999   ..    ..           top_outline.rst
pme_slice  global route   +0.2      0          +15.0     0        ..    ..           slice_route.rst
pme_slice  detailed route stopped   ..         ..        ..       ..    ..           slice_route.rst
pme_slice  clock tree     +4.3      0          +15.0     ..       ..    ..           slice_route.rst
pme_slice  global route   +3.1      0          +15.1     0        ..    ..           slice_route.rst
pme_slice  detailed route ..        ..         ..        ..       2,304 ..           slice_route.rst
pme_slice  global route   +3.4      0          ..        0        ..    ..           slice_final.rst
pme_slice  sign-off       -1.0      -3.0       +4.4      ..       0     ..           slice_final.rst
pme_slice  ECO sign-off   +24.2     0          +4.4      ..       0     ..           slice_eco.rst
pme_top    clock tree     met       0          +15.0     ..       ..    ..           top_route.rst
pme_top    global route   met       0          +15.0     0        ..    ..           top_route.rst
pme_top    detailed route ..        ..         ..        ..       8,632 ..           top_route.rst
pme_top    detailed route ..        ..         ..        ..       1,936 ..           top_route.rst
pme_top    detailed route ..        ..         ..        ..       0     ..           top_route.rst
pme_top    sign-off       +16.9     0          +1.1      ..       0     ..           top_route.rst
pme_top    ECO sign-off   +16.9     0          +0.9      ..       0     ..           top_route.rst
pme_top    eco2 sign-off  +16.9     0          +0.9      ..       0     ..           top_route.rst
pme_top    eco3 sign-off  +16.9     0          +0.9      ..       0     ..           top_route.rst
pme_top    eco4 sign-off  +16.5     0          +0.9      ..       0     ..           top_route.rst
pme_slice  release        +24.2     0          +4.4      0        0     7,350        release_1_0.rst
pme_top    global route   met       0          +15.0     0        ..    ..           release_1_0.rst
pme_top    release        +30.1     0          +5.8      0        0     5,183        release_1_0.rst
pme_slice  release 1.1    +19.0     0          +6.2      0        0     7,345        release_1_1.rst
pme_top    release 1.1    +16.3     0          +7.8      0        0     5,193        release_1_1.rst
pme_slice  clock tree     +1.9      0          +10.4     ..       ..    11,696       slice_scan_order.rst
pme_slice  clock tree     +9.7      0          +13.5     ..       ..    11,467       slice_scan_order.rst
pme_slice  1.1 rebuilt    +19.0     0          +6.2      0        0     7,345        release_1_1_power_hold.rst
pme_top    1.1 rebuilt    +16.3     0          +7.8      0        0     5,193        release_1_1_power_hold.rst
pme_slice  global route   +0.8      0          +15.0     0        ..    ..           release_1_2_development.rst
pme_slice  sign-off       +6.1      0          +1.5      0        0     6,880        release_1_2_development.rst
pme_top    clock tree     met       0          +15.0     ..       ..    ..           release_1_2_development.rst
pme_top    global route   +16.8     0          +15.0     0        ..    ..           release_1_2_development.rst
pme_top    ECO            +6.9      0          +7.2      0        0     ..           release_1_2_development.rst
pme_slice  ECO stopped    -11.7     ..         +13.3     0        0     ..           release_1_2.rst
pme_slice  release 1.2    +41.1     0          +6.6      0        0     6,984        release_1_2.rst
pme_top    global route   +27.9     0          +14.3     0        ..    ..           release_1_2.rst
pme_top    release 1.2    +1.2      0          +5.1      0        0     4,977        release_1_2.rst
pme_slice  1.3 first run  +41.1     0          +6.6      0        0     6,984        release_1_3.rst
pme_top    ECO stopped    ..        ..         ..        0        ..    ..           release_1_3.rst
pme_top    sign-off 1.3   +31.0     0          +9.1      0        0     4,925        release_1_3.rst
pme_top    flat 1.3 first +34.2     0          -10.9     ..       ..    ..           release_1_3.rst
pme_slice  release 1.3    +41.1     0          +6.6      0        0     6,984        release_1_3_port_hold.rst
pme_top    release 1.3    +19.6     0          +6.6      0        0     4,928        release_1_3_port_hold.rst
pme_top    flat 1.3       +25.8     0          +5.5      ..       ..    ..           release_1_3_port_hold.rst
========== ============== ========= ========== ========= ======== ===== ============ ==================================

Slice areas are cells and macros (synthesis counts every flip-flop at the
area of its scan twin). The top's first figures are those of paths to and from
the slices through an abstract written before the slice's clock tree. The
second row times the same placed top against views of the slice after its
clock tree. The slice's clock-tree rows are after the flow's repair, with the
constraints read again after the tree.

The rows from ``slice_outline.rst`` on are of the 1.5:1 outline (slice
211.03 by 102.60 um, block 280.15 by 420.66 um), and the earlier ones of the
first outline (slice 253.80 by 85.32 um, block 335 by 352 um). The last top row
is timed against views written from the slice after its tree without a driver
on the clock (``slice_abstract.rst``). The last three slice rows are of the
floorplan with the SRAMs on the M4 track grid, run in a scratch work area.

The sign-off rows are the command's own figures (setup at SS, hold at FF,
with its extraction). Their DRC column is the detailed router's count at the
end of routing; the command's deck passed on the windows it drew, which left
markers of rules that stock blocks break too unjudged. The ECO row is
``SIGNOFF PASS``. The top's rows from ``top_route.rst`` are the flow's own
repair after the tree and after global routing, with estimated parasitics
(from placement, then from the global routes): "met" means the repair found no setup miss, and hold is its
margin of 15 ps. Its detailed-route rows are the router's counts after its
second pass, in run 15 (stopped) and run 16 (with the M6 track patterns),
then run 16's count at the end of routing. The top's sign-off rows are the
command's figures through the slice's views, on run 16 and on the ECO
variants ``eco`` to ``eco4`` (``eco3`` swaps 24 drivers to SLVT, ``eco4``
adds buffers beside the slices' pins); ``eco4``'s is ``SIGNOFF PASS`` and
the earlier ones are not, see ``top_route.rst``.

The release rows are of the clean run (``release_1_0.rst``): the slice's row
is its sign-off after its ECO, the top's global-route row is the flow's own
repair with the global routes, and its last row is the sign-off of the top,
whose ECO stage changed no cell. Their area column is the cell area of
sign-off's report.

The release 1.1 rows are of the clean run with the slice's tree balance and
row-end straps (``release_1_1.rst``), laid out as the release rows: sign-off
after each level's ECO stage, overflow from global routing, DRC the detailed
router's count at the end.

The last two rows are the slice's tree step on the RTL with gated SRAM clocks,
run in a scratch work area: first with the chains of global placement, then
with the chains stitched again in the order of the tree. Their hold is the
flow's estimate after its repair.

The first release 1.3 rows are of its first clean run (``release_1_3.rst``),
laid out as the release rows. Its top ECO stage stopped in detailed routing
and was run again on the same build. Its flat row is
``scripts/flat_timing.py``'s, with both levels flat (setup at SS, hold at
FF), and misses hold. The last three rows are of the run that repairs the
input ports' hold against flat timing's reference in the top's ECO
(``release_1_3_port_hold.rst``), one uninterrupted ``make signoff`` from a
fresh clone.
