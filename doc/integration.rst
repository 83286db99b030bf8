Integration
===========

``pme_top`` is a multi-pattern string matcher for one 100 Gb/s port of a DPI
processor, delivered as a hard macro in ASAP7. It runs the matcher on
``core_clk`` at 1.0 GHz and its APB4 register interface on ``apb_clk`` at
100 MHz. Inside are four match slices (``pme_slice``, one hardened block
placed four times) and the top level's logic and SRAMs, 52 SRAM macros in
all. What the ports and registers do is given in the Interface document.

The figures below are of the release 1.1 run (run record ``release_1_1``),
in which both levels were built from an empty build directory and sign-off
gave SIGNOFF PASS at both levels. The top of that run was built by the flow
that draws the second supply straps and the clock pair buffers in its grid
and clock tree stages, followed by one ECO stage, which changed no cell in
that run. The slice is its ECO result from the same run, with its tree
balanced after it is built and M5 straps at its rows' ends beside the
macros. The outline, the pins, the macro and slice placements and the
slice's LEF view are the same in that run as in the release 1.0 run (run
record ``release_1_0``): the two runs' DEF pin sections and placements and
the two LEF views were compared and are equal.

Figures marked as estimates rest on the slice's timing views, on the SRAMs'
timing views, which are typical only, or on the assumed SRAM power (3 mW for
each SRAM and 6 mW for each ``fakeram7_2048x39``).

Outline
-------

North is up. The outline was fixed at RTL freeze (run record ``rtl_freeze``),
and the values below are read from the routed database of the release 1.1 run
(run record ``release_1_1``).

================ ==============================================================
Item             Value
================ ==============================================================
Die              280.152 by 420.66 um (117,849 um2), 1.50:1, long edges west
                 and east
Core             277.992 by 418.50 um, 1.08 um inside the die on each side
Signal wires     M2 to M7
Supply grid      M1, M2 and M5 to M9, with the supply pins on M9
================ ==============================================================

Pins
~~~~

The signal pins lie on the west, south and north edges. Within a group the
pins follow the order of their names and bit indices from the south end (west
edge) or the west end (south edge). Bit 0 of a bus is therefore its southern
or western pin. The floorplan fixes each group to a region of its edge, and
the pin placer chooses the positions inside it. The extents are those of the
release 1.1 run (run record ``release_1_1``), and a rebuild keeps each group
inside its region.

================ ==== ===== ===== ==================== ================== =====
Group            Pins Edge  Layer Extent (um)          Region (um)        Pitch
================ ==== ===== ===== ==================== ================== =====
ingress          159  west  M4    y 200.112 to 215.304 y 165.33 to 215.33 0.096
reports          66   west  M6    y 223.424 to 231.776 y 215.33 to 240.33 0.128
APB              88   south M5    x 23.280 to 31.656   x 4.00 to 34.90    0.096
clock and resets 3    south M5    x 35.472 to 35.688   x 34.90 to 35.95   0.096
test controls    2    south M5    x 36.528 to 36.648   x 35.95 to 36.65   0.096
scan inputs      40   south M5    x 44.400 to 48.168   x 36.65 to 50.70   0.096
scan outputs     40   south M5    x 58.416 to 62.184   x 50.70 to 64.74   0.096
core clock       1    north M5    x 278.160 to 278.184 x 278.152          none
================ ==== ===== ===== ==================== ================== =====

================ ==============================================================
Group            Ports, in order from the south or west
================ ==============================================================
ingress          ``in_tdata[127:0]``, ``in_tid[11:0]``, ``in_tkeep[15:0]``,
                 ``in_tlast``, ``in_tready``, ``in_tvalid``
reports          ``rpt_tdata[63:0]``, ``rpt_tready``, ``rpt_tvalid``
APB              ``apb_paddr[11:0]``, ``apb_penable``, ``apb_pprot[2:0]``,
                 ``apb_prdata[31:0]``, ``apb_pready``, ``apb_psel``,
                 ``apb_pslverr``, ``apb_pstrb[3:0]``, ``apb_pwdata[31:0]``,
                 ``apb_pwrite``
clock and resets ``apb_clk``, ``apb_rst_n``, ``core_rst_n``
test controls    ``scan_en``, ``test_mode``
scan inputs      ``scan_in[39:0]``
scan outputs     ``scan_out[39:0]``
core clock       ``core_clk``
================ ==============================================================

The M4 pins are 0.084 by 0.024 um and the M6 pins 0.069 by 0.032 um, both
starting at the west edge. The M5 pins on the south edge are 0.024 by
0.084 um. ``core_clk`` is 0.024 by 0.192 um, about 2 um from the northeast
corner. The south pins lie along the top's strip only, because below slice 0
their wires had no horizontal tracks.

Macros inside the block
~~~~~~~~~~~~~~~~~~~~~~~

The slices form a column at the east edge with 1.08 um channels between them,
and the top's strip, about 67 um wide, lies west of them. Positions are the
lower left corners in the release 1.1 run (run record ``release_1_1``).

=================== ================== ====== ===================
Instance            Master             Orient Origin (um)
=================== ================== ====== ===================
``u_slice0``        pme_slice          R0     67.824, 2.160
``u_slice1``        pme_slice          MX     67.824, 105.840
``u_slice2``        pme_slice          R0     67.824, 209.520
``u_slice3``        pme_slice          MX     67.824, 313.200
flow-context bank 0 fakeram7_2048x39   MY     1.080, 252.720
flow-context bank 1 fakeram7_2048x39   R0     29.376, 252.720
match list          fakeram7_2048x39   R0     29.376, 2.160
report FIFO         fakeregfile_64x64  R0     11.070, 170.640
=================== ================== ====== ===================

Each slice holds 12 more SRAMs: four ``fakeram_256x64`` (node table), two
``fakeregfile_128x64`` (staging buffer), four ``fakeram_32x46`` (class maps)
and two ``fakeram7_256x32`` (root tables). Because these SRAMs have no layout
in the kit, the block's GDS holds each of the six masters as an empty cell,
and sign-off's DRC and LVS took them as their LEF pins in the release 1.1 run
(run record ``release_1_1``). Their layout is not part of the hand-off.

Slice
~~~~~

The top and its sign-off read the slice through its LEF abstract and its
Liberty views, written from the slice's ECO result in the release 1.1 run
(run record ``release_1_1``). The chip does not connect to the slice, which is
listed here because its abstract shapes the top's routing.

================ ==============================================================
Item             Value
================ ==============================================================
Size             211.032 by 102.60 um
Signal pins      409 on the west edge, on M4 (158) and M6 (251)
Clock pin        ``core_clk`` on M5 at the middle of the north edge
                 (x 105.5 um)
Supply pins      the slice's M6 straps, 0.288 um wide and 5.4 um apart for
                 each rail, 20 shapes a rail
Obstructions     M1 to M6 over the whole slice, with a notch on M5 at the
                 clock pin
================ ==============================================================

Port budgets
------------

A budget counts from the mean arrival of the port's clock at the block's
registers, on the rising edge, at each corner. In the constraints the
reference is the register nearest that mean, so the insertion delay of the
block's clock tree does not take from the budget. An input delay is the time
that the outside takes from that edge to the pin, and an output delay the
time that the outside needs from the pin to its capturing register. The
minimum delays are zero.

Functional mode (``core_clk`` 1.0 ns, ``apb_clk`` 10 ns):

============== ======== ========== =========== ================================
Group          Clock    Input (ns) Output (ns) Ports
============== ======== ========== =========== ================================
ingress        core_clk 0.45       0.45        ``in_tvalid``, ``in_tdata``,
                                               ``in_tkeep``, ``in_tlast`` and
                                               ``in_tid`` (inputs),
                                               ``in_tready`` (output)
reports        core_clk 0.40       0.40        ``rpt_tready`` (input),
                                               ``rpt_tvalid`` and
                                               ``rpt_tdata`` (outputs)
APB            apb_clk  4.0        4.0         ``apb_p*``
scan, core     core_clk 0.10       0.10        ``scan_in``, ``scan_out``
                                               other than bit 7
scan, APB      apb_clk  0.10       0.10        ``scan_in[7]``, ``scan_out[7]``
test controls  core_clk 0          none        ``test_mode`` and ``scan_en``,
                                               held low
resets         none     none       none        ``core_rst_n``, ``apb_rst_n``
============== ======== ========== =========== ================================

Shift mode (both clocks 5.0 ns) gives the data ports 2.0 ns each way against
their clock (``core_clk``, or ``apb_clk`` for the APB ports and chain 7). The
scan budgets in functional mode are a token, since the tester uses the scan
ports only in shift. The reset pins have no budget. Each feeds only its
synchronizer, and the wire inside the block is held to 1.0 ns.

The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each input, clocks
included, and a load of 5 fF on each output. A weaker driver or a heavier
load at the pin adds delay that is not in the block's figures.

The chip must clock the neighbor's port registers at the block's mean
arrival, that is, at the arrival at the ``core_clk`` pin plus the port
registers' mean given under Clock. In the release 1.1 run (run record
``release_1_1``) that mean is 491.9 ps at SS and 336.8 ps at FF. Any offset of
the neighbor's clock from that arrival counts against the budget.

========= ====== ==============================================================
Direction Check  What the neighbor must meet
========= ====== ==============================================================
input     setup  Its clock-to-output, the wire to the pin and any lateness of
                 its clock fit in 450 ps (ingress) or 400 ps (``rpt_tready``)
                 at SS.
input     hold   Its minimum clock-to-output and wire delay cover any
                 earliness of its clock at FF, because hold inside the block
                 is checked against a zero minimum delay.
output    setup  The wire from the pin, its setup time and any earliness of
                 its clock fit in 450 ps (``in_tready``) or 400 ps
                 (``rpt_tvalid``, ``rpt_tdata``) at SS.
output    hold   The minimum wire delay from the pin covers its hold time and
                 any lateness of its clock at FF.
========= ====== ==============================================================

The same holds for the APB master against the mean arrival of ``apb_clk``
(77.0 ps at SS and 48.4 ps at FF in the release 1.1 run), with 4.0 ns in place
of the core budgets.

Clock
-----

``core_clk`` enters on M5 at the north edge, about 2 um from the northeast
corner, where the chip's clock spine reaches the block. A trunk of placed
buffers runs down the east margin to a tap in each channel where two slices'
clock pins face each other, and to a branch for the top's registers (see the
Physical flow document, Clocking). ``apb_clk`` enters on the south edge and
has a separate tree. The two clocks have no phase relation, and the chip need
not balance one against the other.

The insertion delays come from the flat timing of both levels of the release
1.2 run (run record ``release_1_2``) with their extracted parasitics
(``scripts/flat_timing.py``). They carry the 5% early and late derates. The
latest register is read at its late arrival, the earliest at its early
arrival, and the skew compares arrivals of one side. The port registers' mean
and spread are read by sign-off on the same database through the slice's
timing views. SS is 0.63 V and 100 C, FF 0.77 V and 0 C, and TT (0.70 V) is
the power corner.

=================================== ========== ========= ========== ===========
``core_clk``, after the pin         SS         TT        FF         Source
=================================== ========== ========= ========== ===========
latest register                     583.5 ps   not timed 419.7 ps   flat timing
earliest register                   438.3 ps   not timed 284.8 ps   flat timing
skew                                71.0 ps    not timed 91.6 ps    flat timing
mean at port registers (estimate)   504.1 ps   406.3 ps  351.8 ps   sign-off
port registers about the mean       33.9 ps    34.1 ps   38.1 ps    sign-off
=================================== ========== ========= ========== ===========

=================================== ========== ========= ========== ===========
``apb_clk``, after the pin          SS         TT        FF         Source
=================================== ========== ========= ========== ===========
latest register                     86.2 ps    not timed 55.4 ps    flat timing
earliest register                   67.6 ps    not timed 41.9 ps    flat timing
skew                                6.7 ps     not timed 6.4 ps     flat timing
mean at port registers              76.8 ps    58.9 ps   48.6 ps    sign-off
port registers about the mean       3.2 ps     3.1 ps    3.1 ps     sign-off
=================================== ========== ========= ========== ===========

The latest ``core_clk`` register is a flip-flop of the top's report FIFO
(``read_pointer[0]``) at both corners, and the earliest a flip-flop of slice
0. In the release 1.0 run the latest was an SRAM clock pin at both corners,
585.5 ps at SS. Flat timing runs no TT corner, and at TT only the sign-off
figures exist. The limits are 595 ps of insertion and 100 ps of skew at SS,
and the port registers must lie within 50 ps of the mean.

For the chip's tree the block is one sink at the ``core_clk`` pin, with its
registers 438 to 584 ps behind it at SS and 285 to 420 ps at FF. At these
arrivals the block's paths close in the release 1.2 run (run record
``release_1_2``) as given below. The worst setup path at SS runs from the
``in_tkeep[1]`` port to the ingress buffer's ready flag in both analyses.
The flat hold path runs from the ``in_tid[3]`` port into the ingress
buffer, and the worst hold path in the top's sign-off from the
``apb_pwdata[14]`` port into the APB bridge.

=============================== ================== ==================
Analysis                        Setup slack, SS    Hold slack, FF
=============================== ================== ==================
flat timing across both levels  +2.9 ps            +0.1 ps
sign-off of the top             +1.2 ps            +5.1 ps
=============================== ================== ==================

The arrivals assume a ``BUFx4_ASAP7_75t_L`` at the pin, as in Port budgets.

Resets
------

Each reset pin enters a two-flop synchronizer (``pme_reset_sync``) in its
clock domain. The synchronizer has no asynchronous reset, and neither has any
other flip-flop, so both edges of a reset take effect two to three cycles
after the pin changes, and the clock of a domain must run while its reset is
low. For the same reason the control outputs are undefined at power-up until
each clock has run for three cycles with its reset low. The pins may change
at any time relative to either clock.

============== ======== =======================================================
Reset          Clock    Minimum low time
============== ======== =======================================================
``core_rst_n`` core_clk 40 ns, and at least 4 ``apb_clk`` periods (40 ns at
                        100 MHz), whichever is longer
``apb_rst_n``  apb_clk  3 ``apb_clk`` periods
============== ======== =======================================================

The 40 ns of the core reset cover 40 ``core_clk`` cycles. In that time the
reset passes the synchronizer, the register stage in front of each slice and
the two retiming flops inside the slice, so a slice enters and leaves reset
three cycles after the top. The remaining cycles clear the pipelines, and the
clock gates are held open so that each gated flip-flop sees a clock edge in
reset.

A core reset has these effects:

* ``in_tready`` and ``rpt_tvalid`` fall at the ``core_clk`` edge at which the
  synchronized reset asserts and stay low until the block is started again.
* Segments, hits and reports in flight are discarded, and the report FIFO is
  emptied.
* ``CTRL.RUN``, ``STATUS.CLEARED``, ``TBL_ADDR`` and the counters are
  cleared.
* The contents of the tables (class maps, root tables, node tables, match
  list and flow contexts) are kept. ``CTRL.RUN`` cannot be set again until a
  context clear has completed, and the neighbor must resume each flow at a
  segment boundary.
* The APB side sees the core as not ready until 17 ``core_clk`` cycles and 2
  to 3 ``apb_clk`` cycles after the synchronized reset ends, and in that time
  an APB transfer ends with ``apb_pslverr``.

An APB reset clears only the APB bridge. The transfer in progress is
abandoned without a response, and the matcher keeps running with its
registers and tables unchanged, except that a write whose request had already
reached the core completes there. Both resets together act as the core reset,
and their order does not matter. The full outcome is given in the Interface
document, Clocks and resets.

With ``test_mode`` high the top's synchronizers are bypassed, and a reset pin
acts on the top's flip-flops at the next edge. The slices still see it through
the register stage and their retiming flops, three ``core_clk`` cycles later.
In functional use ``test_mode`` and ``scan_en`` must be held low.

Test
----

The block is full scan with 40 chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains are first stitched by placement on the placed
database of each level (variant ``base``), which fixes each chain's clock and
length. Since release 1.2 each chain is stitched again after the clock tree,
in the tree's order, so that consecutive flip-flops mostly share a leaf; the
chains keep their clocks, lengths and ports, and only the order of the
flip-flops within a chain changes (see the Physical flow document, Scan). The
top's chain 7 holds the ``apb_clk`` flip-flops, and no chain crosses between
the two clocks.

================ ========= ====== ==========================================
Chains           Clock     Length Flip-flops
================ ========= ====== ==========================================
0, 1, 3, 5       core_clk  899    top
2, 4, 6          core_clk  900    top
7                apb_clk   100    top, APB bridge
15, 23, 31, 39   core_clk  977    last chain of slices 0 to 3
other 8 to 39    core_clk  976    slice n on chains 8n+8 to 8n+15
================ ========= ====== ==========================================

The chains hold 37,632 scan flip-flops, 6,396 at the top and 7,809 in each
slice. Each stage inverts (``SDFHx1`` has only an inverted output), and a
chain of odd length (0, 1, 3, 5, 15, 23, 31 and 39) returns its input
inverted. In functional use each ``scan_out`` follows the last flip-flop of
its chain.

For shift, the tester must hold ``test_mode`` and ``scan_en`` high and both
resets inactive (high), and drive both clocks at 5.0 ns (200 MHz).
``scan_en`` also holds the clock gates open. The data ports then have 2.0 ns
each way, as in Port budgets. A full load of the longest chain takes 977
cycles, or 4.9 us at 200 MHz.

A shift through all 40 chains of the netlists of the release 1.2 run (run
record ``release_1_2``) passes in simulation (``scripts/scan_shift_check.py``,
2,139 shift cycles). Capture is not constrained as a mode, and no test
patterns have been generated.

Power
-----

The block has one supply pair, VDD and VSS. In the release 1.1 run (run
record ``release_1_1``) its supply pins are 28 M9 straps of each rail, 1.6 um wide,
which run north to south from y 1.071 to 419.589 um. The straps of each rail
are 10 um apart, the VSS straps starting at x 2.28 um and the VDD straps at
x 4.88 um (west edges). The grid below them is described in the Physical
flow document, Power grid.

=========== ============ ====================================================
Layer       Direction    Straps
=========== ============ ====================================================
M9          north-south  1.6 um, 10 um apart for each rail (supply pins)
M8          east-west    1.6 um, 10 um apart for each rail, and a second
                         strap of 1.4 um between them
M7          north-south  0.544 um, 5.4 um apart for each rail, and a second
                         strap over each slice halfway between
M6          east-west    0.288 um, 5.4 um apart for each rail, outside the
                         slices, whose M6 straps are their supply pins
M5          north-south  0.12 um, 2.7 um apart for each rail, outside the
                         slices
M1 and M2   east-west    rails on each row
=========== ============ ====================================================

The grid is built for supply bumps of each rail on a 40 um square grid, with
16 um pads. VDD bumps are centered at (10 + 40i, 10 + 40j) um and VSS bumps at
(30 + 40i, 30 + 40j) um. The bumps of one rail are thus 40 um apart, and the
two rails' grids are offset by 20 um in each direction. Under each pad the
feed point is the two M9 straps of its rail within the pad, tapped at the
pad's center and 7 um to either side. This gives 77 VDD bumps (462 feed
points) and 70 VSS bumps (420 feed points). A chip bump map with other sites
needs the drop analysis to be run again.

On the testbench's workload (``test=workload``, functional mode, TT) the block
draws 395.1 mW in the sign-off of the release 1.1 run (run record
``release_1_1``), an estimate. Of that, the four slices take 345.1 mW, 86.28
mW each. At 0.70 V this is about 0.56 A on each rail, or on average 7.3 mA at
each VDD bump and 8.1 mA at each VSS bump. Glitch power is not included,
because the activity comes from a run without cell delays.

The static drop allowed on each rail is 3% (21 mV at 0.70 V) from the feed
points to any cell. Because the drops of the two levels add, it is shared as
0.6% (4.2 mV) inside a slice, from its M6 pins down, and 2.4% (16.8 mV) from
the feed points to the slices' pins and the top's cells. Both analyses are
static, with ideal supplies at the feed points or pins. They are estimates
because they rest on the assumed SRAM power.

====== ================== ================== ======== =====
Rail   Slice (limit 0.6%) Top (limit 2.4%)   Sum      Limit
====== ================== ================== ======== =====
VDD    0.371% (2.59 mV)   1.045% (7.31 mV)   1.415%   3%
VSS    0.346% (2.42 mV)   2.172% (15.2 mV)   2.517%   3%
====== ================== ================== ======== =====

The figures of both levels are from the sign-off of the release 1.1 run (run
record ``release_1_1``), and the sum is from ``make check-ir-sum`` on the two.
VSS is the tighter rail, with 0.48 points of the 3% left; the top's VSS drop
leaves 0.23 points of its 2.4%, and the slice's 0.25 points of its 0.6%. The drop of the chip above the M9 straps is not included.

Metal over the block
--------------------

The block uses all metal layers from M1 to M9 over its whole area. Signal
wires run on M2 to M7, and sign-off found no net above M7 in the release 1.1 run
(run record ``release_1_1``). M8 and M9 carry only the supply mesh, which
spans the block, and the M9 straps are the supply pins. The chip must
therefore route nothing over the block on any layer up to M9. It connects to
the block only at the edge pins and at the feed points on the M9 straps.

Withdrawn macro
---------------

The memory release withdraws the 256x128 single-port SRAM
(``fakeram_256x128``), which the first architecture used for each slice's
node table. Each node-table bank is now a pair of ``fakeram_256x64`` sharing
address and control, with the same 512 records of 128 bits per slice, one
record per access and the same 4-cycle step loop (see the Specification, Lane
pipeline and step loop).

``scripts/setup_platform.sh`` copies the installed ASAP7 platform to
``build/platform/asap7`` without the macro. It leaves out the files whose
names contain the macro's name, deletes the lines that name it from the lists
and configuration files, and fails if the name is still found anywhere in the
copy, compressed Liberty included. The flow reads only this copy at each
stage. ``scripts/check_withdrawn_macro.py`` reads the module and instance
names of netlists and the cell names of GDS files, and fails if one names the
macro or if it is given nothing to read. On the release 1.1 run (run record
``release_1_1``) it passed on all 14 netlists and GDS files of both levels
(``make check-withdrawn``). The block needs no view of the macro, and the chip
can be built on a kit copy without it.

Hand-off views
--------------

``make views`` writes the views of both levels from the routed databases that
sign-off judged, ``$(SLICE_ECO_RESULTS)`` for the slice and
``$(TOP_ECO_RESULTS)`` for the top, into ``build/views/pme_slice`` and
``build/views/pme_top``. It then reads every view back with the tool that
consumes it, and fails if one is missing or cannot be read. The files of one
level are named for the level (``pme_top.lef``, ``pme_top_slow.lib`` and so
on), and the setup script goes to ``build/views`` beside them.

Views
~~~~~

In the table, ``LEVEL`` is ``pme_slice`` or ``pme_top`` and ``RESULTS`` is
that level's routed results.

=================== ============================== ===========================================
View                File                           Made by
=================== ============================== ===========================================
Database            ``LEVEL.odb``                  copy of ``RESULTS/6_final.odb``
GDS                 ``LEVEL.gds``                  copy of ``RESULTS/6_final.gds``
LEF abstract        ``LEVEL.lef``                  slice: copy of ``make slice-abstract``;
                                                   top: ``scripts/write_abstract.tcl`` and
                                                   ``scripts/abstract_pin_windows.py``
Liberty             ``LEVEL_slow.lib``,            slice: copy of ``make slice-abstract``;
                    ``LEVEL_typical.lib``,         top: ``scripts/write_abstract.tcl``, one
                    ``LEVEL_fast.lib``             session a corner
Netlist             ``LEVEL.v``                    ``scripts/write_views.tcl``, without fill,
                                                   tap and decap cells
Physical netlist    ``LEVEL_physical.v``           ``scripts/write_views.tcl``, every instance
                                                   with its supply connections
Parasitics          ``LEVEL.spef``                 copy of ``RESULTS/6_final.spef``
Constraints         ``LEVEL_func.sdc``,            copies of the files that each mode of the
                    ``LEVEL_shift.sdc``            level's sign-off configuration names
Setup script        ``setup_platform.sh``          copy of ``scripts/setup_platform.sh``
=================== ============================== ===========================================

The top's GDS already contains the slice's layout, merged by the flow's GDS
step. The kit's SRAMs and register files have a LEF and no layout, so each
GDS holds every one of them as an empty cell. The slice has four such masters
(``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram_32x46`` and
``fakeregfile_128x64``), and the top adds ``fakeram7_2048x39`` and
``fakeregfile_64x64``. The chip must take these cells from their LEF.

The ASAP7 platform has one set of extraction rules (``rcx_patterns.rules``,
one corner), so each level has one SPEF, and it serves the SS, TT and FF
corners alike. It is the extraction of the flow's final report on the same
database.

The SDC files are those that sign-off reads. They source
``/opt/signoff/sdc.tcl`` for the mean clock arrival of the routed tree, which
sets the reference pin of every port budget, so that file must be present
where they are read. When ``SIGNOFF_MODE`` is set in the environment, the
functional SDC holds ``scan_en`` low by case analysis, as sign-off does.
Without it, the paths from ``scan_en`` are false paths, as the flow repairs
them.

Liberty corners
~~~~~~~~~~~~~~~

========= ===================== ==================
Corner    Conditions            File
========= ===================== ==================
SS        0.63 V, 100 C         ``LEVEL_slow.lib``
TT        0.70 V, 25 C          ``LEVEL_typical.lib``
FF        0.77 V, 0 C           ``LEVEL_fast.lib``
========= ===================== ==================

The top's Liberty arcs
~~~~~~~~~~~~~~~~~~~~~~

Each view of the top is written by ``write_timing_model`` in an OpenROAD
session that loads only its own corner, because with several corners loaded
the fast view would get the slow clock-to-output and hide hold misses at the
chip. The arcs are measured on the routed database with the following
conditions.

* The corner's standard-cell libraries and SRAM views, and the slice's own
  Liberty view of the same corner for each of the four slices. The TT session
  is given the slice's typical view on the command line, because the top's
  flow configuration lists the slice only at SS and FF.
* The flow's extraction of the top (``6_final.spef``) for every corner.
* The functional SDC, with its derates (5% on cells and nets, 10% on the
  SRAMs, whose views are typical only) and ``test_mode`` held low. The shift
  mode has no view.
* Clocks propagated through the routed tree, with a source latency of 0.
* ``core_clk`` and ``apb_clk`` undriven. The functional SDC puts a
  ``BUFx4_ASAP7_75t_L`` on every input, and ``write_timing_model`` would add
  that driver's delay to every arc. ``make views`` therefore writes the views
  from a copy of the SDC whose driving cell leaves out the clocks, and fails
  if the copy does not differ in exactly that way. Every other input keeps the
  driver.

Read-back
~~~~~~~~~

======================== ============================== =============================================
View                     Read by                        Checks
======================== ============================== =============================================
Database                 OpenROAD                       block named for the level, die, pins and
                                                        masters, no withdrawn macro
LEF abstract             OpenROAD, with the             macro of class BLOCK of the die's size, with
                         kit's technology LEF           the database's pins, each with a shape
Physical netlist         OpenROAD, with the             links, with the same instances of the same
                         kit's LEF                      masters as the database
GDS                      KLayout                        one top cell, outline equal to the die, a
                                                        cell for every master, empty cells only for
                                                        the kit's SRAMs and register files
Liberty                  OpenSTA                        the level placed once in a netlist of its
                                                        ports links to it, every port meets a pin,
                                                        each corner times setup and hold through it
Netlist, SPEF and SDC    OpenSTA                        netlist links without black boxes at all
                                                        three corners (the top with the slice's
                                                        views), every driver with a load has
                                                        parasitics, and each mode's SDC reads and
                                                        gives setup and hold paths at each corner
Netlists, GDS, LEF,      ``check_withdrawn_macro.py``   no ``fakeram_256x128``
Liberty and SDC
Setup script             bash                           parses, equal to the repository's
======================== ============================== =============================================

A check that cannot run fails, as does a missing or empty view. The logs are
kept under ``build/views/work/LEVEL/read``. ``make views-selftest`` shows the
read-back failing on a truncated LEF, on a Liberty file with a syntax error
and on a missing SPEF, each in a copy of the slice's views under
``build/views_selftest``.

Views of the release run
~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` was run on the build of the release 1.1 run (run record
``release_1_1``), that is, on the slice's ECO result and the top's variant
``eco``, and took 4 min 36 s with two threads. Every view of both levels was
read back. The slacks below are those of the read-back in OpenSTA, with the
flow's extraction and without the via resistances that sign-off's extraction
adds, so they only show that the constraints time the netlist. Sign-off's
figures are the ones that count.

========= ======================== ====================== ====================
Level     Instances (netlist, all) Worst setup, SS (func) Worst hold, FF (func)
========= ======================== ====================== ====================
pme_slice 54,812, 129,917          19.0 ps                4.8 ps
pme_top   36,343, 115,209          15.7 ps                7.0 ps
========= ======================== ====================== ====================
