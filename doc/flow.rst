Physical flow
=============

Both levels are built with OpenROAD-flow-scripts on the ASAP7 platform. The
slice (``pme_slice``) is hardened once, and the top (``pme_top``) places it
four times from an abstract of the slice. The abstract is written after the
slice's clock tree, because a view written before it carries a clock-tree
delay of about -1.7 ns on every arc. Continuous integration writes it from the
placed slice, since it only needs the ports there. The Makefile drives each
stage of each level, and every build lives under ``build/``.

``scripts/write_abstract.tcl`` writes the views, one corner a session, because
with several corners loaded the fast view gets the slow clock-to-output. It
reads the slice's own constraints with ``PME_VIEW`` set, which leaves
``core_clk`` without a driving cell, since ``write_timing_model`` would add that
cell's delay to every arc. The LEF is written with the slow view.

Platform
--------

``scripts/setup_platform.sh`` copies the ASAP7 platform of the installed flow
to ``build/platform/asap7`` and leaves out the withdrawn ``fakeram_256x128``
in every view (LEF, Liberty, Verilog and any list that names it). It ends with
a search of the copy, compressed Liberty included, and fails if the name is
still there. Every stage reads only this copy (``PLATFORM_DIR``), and running
the script again only refreshes what changed.

``scripts/check_withdrawn_macro.py`` reads netlists (module and instance
names) and GDS files (cell names, through the KLayout module) and fails if any
of them names the withdrawn macro, or if it is given nothing to read. The
Makefile shows it failing on ``tests/cases/withdrawn_macro/bad.v`` and on a
small GDS written at run time.

The don't-use list is given on the flow's command line by the Makefile,
because the platform overwrites it. It bars the scan flip-flops and clock
gates from synthesis and repair (scan and the clock-gate wrappers place them
by name), ``DFFHQx4``, which has no scan twin, and the platform's
fractional-drive cells (names with ``xp`` or ``x1p``), which the platform
bars to ease congestion. The kit's four hold buffers ``HB1xp67`` to
``HB4xp67`` are among those, and the tree step's hook frees them for its
hold repair alone (``PME_HOLD_BUFFERS``). At FF ``HB4xp67`` gives 28.6 ps for
0.102 um2 against 11.0 ps for 0.073 um2 of ``BUFx2``, and the repair picks
its hold buffer by delay per area, so it takes ``HB4xp67``. They have two
pins in four to seven sites, so they do not crowd the pins as the other
fractional-drive cells do. In the development run of release 1.2 they were
admitted for every step, and port buffering then took ``HB3xp67`` for 381
of the slice's port buffers and synthesis put 393 ``HB4xp67`` on its own
buffers, which slow those paths for no gain. Hold repair after global routing
keeps the platform's list and uses ``BUFx2``, since it inserts few buffers
(51 in the slice of that run).

Stages
------

====================== =========================================================
Target                 Work
====================== =========================================================
``setup``              run-time platform
``slice-synth``        Yosys with the slang front end, hierarchy kept
``slice-floorplan``    outline, macros, pins, tap cells and power grid
``slice-global-place`` global placement and the flow's own checks
``slice-place``        resizing and detailed placement
``slice-abstract``     LEF and Liberty of the slice after its tree, and its registers' mean clock arrival (``build/pme_slice/abstract``)
``slice-timing``       slack of a stage (``STAGE=3_3_place_gp``) at both corners
``top-timing``         the same at the top, with the paths to and from the slices
``top-netlist``        the top's netlist alone, with the slice as a black box
``top-*``              the same stages for the top, which needs the abstract
``ci``                 the continuous-integration run (``.ci/run``)
``signoff``            both levels to GDS, then the sign-off command
====================== =========================================================

Synthesis maps for the slow corner (``CORNER = WC``). The stock adder map is
left out, so that ABC maps the adders for delay. The slice keeps its
hierarchy, and the top is synthesized flat with the slice as a black box.
``DFFHQx4`` is kept out of the netlist on make's command line, since it has no
scan twin and the platform overwrites ``DONT_USE_CELLS``. LVT is the first
threshold voltage, so flip-flops and clock buffers are LVT, and SLVT is
available to timing repair. The flow repairs timing at two corners (slow and
fast), and every macro view is read at both.

Clock gates are instantiated in the RTL (``pme_clock_gate``), so synthesis
adds none. The memories reach synthesis as black boxes from their Liberty
views, and the own models in ``sim/`` are used only by simulation.

The clock tree step skips the flow's own timing repair. ``POST_CTS_TCL`` sets
``::clock_tree_built``, reads the constraints again so that the port budgets
count from the built tree, and then repairs timing and legalizes.

Global placement ends with ``flow/hooks/post_global_place.tcl``, which fails
the run on a supply that does not reach the grid, a constraint that matches
nothing, an unconstrained endpoint, or a macro that is not fixed in R0, MX, MY
or R180. At the top, the endpoints listed in ``PME_UNTIMED_ENDPOINTS`` (the
slices' scan outputs before their chains are stitched, and the register of
``hit_head[10]``, which the slice drives as a constant) are printed as
warnings instead. The same hook removes the half-density blockages, which
steer only global placement.

``scripts/check_floorplan.py`` then holds the globally placed database and
the flow settings to the floorplan: utilization within 2 points of the target
by the plan's measure, no row inside a macro's row halo as the flow sets it
(1.08 um, and 0.27 um up and down at the top), macro orientation and
legality, node banks facing their channel, pin sides (``core_clk`` also
within 10 um of the northeast corner at the top), the top routing layer (M6
in the slice, M7 at the top), channels between slices of at most 12 um, the
slices' orientations and their 0.432 by 2.16 um grid, and the scan chains (8
in a slice, 40 at the top). ``make check-floorplan`` runs it on the slice and
``make check-floorplan-top`` on the top, both within ``make signoff``. Their
self-tests fail it on a slice with one macro turned to R90, a slice with a
broken chain, a top with slice 3 moved 20 um north and a missing database.

Floorplan
---------

``flow/floorplan.py`` runs inside OpenROAD on the synthesized database. It
finds the macros by master name (and, at the top, by instance name) and the
ports by name pattern, sizes the outline from the cell area, and writes the
die and core, the macro placement, the pin constraints and the blockages for
the flow. Utilization counts standard cells and macros over the core, with
every flip-flop counted at the area of its scan twin (``SDFHx1``, 0.365 um2).
At the top, the four slice footprints are taken out of the core first.

Every SRAM is placed with its origin on the site grid and at a multiple of
2.16 um in y, where the rows (0.27 um) and the M4 tracks (0.048 um from
0.012 um) meet. The SRAM pins are 24 nm squares on M4 at the macro edge, and
the detailed router cannot reach them off the track grid. A macro therefore
moves up by less than 2.16 um from the position given below, or down at the
north edge of the core.

Slice
~~~~~

The block outline sets the slice's shape. Four slices stacked with their
channels make the block's height, and the slice width plus the top's strip
make its width, so a block of 1.5:1 needs a slice about twice as wide as it is
tall. The core height is 376 rows (101.52 um), and the width then follows from
the area of the first synthesis at 52%:

================================ ==========
Item                             Value
================================ ==========
Cells                            49,278
Flip-flops                       7,809
Cell area, scan flops counted    6,677 um2
Macro area (12 macros)           4,345 um2
Core area at 52%                 21,196 um2
Core                             208.87 by 101.52 um
Die                              211.03 by 102.60 um
================================ ==========

The margins are 1.08 um at the west and east edges and 0.54 um at the south
and north edges. The four node macros (``fakeram_256x64``, 16.72 by 42.0 um)
stand two high in two columns at the east edge, low half south, with their
pin edges facing a 16 um crossbar channel. The halves of a bank stand
43.2 um apart (on the track grid), and the stack is centered in the core
height, so that the channel opens to the north and the south.

The root tables stand against the back of the west bank column, lane 0 south
and lane 1 north. The staging buffer stands 10 um inside the west edge with
its pins facing the port registers, and the class maps of each lane stand at
that lane's edge of the slice with their pins facing east. A half-density
strip, 3 um deep, is kept in front of the pin edge of every macro, to leave
room for the hold buffers that the macros' inputs need at every corner.

All signal pins are on the west edge on M4 and M6, grouped by interface
(``hit_``, ``evt_``, ``ctx_``, ``seg_``, ``tbl_``, then reset and test) in that
order from the south. ``core_clk`` is on the north edge at mid-width.

Top
~~~

The slices form a column at the east edge of the core, slice 0 at the south,
with 1.08 um channels between them. Each slice's origin stands on a multiple
of 2.16 um, where the rows meet the top's M4 tracks, so that the slice's west
pins lie on those tracks in either orientation; with 2.7 um channels the
mirrored slices' ``evt_chain[0]`` lay off the tracks beside the top's supply
straps and had no access point. Slices 1 and 3 are mirrored north to south
(MX), so that the clock pins of slices 0 and 1, and of 2 and 3, meet in the
channel between them. No placement puts the slices' M6 pins on the top's M6
tracks as well: the M6 pitch (0.064 um) does not divide 2.16 um, and a
mirrored slice's M6 pins fall 0.024 um off the tracks of an unmirrored one.
M6 admits wires only on its tracks and only rectangles, so before detailed
routing ``flow/hooks/top_pre_detail_route.tcl`` adds a track pattern at the
M6 pitch for each offset at which the slices' M6 pins stand (two patterns,
for 1,004 pins). The top's rows keep a halo of one row (0.27 um) above
and below every macro, so each channel holds two rows; with the common
1.08 um halo the channels had no row, and the trunk's taps were legalized
107 um from their pins. A soft blockage keeps ordinary cells out of each
channel, which then holds only routing, clock buffers and repeaters. The top
strip west of the slices holds the top's logic and macros:

* the two flow-context tables (``fakeram7_2048x39``, 20.33 by 166.6 um) in the
  north half, flush with the north and west edges, the west one MY and the
  east one R0, so that their pins face each other across an 8 um channel;
* the match list in the south half, beside the expander, with its pins west;
* the report FIFO 10 um inside the west edge, just south of the middle, with
  its pins toward the report pins.

Ingress and report pins are in the middle of the west edge, the APB, reset,
test and scan pins on the south edge along the strip only, and ``core_clk``
at the northeast
corner. Spread along the whole south edge, the pins under slice 0 left their
nets only the 1.08 um band below that slice for their horizontal wires, and
global routing overflowed across slice 0. Soft blockages also cover the
bands below slice 0 and above slice 3.

The core height is that of the slice column, and the strip is as wide as the
top's own cells and macros need at 50%, counted over the core less the four
slice footprints (the channels count as free area):

==================================== ==================
Item                                 Value
==================================== ==================
Cells (30,180), scan flops counted   4,446 um2
Macros (three 2048x39, report FIFO)  10,395 um2
Free area needed at 50%              29,683 um2
Core height, four slices, channels   418.50 um
Strip                                66.96 um
Core                                 277.99 by 418.50 um
Die                                  280.15 by 420.66 um
Outline                              1.50:1
==================================== ==================

The strip must also hold the two flow-context tables side by side with their
8 um channel and a 17 um band for the register stages of slices 2 and 3
(65.66 um), and it does with 1.3 um to spare. A taller slice would narrow the
strip below that, and a lower one would make the block squarer.

Clocking
--------

``core_clk`` enters at the northeast corner and ``apb_clk`` on the south edge.
Each slice's clock pin is at the middle of its north edge, or of its south
edge when it is mirrored, so the clock pins of slices 0 and 1 face each other
across the channel between them, as do those of slices 2 and 3.

At the top, ``core_clk`` runs on a trunk that the flow's hook places before
the tree is built (``flow/clock_trunk.tcl``), with every object found by
query. No row lies under the port, so the port buffer stands at the east end
of the band above slice 3. Global routing found no capacity for the trunk's
wires over the slices, on M5 (inside their obstructions) or on M7, where its
layer assignment left the tracks unused: 358 global cells overflowed along
the center's wires in two runs. Every vertical wire of the trunk therefore
runs in the east margin, between the slices' obstructions and the core's
edge. The port buffer drives a center buffer at the east end of the middle
channel; the center drives a tap at the east end of each of the two channels
where a pair of slices' clock pins face each other, and a branch buffer at
the east edge of the strip. Each tap drives a pair buffer (``BUFx12f``) in
its channel, midway between the pair's two clock pins, over about 105 um, and
the pair buffer drives the two pins over about a micron. The long channel wire
then lies ahead of the point where the two slices' trees part, so flat timing
credits its early and late delays to paths inside a slice as common to launch
and capture. Driven straight from the tap, that wire (33.5 fF, 92.4 ps of wire
delay at SS) gave 280 ps of slew at the slices' first buffers at FF and cost
paths inside a slice up to 11.8 ps of flat hold. The trunk nets other than the
pair buffers' carry a rule of double spacing at the layers' own width (every
layer admits only the widths of its width table, in which double the minimum
width is not listed) and are estimated on M7. The tree builder is then given
only the branch net and the clock gate's output, so it builds the register
tree below the branch and leaves the trunk as placed.

The arrivals are balanced on the placed tree at the slow corner. A slice's
register arrival is its pin arrival plus the middle of the slice view's
earliest and latest clock-tree path. If the top's registers are later than
the slices, ``BUFx4f`` stages are added ahead of each pair buffer, beside it,
one at a time while each brings the pair's mean nearer the registers'. Delay
stages are then added to the branch in the same way while each brings the
top's registers nearer the slices' mean, and ahead of each clock gate of
flip-flops, which the tree builder hangs near the root. The SRAM gates stand
at the leaf level, so they take no stages of their own, and their SRAMs count
among the branch's registers. ``apb_clk`` gets a tree of its own from the
flow.

In the slice the tree builder works from the clock pin with ``BUFx12f`` in
clusters of 16 sinks within 15 um (``flow/pme_slice/config.mk``), against the
tool's own choice of ``BUFx24`` throughout, whose latest register was at
390 ps at placement. The builder takes the listed buffer with the largest load
limit at every level, so the former list of ``BUFx12f`` and ``BUFx16f`` built
``BUFx16f`` throughout. At the tree step ``BUFx12f`` alone drew 8.34 mW of
clock power at TT against 9.48 mW, with the flip-flops' spread 2.9 ps wider
(run record "Slice: clock buffer list and cluster size"). Clusters of 30
sinks within 20 um would save 2.5 mW but widened the spread by 9.6 ps, about
half of the flat skew's margin in release 1.1. At both levels
clock wires are estimated on the layer they use (M5 in the slice).

Every SRAM is clocked through a clock gate of its own (``pme_clock_gate``),
which drives the clock pins of its macro, or of both macros of a node bank or
of the staging buffer. Before the tree is built, the clock pin of each such
gate is taken off the clock and the SRAM pins stay on its output, so the tool
builds no tree below it. After the tree, the gate is placed beside its SRAM
clock pins, midway between them where it clocks two macros, and hung on the
parent net of the nearest leaf of its own clock's register tree
(``flow/clock.tcl``). An SRAM clock pin without a gate is handled in the same
way, with a buffer of its own in place of the gate. Otherwise the tool gives
the SRAMs a tree of their own, which clocks them well ahead of the flip-flops
around them and costs hold buffers at every SRAM input.

Each SRAM gate then takes the smallest ``ICG`` of its threshold voltage whose
edge at every pin that it drives is within 45 ps at SS. ``ICG`` cells are on
the don't-use list only so that synthesis and repair do not pick them, and the
hook resizes the gates itself. A class map or a root table, one pin of 25 fF,
takes ``ICGx6p67DC`` at about 40 ps. The largest gate gives 86 to 88 ps at
a node bank's two macros, and a staging buffer's four pins (100 fF) are over
every gate's load limit of 92 fF, so there each SRAM clock pin gets a
``BUFx12f`` beside it and the gate drives those buffers (``ICGx4`` for a node
bank and ``ICGx5p33DC`` for the staging buffer, with edges under 28 ps at the
pins). Each gate's size and edge is logged (``FLW-0965``, ``FLW-0966``).

After the tree, leaf buffers whose flip-flops see more than 45 ps of slew are
upsized, or split in two once at ``BUFx24``. Only flip-flop clock
pins count there: the SRAMs also count as registers, and in one top run the
split moved an SRAM's only clock pin to a twin buffer that the legalizer put
far away, 158 ps of wire after it, which left 2,107 hold misses. A split
halves the leaf's sinks across the longer side of their box.

The tree builder's clusters can leave a flip-flop far from its leaf. In the
development run of release 1.2 the top's two latest registers were such:
``u_ingress.keep_entry[1][4]`` was 155 um from its leaf, behind a buffer that
the builder's long-wire repair added, at 587.4 ps at SS, and
``u_apb_target.access_wdata[30]`` sat 114 um from a split's twin, which had
halved its leaf by x alone, at 568.1 ps; every other register was at most
567.4 ps. Flat skew was 94.3 ps at SS and 100.9 ps at FF, and about 74 ps
without these two. After the SRAM gates are hung, and again after the leaf
upsizing, each flip-flop more than 40 um from the buffer that drives its clock
goes to the nearest leaf of the same root, where that is within 40 um and
under half as far, and buffers left without a load are removed
(``pme_clock_reattach_strays``, logged as ``FLW-0987`` and ``FLW-0988``). At
the top this runs before the trunk is balanced. On that run's placed top the
tree step then moved 7 flip-flops (the farthest from 166.9 um to 23.3 um),
removed the long-wire buffer and needed no split; on its placed slice it
moved none.

An SRAM's gate hangs one level above the leaves, as the buffer of its own
that stood there before did, so the SRAM can be clocked up to about 80 ps
after the flip-flops that drive its inputs, and its 50 ps hold time adds to
that. The routed wires made this worse than the estimates that repair works
from: with the flow's 15 ps hold margin, sign-off read 0.9 ps at the context
table's data pins (run ``eco4``). At the top, repair after the tree therefore
works to a larger hold uncertainty at the SRAM clock pins, which the flow's
later stages keep in their constraints. Sign-off reads the functional
constraints as written. The extra is the placement estimate's error at the
SRAMs, read by ``make top-sram-arrivals`` at FF: for each SRAM clock pin, the
extracted arrival's change from the tree step's estimate, less that of the
earliest launch of the pin's worst hold paths. On the release 1.1 build
(commit ``003cacf``) the error was 9.7 and 9.4 ps at the two context tables,
0.9 ps at the match list and below zero at the report FIFO, so the
uncertainty is 18 ps (8 ps and 9.7 ps, rounded up) in place of the 28 ps
chosen in release 1.0. With the flow's 15 ps hold margin that leaves about
15 ps at sign-off for the SRAMs' data pins. The slice had no such margin
until the development run of release 1.2, in which sign-off read 1.5 ps of
hold at a root table's address pin and ``make slice-sram-arrivals`` gave up
to 12.6 ps of error at the staging buffer, so the slice's repair now works
to 21 ps at its SRAM clock pins.

Balance of the slice's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat skew across the levels is the spread of the slices' own clock arrivals
plus what the top's trunk adds, and in the release 1.0 run the slice's
outliers set both ends of it. The tree builder balances each clock gate's
branch on its own: one leaf of lane 0's gated branch drove two flip-flops
(``s1_pair[5]`` and ``s1_pair[6]``) straight from a level-4 buffer, at
269.7 ps, 15 ps before the next register. An SRAM's buffer hangs on the
parent net of the leaf nearest to it, and the node SRAM
``g_bank[1].u_bank/u_high`` sat at the far end of such a net, 73 um from its
driver, at 343.7 ps, 8.7 ps after the next (placement estimates at SS after
the tree).

After the tree and the leaf upsizing, the slice's hook therefore runs
``pme_clock_balance`` (``flow/clock.tcl``, enabled by ``PME_CLOCK_BALANCE``
in the slice's configuration only), on the arrivals estimated at SS:

* a leaf net whose latest flip-flop is clocked more than 10 ps before the
  first percentile of all flip-flops gets a buffer of its driver's size
  between the driver and those flip-flops. Only flip-flops move, because a
  leaf net may also drive clock buffers of later leaves: a first version
  that moved every sink made lane 0's gated branch the latest, at 342.4 ps
  against 334.9 ps for all flip-flops before;
* an SRAM clocked after the 99th percentile has its gate, or its own buffer,
  fed one level up the tree, by a buffer of the parent driver's size beside
  the parent net's driver. The SRAMs of one gate move together, judged by the
  latest of them. The SRAM then keeps the flip-flops' depth, and the
  grandparent net, which also drives the parent's other leaves, takes one
  short branch and no long wire. A first version that hung the SRAM's buffer
  on the grandparent net directly moved the two SRAMs 46 ps earlier, to
  288.4 and 300.3 ps, close to the first percentile; with the feed buffer
  they came to 299.2 and 318.4 ps;
* a change that overshoots the other percentile, or gains nothing, is taken
  back, and each change is logged (``FLW-0956`` to ``FLW-0958``).

The versions were tried at the tree step in a scratch work area, on the
placed slice of the release 1.0 run. In the clean run of
``runs/release_1_1.rst`` (commit ``d8d1df1``) the step delayed the one leaf (269.8 to 299.8 ps)
and fed the two node SRAMs ``u_high`` (335.2 to 299.2 ps and 346.3 to
318.4 ps), and the estimated spread of flip-flops and SRAMs fell from
76.6 ps (269.7 to 346.3 ps) to 50.2 ps (284.7 to 334.9 ps).

With the SRAMs behind their own gates, the step fed five of the nine SRAM
gates one level up (both node banks, the staging buffer and lane 0's two class
maps), which moved them from 354.0 to 372.6 ps to 315.7 to 337.4 ps, and
delayed four early leaves. The flip-flops then spread from 289.3 to 334.1 ps
and the SRAMs from 307.7 to 337.4 ps (run record "Slice: SRAM gates in the tree and scan chains ordered after it").

The specification's limits on the tree (595 ps insertion, 100 ps skew across
the levels) are measured flat by ``scripts/flat_timing.py`` after routing.

Scan
----

Scan is inserted by the flow's own scripts on the database (``flow/scan.tcl``),
because the flow's ``scan_replace`` does not work with the platform's cells.
On the synthesized database every ``DFFHQNx1`` becomes the ``SDFHx1`` of the
same threshold voltage, with its name and its D, CLK and QN nets, so the
floorplan is sized with scan flip-flops. ``SDFHx1`` has only an inverted
output, so every stage of a chain inverts and a chain of odd length returns
its input inverted.

After global placement the flip-flops are grouped by the clock port that
reaches them through buffers and clock gates, ordered along a Hilbert curve
over the core and cut into chains of equal length, so that placement and its
repair see the chains' nets. Once the clock tree is built, the tree step's
hook takes the chains apart and stitches them again before timing repair,
with the same clocks, ports and lengths, in the order of a walk down the tree.
The flip-flops of one leaf follow each other, nearest first, and the branches
below each net are taken latest first, so that a hop between leaves mostly
joins two leaves of one parent and goes from the later to the earlier. A hop
within a leaf shares its whole clock path, while a hop between leaves is timed
for hold against the delay below their common net, derated early at launch
and late at capture. In the Hilbert order 3,417 of the slice's 7,801 hops
joined different leaves, and 2,380 of those were under the repair's 15 ps
hold margin. In the tree order 515 hops join different leaves and 137 of them
are under the margin, and the tree step inserts 2,498 hold buffers instead of
5,637 (run record "Slice: SRAM gates in the tree and scan chains ordered after it"). Buffers left without a load by the new
order are removed, and the new hops are repaired for slew before timing.

A chain runs from ``scan_in[i]`` from QN to SI and ends on ``scan_out[i]``
through a buffer that takes the place of the port's tie cell. The first stage
of a synchronizer is always followed by its second stage, so it drives nothing
else and no chain ends on it. ``scan_en`` drives every SE pin and the test
enable of every clock gate, and the flow buffers it for slew and load.

============ ===================== ==========================================
Level        Chains                Ports
============ ===================== ==========================================
slice        8 on ``core_clk``     ``scan_in[7:0]``, ``scan_out[7:0]``
top          7 on ``core_clk``,    ``scan_in[7:0]``, ``scan_out[7:0]``; the
             1 on ``apb_clk``      slices' chains on ``scan_in[39:8]`` and
                                   ``scan_out[39:8]``
============ ===================== ==========================================

Each stitching writes ``scan_chains.csv`` in the results folder, with each
chain's clock, length and end flip-flops, so after the tree step the file
holds that step's chains.

Power grid
----------

The slice has M1 and M2 rails on every row, M5 straps (0.12 um) at 2.7 um
and M6 straps (0.288 um) at 5.4 um for each net, and its M6 straps are its
supply pins. Each SRAM has a grid of its own with M5 straps at 0.54 um, which
cross its M4 supply rails and join the M6 straps above. The top adds the same
grid over its own cells and SRAMs, M7 straps (0.544 um at 5.4 um)
over everything, landing on the slices' M6 straps, and an M8 and M9 mesh
(1.6 um straps, 10 um for each net). The vias from M6 to M7 and from M8 to M9
are given a cut pitch of 0.078 and 0.114 um, because the default arrays break
the V6 and V8 spacing rules. The supply bumps of each rail are 40 um apart,
and their feed points are the M9 straps under each 16 um pad.

A row that ends at a macro's halo is fed along its M1 and M2 rails from the
first M5 strap inward, and the grid's 2.7 um pitch falls where it may against
the macros. In the release 1.0 run the slice's largest drop, 4.19 mV on VSS
(0.598%), sat at two SRAM clock buffers (``clock_sram_buffer_12`` and ``13``)
at (21.22, 85.86), in the rows that start at 20.52 um, east of the stage
register file ``u_stage/u_low``. There the first VSS strap is 2.40 um from
the row end and the first VDD strap 2.59 um; the worst VDD point (2.75 mV)
was at the same kind of row end, at a tree buffer. The slice's grid therefore
gets an M5 strap of each rail at every row end beside a macro whose nearest
strap of either rail is more than 1.0 um away, 0.1 um inside the row, in the
grid's width, order and spacing (0.12 um, VSS first, 0.072 um apart). Its
vias down to the rails and up to the M6 straps are the nearest grid strap's
own via stacks and fill shapes, moved across, so that they are the ones the
deck already passes. pdngen lays one stripe pattern a layer, so the
procedure ``pme_pdn_row_end_straps`` in ``flow/pme_slice/pdn.tcl`` draws them
once pdngen has built the grid, called by the flow's ``POST_PDN_TCL`` hook
(``flow/hooks/slice_post_pdn.tcl``). It placed straps at 17 groups of row
ends; every other row end beside a macro has a strap of each rail within
1.0 um, or no grid strap over its whole row to copy from.

The first routed top dropped 2.6% on VDD and 3.56% on VSS against 2.4%. The
drop analysis put the largest currents (8 to 11 mA) at the M6-to-M7 vias of
the first M7 strap over each slice's pins and in the M8 straps. Sign-off takes
M7 to M9 at 0.401 ohm a square, so a 0.544 um M7 strap costs 0.74 ohm a micron
on its way to the next M8 strap of its rail, up to 5 um away. Two more straps
of each rail are therefore drawn once pdngen has built the grid, since pdngen
lays only one stripe pattern a layer in a grid, and M7 stripes in the slices'
macro grid leave the channels between the slices unrepaired (PDN-0179):

* a second M8 strap of each rail, 1.4 um wide. Each 10 um M8 pitch holds the
  two 1.6 um straps and the two new ones with 1.0 um between neighbours, the
  spacing that M8's table asks beside metal 1.0 um wide or more
  (1.6 + 1.6 + 1.4 + 1.4 + 4 x 1.0 = 10.0 um). Every M7 strap then has an M8
  strap of its rail within 2.5 um. The new straps take the grid's M7-to-M8
  and M8-to-M9 vias at the same places, with as many cut rows as 1.4 um holds
  (18 of 21 and 12 of 14), which gives each rail 41 or 42 straps and about
  3,300 vias;
* a second M7 strap of each rail over each slice, halfway between the grid's
  (2.7 um from them), inside the slice's M6 obstruction and clear of the
  trunk's wires in the east margin, with vias down to the slice's M6 supply
  pins and up to the M8 straps, at the places of the grid's own vias shifted
  by the same offset. This halves the current of each via group on the
  slices' pins and the M7 run to M8 (156 straps and 6,055 vias a rail).

Both are procedures in ``flow/pme_top/pdn.tcl`` called by the flow's
``POST_PDN_TCL`` hook. No signal is routed above M7.

Drop estimate
~~~~~~~~~~~~~

The estimate uses 3 mW for each SRAM and 6 mW for each ``fakeram7_2048x39``,
1 uW a cell for the logic at 1 GHz, and the platform's wire and via
resistances (0.70 V, typical corner). A slice then draws 36 mW in its SRAMs
and about 49 mW in its logic, or 121 mA for each rail. The limit is 0.6% of
the supply (4.2 mV) in a slice and 2.4% (16.8 mV) from the bumps to the slice
pins and the top's cells.

==================================== ========= ======================
Path                                 Drop (mV) Basis
==================================== ========= ======================
M1 and M2 rails between M5 straps    0.22      4.1 uA/um2, 5.4 um span
vias from M2 to M5                   0.55      12 uA a crossing
M5 strap between M6 straps           0.31      5.4 um span
vias from M5 to M6                   0.70      120 uA a crossing
M6 strap between M7 straps           0.10      5.4 um span
**slice logic, total**               **1.9**   limit 4.2
SRAM M4 rails and vias to M5         0.39      6.1 uA/um2 over a macro
M5 over a macro, vias to M6, M6      1.67
**slice SRAM, total**                **2.1**   limit 4.2
M8 and M9 mesh around a bump         1.6       7.6 mA a bump, 2.5 ohm a square
M7 straps, vias M6 to M9             0.9
**top, total**                       **2.5**   limit 16.8
==================================== ========= ======================

The sum of the two levels is about 4.6 mV, or 0.7% of the supply. This
estimate missed where the current of an SRAM goes. The first routed slice
read 19.4 mV at the small class-map SRAMs, whose 3 mW passed through the two
core M5 straps that happened to cross each of them, and 6.3 mV at cells beside
the SRAMs' halos. The grid analysis of the placed slice with each SRAM at 3 mW
reproduced that figure and was used to choose the present grid, which reads
2.6 mV there (``runs/slice_power_grid_drop.rst``). The sign-off command
computes the drop again from the simulated workload and the same SRAM
figures, and ``scripts/ir_sum.py`` adds the two levels' figures for each
rail.

Constraints
-----------

The constraints are written in ps and fF, one file for each mode and level
(``flow/LEVEL/func.sdc`` and ``shift.sdc``), arranged by clock and interface.
The flow reads the functional file. Port budgets count from the mean clock
arrival at the registers (``at_mean_arrival`` from the sign-off command's
``sdc.tcl``), and every port has a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF
load. Every mode has 30 ps of setup and 8 ps of hold uncertainty, 5% early and
late derates on cells and nets, and 10% on the SRAMs, whose views are typical
only.

============== =============== ==========================================
Level and mode Clocks          Ports
============== =============== ==========================================
slice, func    core_clk 1.0 ns every port 250 ps each way
slice, shift   core_clk 5.0 ns scan ports 2.5 ns, others 250 ps
top, func      core_clk 1.0 ns ingress 450 ps, reports 400 ps, APB 4.0 ns
               apb_clk 10 ns
top, shift     both 5.0 ns     every data port 2.0 ns each way
============== =============== ==========================================

``test_mode`` is held at 0 in the functional mode and at 1 in shift.
``scan_en`` is held at 0 in the functional mode only at sign-off, so that the
flow also repairs hold on shift paths. In shift the resets are held inactive.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is driven by a flip-flop and captured by a flip-flop, and the
top's register stage for each slice sits beside its pins. Outside the slice, a
path therefore has a flip-flop's clock-to-output (about 50 ps at the slow
corner, derated), up to 20 ps of wire and buffering to the pin, and up to
100 ps of clock skew between the levels. A budget of 250 ps covers these with
80 ps to spare and leaves the slice 720 ps after uncertainty, far more than
the path from a pin to its first flip-flop needs. Outputs are budgeted alike,
since the top's capture flip-flop needs about 25 ps of setup behind the same
wire and skew. The minimum delays are zero, so hold is repaired inside the
slice against a flip-flop at the pin.

In shift, the chains pass the top unregistered from the top's scan ports,
which have 2.0 ns outside. Half of the 5.0 ns period (2.5 ns) is given to the
slice, which leaves 0.5 ns for the wires across the top.

Exceptions
~~~~~~~~~~

Each reset pin enters its own two-flop synchronizer, so the path from the pin
is held to one ``core_clk`` period with ``set_max_delay -ignore_clock_latency``
and its hold check is dropped. The APB bridge crosses between ``apb_clk`` and
``core_clk`` through two-flop synchronizers for the request, the acknowledge
and the core-ready flag, and holds the address, data and response stable while
they are up. Paths between the two clocks are therefore held to 1.0 ns in
each direction, without a hold check. There are no clock groups.

The flow's own constraints leave ``scan_en`` free, so that the shift paths
from QN to SI are repaired for hold at the functional clock. The paths from
``scan_en`` itself are false in the flow only. Sign-off holds ``scan_en`` at a
constant in both modes (low in ``func``, high in ``shift``), so these paths
are never timed there, and repairing them at 1 GHz cost the first slice run
over 800 ps of setup slack on a tree of more than 7,800 pins.

ECO
---

The slice's last setup misses are mended on the routed database by
``make slice-eco`` (``scripts/eco_vt_swap.tcl``). It reads the routed
database with its extracted parasitics and the functional constraints, and
gives every cell on a slow-corner path under a 5 ps margin the SLVT flavor of
its own cell, in up to ten rounds. The flavors share footprint, pins and
metal, so no wire changes. Swaps on fast-corner hold paths that end under
8 ps, or under the hold slack before the ECO if that is less, are taken back,
and the stage fails if setup stays under the margin or hold ends under that
floor. Until release 1.2 the search for those paths was given its margins in
seconds, where it takes the libraries' picoseconds, so it found only paths
under zero. In the first clean run of release 1.2 the stage then stopped at
+0.3 ps after one round (``FLW-0962``). With the margins in picoseconds the
same routed slice went from -11.7 to +41.1 ps in one round of 25 swaps, with
hold at 12.2 ps. The swapped cells are listed in ``eco_swaps.csv`` beside the result,
which the flow's report and GDS steps then take as a variant of their own
(``eco``). The slice's views, its sign-off, the top's GDS and the own checks
all use that variant.

The top's ECO stage (``make top-eco``, ``scripts/eco_top.tcl``) also puts a
hold buffer (``HB1xp67``) beside the pin of each endpoint of a path from a
slice's output that keeps less than 20 ps of hold at FF through the slice's
views (``TOP_ECO_SLICE_HOLD_PS``), where the endpoint's setup keeps 60 ps.
Flat timing read 13 ps less hold than the views on such a path in the first
clean run of release 1.2 (``top_ctx_req_tag[0]`` of slice 1's stage: +11.4 ps
through the views, -1.6 ps flat). The buffers are built in the database,
since ``insert_buffer`` with a single load pin crashed, and each is logged
(``FLW-0969``). The step added six in the release 1.2 run and ten in the
release 1.3 run.

The same stage repairs hold on every path from an input port timed on
``core_clk`` against the reference that flat timing uses. The constraints put
the ports' delays at the mean clock arrival over the registers that a session
sees (``at_mean_arrival``). Flat timing sees every register of the block, and
five in six of them are the slices'. The top's own session sees only the
top's registers, since each slice is one cell of its views, and at the fast
corner the top's register tree reaches its registers later than the slices'
trees reach theirs. The top's repair and sign-off therefore read more hold on
these paths than flat timing does. The slice's abstract step writes the count
of its registers and their mean clock arrival from its clock port at each
corner, beside its views (``pme_slice_CORNER_arrival.txt``). For its hold
repair alone, the ECO moves the minimum input delay of those ports by the
flat mean less the top's own mean at the fast corner. It counts the flat mean
from the arrival at each slice's clock pin plus the slice's own mean, and logs
the shift (``FLW-0929``). ``repair_timing`` then repairs the ports' paths to
2 ps (``TOP_ECO_PORT_HOLD_PS``) with the kit's hold buffers, keeping 10 ps of
setup, and the delays return to the constraints' own. The layout keeps the
flow's constraints, and sign-off and flat timing read them unchanged.
In the release 1.3 port-hold run the stage put the flat mean at 320.9 ps
over 37,532 registers and the top's at 343.5 ps over its 6,296, a shift of
-22.5 ps, where flat timing of the result read 319.3 and 341.7 ps over
37,593 and 6,301. It added 24 hold buffers (``HB4xp67``) for the 42
endpoints short of 2 ps, and flat hold at FF came to +5.5 ps (+6.6 ps in
shift), with flat setup at +25.8 ps at SS.

The flow's repair judges the long top nets by global-route estimates, and the
extraction reads more. The ingress stage's drivers of ``slice_seg_data`` reach
the same pin of all four slices over about 310 um, and ``seg_data[113]`` read
59.9 fF from its global route, 83.3 fF in the flow's extraction and 83.7 fF in
sign-off's (the first routed top, run 16). Over all nets of that top above
40 fF, the extraction read 1.24 times the estimate at the median and 1.39
times at the 90th percentile, while nets of 10 to 40 fF matched within 4%.
The first routed top therefore had 45 pins over the slew limit, with the
repair's common margin of 20%. At the top the repair keeps 40% of slew and
load in hand, which covers the worst ratio of 1.56, and in a trial of the
global-route step it resized 200 cells and added 224 buffers, against 49 and
13 at 20%.

The top's ECO (``make top-eco``, ``scripts/eco_top.tcl``) works on the routed
database with its extracted parasitics, in the variant ``eco``. The stage first runs
``repair_design`` at 10% slew and load margin, then puts the hold buffers at
the slices' outputs and on the input ports' paths (above). A slice output that
still drives a pin over its slew limit then gets a ``BUFx4f`` just outside its
pin, and any other driver still over takes the SLVT flavor of its own cell. Only
the new and changed cells are legalized, with every other cell locked, their
nets lose their wires and are routed again, and the fill is put back. The
changed cells are listed in ``eco_cells.csv`` beside the result. Sign-off and
the own checks read ``eco``.

The detailed router can stop at its start on a pin of an untouched net that
it finds without an access point (``DRT-1231``, on a context-table
flip-flop's ``SE`` 130 um from the nearest new cell, in both runs of release
1.3).
The stage then removes the wires of each net that the router names, routes
those nets again globally and starts detailed routing again, up to three
times, and logs each net (``FLW-0939``).

Runs
----

The run records are in ``runs/``. Figures after placement rest on the SRAMs'
typical-only views and, at the top, on the abstract of the slice after its
clock tree with placement parasitics, so they are estimates.
