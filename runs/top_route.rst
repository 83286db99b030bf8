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
