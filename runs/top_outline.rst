Top: the 1.5:1 outline and timing against the slice after its tree
===================================================================

With the lower, wider slice (``slice_outline.rst``) and its new views
(``slice_abstract.rst``), the top was floorplanned and globally placed again.
The floorplan script sized the strip from the top's own area at 50%:

::

   cells = 30180
   cell_area_scan_um2 = 4446.3
   macro_area_um2 = 10395.0
   core_um = (277.992, 418.5)
   strip_um = 66.96
   utilization_pct = 49.9

The die is 280.15 by 420.66 um, which is 1.50:1 with the long edges west and
east, so the outline row of ``signoff/pending`` is closed. Global placement
reached an overflow of 0.0999, and the floorplan check passed:

::

   PASS  utilization: 49.9% against 50%
   PASS  core_clk at the northeast corner
   PASS  slice channels: [2.7, 2.7, 2.7] um
   PASS  slice orientations: R0 MX R0 MX
   check_floorplan: 0 failure(s)

Timing of the placed top, with ideal clocks and placement parasitics, read by
``scripts/report_timing.tcl``, which now also reports the paths to and from
the slice pins:

::

   worst slack max 145.2
   tns max 0.0
   worst slack min -19.2
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
    -277.0  693.0   macro clock tree delay
           299.8   slack (MET)

=================================== ============= =============
Figure                              335 x 352 um  280 x 421 um
=================================== ============= =============
outline (height to width)           1.05:1        1.50:1
setup WNS, all paths (ps, slow)     +103.8        +145.2
setup TNS (ps)                      0             0
setup WNS, into a slice             ..            +299.8
setup WNS, out of a slice           ..            +578.1
hold WNS, all paths (ps, fast)      -18.7         -19.2
hold WNS, into a slice              ..            +251.7
hold WNS, out of a slice            ..            +13.4
overflow                            0.0998        0.0999
utilization, plan's measure         50.1%         49.9%
=================================== ============= =============

The worst setup path is now the top's own ``rpt_tvalid`` output, and the only
hold misses are SRAM inputs (the context table's 50 ps hold time), which the
top's tree and hold repair are left to fix. With ideal clocks, the timer
moves a slice's capture clock earlier by the view's clock-tree delay (277 ps
for setup, 415 ps for hold at the fast corner), as if the top's tree were
balanced to the slice's own. The figures are estimates, because the views
rest on the slice's placement parasitics and the SRAMs' typical-only views.
The picture is ``pme_top_place.png``.

Since this run, the match list and the report FIFO have moved up by about
1 um onto the M4 track grid (``slice_route.rst``), and the slice views will
change with the slice's new floorplan. Neither has been run at the top yet.

Not run: the top's clock tree and repair, and flat timing across both
levels.
