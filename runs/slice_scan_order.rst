Slice: SRAM gates in the tree and scan chains ordered after it
===============================================================

Commit ``4a226a5`` clocks every SRAM through a clock gate of its own, so the
SRAM clock pins now sit on the gates' outputs. The tree step's hooks take
each SRAM gate off the clock before the tree is built and hang it on the
parent net of the nearest leaf after it, sized for its load, and the scan
chains are stitched again in the order of the built tree before timing repair
(physical flow document, Clocking and Scan).

Both orders were run through the slice's tree step (``make ... cts`` with the
Makefile's settings, 6 threads) in a scratch work area, on one placed slice of
commit ``4a226a5`` built with the flow of that commit. The run with the old
order kept the chains of global placement and was otherwise the same, SRAM
gates included, so the tree, its balance and the SRAM clocks are identical in
the two runs. Figures are placement estimates at the tree step, with clock
wires on M5 as the flow estimates them, and the SRAMs' views are typical only,
so they are estimates.

Cause
-----

Before repair, with the chains of global placement, 3,417 of the 7,801 hops
from QN to SI joined flip-flops on different leaves, and 2,380 of them were
under the repair's 15 ps hold margin. A hop within one leaf shares its whole
clock path: its hold slack was 13.8 ps at the least and 19.2 ps at the median.
A hop between leaves is timed against the delay below the net that the two
leaves share, derated early at launch and late at capture. Between two leaves
of one parent the median slack was 14.1 ps (1,102 of 1,894 hops under the
margin), and for leaves whose common net is four levels up, 0.9 ps. Even with
its launch leaf clocked 40 to 50 ps after its capture leaf, a hop was under
the margin in 15 of 40 cases.

Fix
---

``pme_scan_stitch`` with ``tree`` orders the flip-flops by a walk down the
tree: a leaf's flip-flops in a row, nearest first, and the branches below each
net latest first. In that order 515 hops join different leaves, 137 of them
under the margin. The hold repair of the tree step then logged::

    old order  [INFO RSZ-0046] Found 3008 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 5637 hold buffers.
    new order  [INFO FLW-0924] scan: 7809 flip-flops taken off their chains, 16 buffers left without a load removed
               [INFO RSZ-0034] Found 9 slew violations.
               [INFO RSZ-0038] Inserted 24 buffers in 9 nets.
               [INFO RSZ-0046] Found 801 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 2498 hold buffers.

The first version removed the buffers left without a load by destroying them
in the database, and the repair that followed stopped on a stale pin::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

The resizer's own buffer removal now takes them, given only those instances,
after the parasitics are estimated again, which it needs (``EST-0104``
otherwise).

Results
-------

Hold buffers are counted by the pins that they drive, through other hold
buffers. Endpoints under the margin were counted before repair, with the
chains of each order on the same tree.

============================================= ============= =============
Figure                                        Old order     New order
============================================= ============= =============
endpoints under 15 ps of hold, SI pins        2,402         164
endpoints under 15 ps of hold, SRAM pins      340           342
endpoints under 15 ps of hold, other D pins   804           767
hold buffers                                  5,637         2,498
hold buffers on SI pins only                  3,092         103
hold buffers on SI pins and logic             599           127
hold buffers on SRAM pins                     350           452
hold buffers on other D pins                  325           324
hold buffers on input buffers                 615           615
hold buffers on logic only                    656           877
hold buffer area                              410.9 um2     182.1 um2
design area                                   11,696 um2    11,467 um2
setup, SS                                     +1.9 ps       +9.7 ps
hold, FF                                      +10.4 ps      +13.5 ps
hold, SS                                      +31.9 ps      +16.6 ps
flip-flop clock arrival, SS                   289.3 to 334.1 ps (both)
SRAM clock arrival, SS                        308.1 to 337.7 ps (both)
wire of the chains, between cell origins      12.8 mm       20.1 mm
hops over 50 um                               0             15 (at most 175 um)
tree step                                     208 s         185 s
============================================= ============= =============

The old order's 656 buffers on logic only include one that drives an SRAM pin
and logic. Estimated arrivals and edges at the SRAM clock pins at SS, in the
new order's run (the old order's arrivals differ by at most 1.3 ps, its edges
not at all):

================================== ================ ======== ========
SRAM clock pin                     Driver           Arrival  Edge
================================== ================ ======== ========
node banks, four ``clk``           ``BUFx12f``      333.7 to 25.5 to
                                                    337.3 ps 26.0 ps
class maps and root tables, six    gate             308.1 to 39.2 to
``clk``                            (``ICGx6p67DC``) 334.9 ps 40.0 ps
staging buffer, ``rclk`` and       ``BUFx12f``      336.5 to 25.7 to
``wclk`` of both                                    337.7 ps 27.2 ps
================================== ================ ======== ========

From the step's log::

    [INFO FLW-0965] clock: g_bank\[0\].u_bank/u_gate.u_icg misses 45 ps at 2 SRAM clock pins as ICGx8DC_ASAP7_75t_L (88.1 ps), so each pin gets a buffer of its own
    [INFO FLW-0965] clock: u_stage/u_gate.u_icg misses 45 ps at 4 SRAM clock pins as ICGx8DC_ASAP7_75t_L (152.3 ps), so each pin gets a buffer of its own
    [INFO FLW-0966] clock: g_bank\[0\].u_bank/u_gate.u_icg (ICGx4_ASAP7_75t_L) clocks 2 SRAM pin(s), 2 behind buffers, edges up to 25.9 ps
    [INFO FLW-0966] clock: g_lane\[0\].u_lane/u_root/u_gate.u_icg (ICGx6p67DC_ASAP7_75t_L) clocks 1 SRAM pin(s), 0 behind buffers, edges up to 37.8 ps
    [INFO FLW-0966] clock: u_stage/u_gate.u_icg (ICGx5p33DC_ASAP7_75t_L) clocks 4 SRAM pin(s), 4 behind buffers, edges up to 27.2 ps
    [INFO FLW-0958] clock: SRAMs behind u_stage/u_gate.u_icg from 372.6 to 337.4 ps, behind clock_sram_feed_4 one level up
    [INFO FLW-0959] clock: flip-flops now from 289.3 to 334.1 ps, SRAMs from 307.7 to 337.4 ps, estimated

The new chains put a long hop on the output of ``phase[1]``, which drives a
wide fanout, so 755 endpoints were under setup before repair (-57.9 ps). The
repair mended it with one buffer and one resize (+10.2 ps). The buffers on
SRAM pins and on logic rose by 323, although the endpoints under the margin
there hardly changed (SRAM pins 340 to 342, other D pins 804 to 767). In the
old order 599 buffers at the outputs of flip-flops delayed the next SI pin and
that flip-flop's logic together, and they likely served some of those
endpoints too; this was not traced further.

A scan shift simulation of the new order's netlist from the tree step
(``scripts/scan_shift_check.py``, 8 chains) passed: every chain shifted, with
lengths of 976 and 977, and the chains hold all 7,809 scan flip-flops.

Not run
-------

The top was not run: its hook and the trunk's balance (which now passes
through SRAM gates and leaves them out of its per-gate stages) were checked
only on the slice's tree, where they found the nine SRAM gates, the three
gates of flip-flops and the 14 SRAM clock pins below the root. Routing,
extraction and sign-off were not run, so the routed edges at the SRAM pins and
the routed effect of the 7.3 mm of added chain wire are not known.
``scripts/check_floorplan.py`` holds the chains of the globally placed
database. On the tree step's database it reports every chain broken in either
order, since it follows only buffers of one load and expects every SE pin on
``scan_en`` itself, so the shift simulation stands in for it there.
