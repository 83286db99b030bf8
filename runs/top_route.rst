Top: clock tree, routing and GDS
================================

Four runs of the top after ``top_clock_trunk.rst``, with the slices on the
2.16 um grid and 1.08 um channels between them, each stopped on a finding
that the next one fixed. The slice under them is the routed slice of
``slice_final.rst``, first through its own views and from the third run on
through the views of its ECO result (``slice_eco.rst``).

Run 10: no rows in the channels
-------------------------------

The clock tree step stopped with ``RSZ-0060`` (the repair's buffer limit)
after 7,397 hold buffers. The 1.08 um channels had no row, because the rows
kept a halo of 1.08 um above and below every macro, so the trunk's taps and
center were legalized 104 to 107 um from their targets, the register branch
and the slices' mean register arrival rose to 731 and 730 ps, and the trunk
buffers drove wires of over 400 um::

    [INFO FLW-0940] clock trunk: clock_trunk_tap0 (BUFx12f_ASAP7_75t_L) at 65.77 105.03, 107.22 um from its target
    [INFO FLW-0946] clock trunk: core_clk_registers, 10 delay stages, mean arrival 731.2 ps against 729.5 ps

Fix: the top's rows keep a halo of one row (0.27 um) in y, so each channel
holds two rows.

Run 11: an SRAM clock split away from its SRAM
----------------------------------------------

The taps then stood on their targets and the slices' mean arrival fell to
465 ps, but the tree step's repair still met 2,107 hold misses, the worst
-228 ps at ``u_expander.u_ram.u_ram/addr_in[0]``. The SRAM's clock came from
``clock_leaf_split_24`` with 195 ps through that buffer and 158 ps of wire
after it. The leaf upsizing after the tree took the SRAMs' clock pins for
flip-flops (``all_registers`` returns both) and split each SRAM's own
``BUFx24`` in three rounds; the twin took the only sink and was legalized
far from the SRAM. Fix: only flip-flop clock pins count, and a buffer with a
single sink is never split. The first hold miss before repair then fell to
-57 ps.

Run 12: pins under slice 0
--------------------------

Global routing did not converge in 20 extra iterations; its congestion
report named nets of south-edge pins (``apb_*``, ``scan_in*``, ``apb_clk``)
in global cells of no horizontal capacity over slice 0. The pins had been
spread along the whole south edge, and under slice 0 their nets had only the
1.08 um band below it for horizontal wires. Fix: the south pins lie along
the strip only, and soft blockages cover the bands below slice 0 and above
slice 3.

Run 13: the trunk over the slices
---------------------------------

Global routing again overflowed, now only on ``core_clk_center``: 358
global cells in one column over slices 1 and 2, on M5. Three trial global
routes on the run's clock-tree database, of 28 s each, took the trunk's
non-default rule off (358 cells still over, on M5), limited clock nets to
M6 and M7 (411 over, on M7), and marked the trunk nets as signal nets (358
over): the router found no capacity over the slices on either vertical
layer, although the top's M7 straps leave most of M7 free there. The
port-to-repeater wire of the same trunk, which ran in the east margin
between the slices' obstructions and the core's edge, had routed. Fix: every
vertical wire of the trunk runs in that margin. The port buffer drives a
center buffer at the east end of the middle channel, without the repeater,
and the center drives a tap at the east end of each clock channel, which
reaches its two slice pins along the channel.

Run 14
------

The trunk buffers stood on their targets, and the balance met the slices'
mean register arrival (517.1 ps at SS through their view) at 525.9 ps for
the top's registers::

    [INFO FLW-0940] clock trunk: clock_trunk_tap0 (BUFx12f_ASAP7_75t_L) at 277.67 105.03, 0.15 um from its target
    [INFO FLW-0940] clock trunk: clock_trunk_center (BUFx16f_ASAP7_75t_L) at 277.56 208.71, 0.15 um from its target
    [INFO FLW-0946] clock trunk: core_clk_registers, 0 delay stages, mean arrival 525.9 ps against 517.1 ps
    [INFO FLW-0946] clock trunk: u_table_access.u_clock_gate.u_icg, 4 delay stages, mean arrival 525.5 ps against 517.1 ps

The tree step's repair found no setup miss and inserted 3,785 hold
buffers (2,296 endpoints, most of them scan inputs). Global routing ended
with no overflow (M2 16.6%, M3 34.5%, M4 8.7%, M5 27.4%, M6 5.7%, M7 16.8%);
its repair found no setup miss and added 994 hold buffers.

Detailed routing of run 15 (the same database with the trunk's narrow rule)
met 19,987 violations in its first pass and 8,632 after the second, which
was stopped there. The report placed nearly all of them at the slices' west
edge (x 60 to 80 um): 3,740 M6 shapes that were not rectangles, 251 M6
shorts with each slice's obstruction, 935 V6 cut shorts and 1,004 M7 shorts
with VDD, all on signal nets of the slices' M6 pins. The 1,004 M6 pins stood
off the top's M6 tracks (offset 0.016 um at a 0.064 um pitch): those of
slices 0 and 2 at offset 0, those of slices 1 and 3 at 0.040 um. M6 admits
wires only on its tracks and only rectangles. Fix: a hook before detailed
routing adds an M6 track pattern at each of the two offsets.

Run 16
------

Detailed routing of the same global routes with the two M6 track patterns
(``[INFO FLW-0972] tracks: 1004 M6 block pins; M6 track patterns added at
offsets {0 40}``) met 16,901 violations in its first pass and 1,936 after
the second, against 19,987 and 8,632 without them. After the second pass
75 M6 shapes were still not rectangles, and the largest groups were
end-of-line keep-outs on M2, M5 and M6 and M3 spacing::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     29      0     13      0    165      0      8      0
    Metal Spacing        0     10      0    339      0      3      0      7      0    174      0      0
    Rect Only            0      0      0      0      0      0      0      0      0     75      0      0
    eolKeepOut           0    267      0     61      0     28      0    207      0    156      0      3

Detailed routing then ended with no violation after seven passes (16,901,
1,936, 1,208, 18, 2, 2, 0), and the flow wrote the GDS with the slice's ECO
GDS merged in. The run took 27 min 31 s on 12 threads from the global routes.

.. image:: pme_top_route.png
   :width: 360

Whole sign-off of run 16
------------------------

``signoff run signoff/pme_top.toml --record -j 10`` on the routed top
(before its ECO) took about 35 minutes. Twenty-seven checks passed, among
them slack, clocks, drc, lvs and levels (the slice's run says PASS), and two
failed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 45 pins over; worst _50105_/Y 0.4049 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.6 % (at most 2.4), 18.2 mV at u_slice2 (168.88, 259.667)
            fail drop/VSS: 3.5644 % (at most 2.4), 25 mV at u_slice0 (168.88, 51.961)
    figures: ... power_mw=395.08 period_ns=1 setup_slack_ns=0.016893 hold_slack_ns=0.001091 ...
    SIGNOFF FAIL pme_top (not signed off): 27 passed; failed: ir, electrical

From its report: setup +16.9 ps (SS), hold +1.1 ps; clock slew 51.0 ps at
TT against 60; port-register skew 14.9 ps at SS against 50; 27,715 cells
(buffers and ties aside) against at most 42,000.

The 45 slew misses were the top's ingress-stage drivers of
``slice_seg_data``, each an ``INVx3`` or ``INVx4`` that drives the same pin
of all four slices over about 310 um (83 fF on ``seg_data[113]``); the
flow's repair had judged them with global-route estimates.

The drop analysis reported each slice as one node at its center. Its
current file put the largest currents (8 to 11 mA) at the M6-to-M7 vias of
the first M7 strap over each slice's pins and in the M8 straps; sign-off
takes M7, M8 and M9 at 0.401 ohm a square, so a 0.544 um M7 strap costs
0.74 ohm a micron on the way to the next M8 strap of its rail, up to 5 um
away.

ECO of the top
--------------

``make top-eco`` works on the routed database in the flow variant ``eco``:

1. ``scripts/eco_repair_design.tcl``: ``repair_design`` with the extracted
   parasitics, at 10% slew and load margin, found 118 slew violations,
   resized 28 cells and added one buffer; only those 29 cells were legalized,
   with every other cell locked, and their 58 nets were routed again.
   Incremental detailed routing ended with no violation after its passes
   (1,324, 96, 71, then 1, 1, 0).
2. ``scripts/eco_pdn_m8.tcl``: a second M8 strap of each rail, 1.4 um wide,
   centered between the grid's 1.6 um pairs at 1.0 um from its neighbours
   (the spacing that M8's table asks of wide metal), with vias to the M7 and
   M9 straps of its rail at the places of the grid's own vias and with as
   many cut rows as the narrower strap holds (18 of 21 and 12 of 14). VDD
   got 41 straps and 3,280 vias, VSS 42 straps and 3,308; copies without a
   strap of their rail above and below were left out (81 and 52). No signal
   is routed above M7.

Whole sign-off of ``eco``
~~~~~~~~~~~~~~~~~~~~~~~~~

On ``eco`` (run with ``-j 10``, 33 minutes), 27 checks passed again and the
same two failed, both smaller::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 25 pins over; worst _50111_/Y 0.3399 ns (at most 0.32), place5012/A 0.3372 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.8031 % (at most 2.4), 19.6 mV at u_slice0 (168.88, 51.961)
    figures: ... power_mw=395.08 setup_slack_ns=0.016946 hold_slack_ns=0.000862 ...

VDD fell to 2.18%, VSS from 3.56% to 2.80%. The largest currents were still
at the M6-to-M7 vias of the first M7 strap over each slice's pins (8 to
9 mA). The repair had judged the nets that it changed with estimated
parasitics, and after routing 25 of them still missed 0.32 ns by up to
20 ps.

A second repair at 30% margin on ``eco``'s extraction changed 249 cells and
496 nets; its incremental detailed routing met 9,600 violations in its first
pass and was stopped after 15 minutes, so it is not part of the flow.

Variant ``eco2``
~~~~~~~~~~~~~~~~

``scripts/eco_pdn_m7.tcl`` on ``eco``'s final database added 156 M7 straps
of each rail over the slices (39 a slice), halfway between the grid's, with
6,055 vias for each rail to the slices' M6 pins and to the M8 straps. Before
it, the routed top's DEF held 1,127 signal M7 segments and none over the
slices' obstructions. Its netlist is the same as ``eco``'s (compared after
the header), so the flat timing and the top's scan shift below were run on
``eco`` and hold for ``eco2``.

Own checks on the routed levels
-------------------------------

- Scan shift (``scripts/scan_shift_check.py``, ``eco`` netlist with the
  slice's ECO netlist): all 40 chains pass, 37,632 scan flip-flops, 4 min
  25 s.
- Flat timing (``make check-flat-timing``, ``eco`` with the slice's ECO, each
  slice's parasitics by path): **fails** on hold. Excerpt::

      corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew
      slow func        16.0     11.9     582.6     411.3      99.6      85.6      67.3       6.5
      fast func           -    -11.8     420.4     292.3      83.6      54.9      41.4       6.6
      fast func: hold -11.8 ps from u_slice1/g_lane[0].u_lane/s1_pair[0]$_DFF_P_/QN
                 to u_slice1/g_lane[0].u_lane/u_root/u_ram/addr_in[0]

  Insertion from the port is at most 582.6 ps (limit 595) and the skew
  99.6 ps (limit 100), both at SS. The hold miss lies inside slice 1, which
  alone passed at +4.4 ps: flat, its clock arrives through 105 um of channel
  wire from the tap, and the slice's first clock stage then takes 112 to
  120 ps at FF, with the launch and the root SRAM's clock parting right at
  the slice's pin, so the early and late derates work on that stage without
  common-path credit. Not mended in this run: a buffer beside each pair of
  slice pins at the top, or more hold margin inside the slice, would each
  need new runs.
- SLVT share: 10.2% in the slice, 2.0% at the top (``make check-slvt``).
- Withdrawn macro: absent from all 14 netlists and GDS files
  (``make check-withdrawn``).

Whole sign-off of ``eco2``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pme_top.toml --record -j 13`` on ``eco2``. Drop
analysis now passes on both rails (VDD 1.04%, VSS 2.17%, limit 2.4%)::

    PASS  ir           2 of 2 items passed, 600 s
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 25 pins over; worst _50111_/Y 0.3399 ns (at most 0.32), place5012/A 0.3372 ns (at most 0.32)

It took 25 minutes and ended::

    PASS  drc          3 of 3 items passed, 1463 s
    figures: ... power_mw=395.08 setup_slack_ns=0.016946 hold_slack_ns=0.000862 ...
    SIGNOFF FAIL pme_top (not signed off): 28 passed; failed: electrical

Every check but electrical passes on ``eco2``: slack, clocks, drc, lvs,
levels (the slice's run says PASS), ir, power (395.1 mW on the workload at
TT), gatesim, mutants, coverage, bench and the rest. ``make check-ir-sum``
on the two reports: VDD 0.393 + 1.045 = 1.438%, VSS 0.598 + 2.172 = 2.770%,
both under 3%. The 25 slew misses stand in ``signoff/pending``.

Variant ``eco3``
~~~~~~~~~~~~~~~~

``scripts/eco_slew_vt.tcl`` on ``eco2``'s extraction gave the driver of
each pin over its slew limit the SLVT flavor of its own cell, which drives
harder on the same footprint and metal, so no wire changed::

    [INFO FLW-0985] eco before: setup 16.9 ps, hold 0.9 ps, 25 slew misses
    [INFO FLW-0985] eco round 1, 25 pin(s) over, 24 driver(s) swapped: setup 16.9 ps, hold 0.9 ps, 1 slew misses
    [WARNING FLW-0986] eco: place5012/A stays over its slew limit; its driver has no faster flavor here

The pin left is the input of the strip's buffer on slice 1's ``scan_out[6]``,
driven from inside the slice over a long wire; a buffer beside the slice's
pin would need a routing ECO, which was not run. In the whole sign-off of
``eco3`` (``-j 14``) electrical reports that one pin, open under its rows in
``signoff/pending``::

    fail slew/func/SS: 1 pins over; worst place5012/A 0.3372 ns (at most 0.32) [open: ...]

The run took 21 minutes and ended::

    PASS  drc          3 of 3 items passed, 1267 s
    SIGNOFF OPEN pme_top (not signed off): 28 passed; open: electrical

Every other check passed on ``eco3``, drc, lvs, ir, slack, clocks and levels
among them; its figures are in ``runs/signoff.csv``.

Variant ``eco4``: buffers beside the slices' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two findings of the earlier variants shared a cause: the top drove the
slices' pins over long wires with nothing at the pin's end.

- Clock. A probe in ``sta`` with the flat netlists and parasitics of
  ``eco3`` (FF, ``func``) read the net from ``clock_trunk_tap0`` to slices 0
  and 1: 33.5 fF of wire, 92.4 ps of wire delay and 279.7 ps of slew at
  the slices' first clock buffers. The DEF has it on M4 along the 1.08 um
  channel for 105 um, stepping between two tracks through M3 about every
  8 um. The tap's output was the last point that launch and capture share,
  so the 5% derates acted on the whole wire and on the slow first stage in
  every path inside a slice, and flat hold was -11.8 ps on a path that the
  slice alone passes at +4.4 ps.
- Data. The pin left over the slew limit (``place5012/A``) was the far end
  of the wire from slice 1's ``scan_out[6]``, driven from inside the slice.

``scripts/eco_slice_pins.tcl`` (``make top-eco``, variant ``eco4`` on
``eco3``) puts a ``BUFx12f`` between each pair of slices' clock pins in the
channel, so that the long wire ends on one input and becomes common to both
slices, and a ``BUFx4f`` 1.5 um outside each slice output pin that drives a
pin over its slew limit. New cells are legalized with every other cell
locked, and their nets are routed again.

First try, a buffer alone at each pair: electrical passed (sign-off
``--only timing``: only the pending rows, with nothing left under them,
failed), but the lighter wire and the sharp edge brought the slices' clock
about 50 ps earlier at FF. Flat timing then failed on skew (137.7 ps at SS,
110.9 ps at FF) and on hold at the top (-11.4 ps from ``scan_in[0]``,
whose budget counts from the mean arrival that the slices dominate, and
-9.7 ps from slice 1 to a top register in ``shift``). At SS the slices'
sinks spanned 423.0 to 521.6 ps and the top's 507.0 to 560.7 ps, so the
slices needed 38 to 73 ps more at SS (skew at most 100, insertion at most
595) and at least 11 ps more at FF.

The delay was chosen in ``sta`` on that database by assigning the pair
buffers a longer arc (``set_assigned_delay``), one session per value:

====== ====== ================ =============== ============
Corner Added  Insertion (ps)   Setup (ps)      Hold (ps)
====== ====== ================ =============== ============
SS     40     563.6            16.5            23.3
SS     55     579.3            16.5            23.3
SS     70     595.1            1.9             23.3
FF     20     ..               ..              0.9
FF     30     ..               ..              0.9
FF     40     ..               ..              0.9
====== ====== ================ =============== ============

.. image:: pme_top_eco4_channel.png

The channel between slices 0 and 1 on ``eco4`` (x 150 to 280 um, y 99 to
112 um; drawn by ``openroad -python -exit scripts/layout_picture.py
6_final.odb pme_top_eco4_channel.png 1300 150 99 280.15 112``): the slices
in green, clock cells in yellow, the tap at the channel's east end and the
pair's buffer with its two delay buffers beside the slices' clock pins at
x = 173.3 um.

Two ``BUFx4`` ahead of each pair buffer (31 to 35 ps at FF and 52 to 62 ps
at SS by the Liberty tables at light load) fall inside both windows. With
them the ECO added 7 cells and routed 10 nets again to 0 violations, and the
slices' sinks moved 52.2 ps later at SS (475.3 to 573.8 ps, top 507.0 to
560.7) and 29.2 ps later at FF (310.0 to 383.5 ps, top 336.7 to 391.7). Flat timing
on ``eco4`` (``make check-flat-timing``) passes::

    corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew
    slow func        16.5     23.3     573.8     407.2      98.5      85.5      67.2       6.5
    slow shift      626.2     23.3     573.8     407.2      98.5      85.5      67.2       6.5
    fast func           -      0.9     391.7     267.1      81.7      54.8      41.4       6.6
    fast shift          -      0.9     391.7     267.1      81.7      54.8      41.4       6.6
    PASS flat timing

The path that missed by 11.8 ps now has +5.4 ps (slice 0 to 3 alike), and
the worst hold is the top's own +0.9 ps path into a context SRAM, the same
as in sign-off. The skew of 98.5 ps is the slices' own spread at SS
(475.3 to 573.8 ps), so no placement of the slices' clock against the top's
can lower it: only a slice with a tighter tree can. The scan shift check passes on all 40 chains of ``eco4``'s netlist
(37,632 scan flip-flops).

Whole sign-off of ``eco4``
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``signoff/pending`` emptied (the command fails a row with nothing
under it), ``signoff run signoff/pme_top.toml --record -j 13`` on ``eco4``
took 28 minutes and ended::

    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        36 of 36 items passed, 80 s
    PASS  clocks       16 of 16 items passed, 329 s
    PASS  ir           2 of 2 items passed, 546 s
    PASS  lvs          7 of 7 items passed, 627 s
    PASS  drc          3 of 3 items passed, 1420 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=395.1 ... setup_slack_ns=0.016505 hold_slack_ns=0.000858 ...
    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Through the slice's views, setup is +16.5 ps at SS (from +16.9 on
``eco3``) and hold +0.9 ps at FF, on the top's path into a context SRAM
that no variant touched. The drop is unchanged: ``make check-ir-sum`` reads
VDD 0.393 + 1.045 = 1.438% and VSS 0.598 + 2.172 = 2.770% (limit 3%).
``make check-slvt``: 10.2% of the slice's cells and 2.1% of the top's are
SLVT. ``make check-withdrawn`` passes on all 14 netlists and GDS files. The
figures are in ``runs/signoff.csv``. The DRC deck again ran on the windows
that the command drew, not on the whole die.
