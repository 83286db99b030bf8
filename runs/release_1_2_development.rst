Release 1.2 development run
===========================

The changes of release 1.2 were built once, in the working copy, to see
their effect before a clean run. The RTL gates every SRAM clock by its
access (commit ``67df00a``), the tree step hangs the SRAM gates where the
SRAMs' own buffers stood and stitches the scan chains again in the order of
the built tree (``b28594e``, ``d7ff8d9``), the slice's tree is built from
``BUFx12f`` alone (``778f83f``), the top's repair works to 18 ps of hold
uncertainty at the SRAM clock pins (``3ae2bc4``), and the kit's hold buffers
were admitted by the don't-use list (``c81339d``). The flow's inputs were
those of commit ``0379f77``. In this run the hold buffers were admitted at
every step, which commit ``b3ebecf`` later narrowed to the tree step's hold
repair, so this run does not show that last change.

It ran with ``make final NUM_CORES=8`` on a machine of 15 cores (AMD EPYC,
2.45 GHz) and 47 GB, beside the rebuild of release 1.1 and its sign-off, and
was not a clean run: the slice was placed by an earlier ``make slice-place``
of the same RTL, and its first detailed routing was killed by the kernel for
memory at 20:17, 42 minutes in, while three other runs shared the machine. It
was started again from the global route.

.. image:: pme_slice_release_1_2_development.png
   :width: 500

The routed slice of this run, drawn by ``scripts/layout_picture.py``. The
floorplan, macro placement and pins are release 1.1's.

Slice
-----

The tree step logged (placement estimates at SS)::

    [INFO FLW-0966] clock: g_bank\[0\].u_bank/u_gate.u_icg (ICGx4_ASAP7_75t_L) clocks 2 SRAM pin(s), 2 behind buffers, edges up to 25.9 ps
    [INFO FLW-0966] clock: g_lane\[0\].u_lane/u_root/u_gate.u_icg (ICGx6p67DC_ASAP7_75t_L) clocks 1 SRAM pin(s), 0 behind buffers, edges up to 38.2 ps
    [INFO FLW-0966] clock: u_stage/u_read_gate.u_icg (ICGx4_ASAP7_75t_L) clocks 2 SRAM pin(s), 2 behind buffers, edges up to 25.4 ps
    [INFO FLW-0959] clock: flip-flops now from 271.5 to 328.3 ps, SRAMs from 292.8 to 328.3 ps, estimated
    [INFO FLW-0924] scan: 7809 flip-flops taken off their chains, 13 buffers left without a load removed
    [INFO RSZ-0046] Found 822 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 872 hold buffers.

and the repair after global routing found 55 hold misses and inserted 51
buffers, with no overflow. Detailed routing ended with no violation. The
slice's ECO stage found setup at +6.1 ps, over its 5 ps margin, and swapped
no cell. ``signoff run signoff/pme_slice.toml`` then passed 28 checks and
failed one, ``record``, because ``runs/signoff.csv`` still holds release
1.1's figures::

    FAIL  record       19 of 21 items passed, 0 s
            fail cell_area_um2: 6880.3, recorded as 7344.6 (within 147)
            fail power_mw: 49.823, recorded as 86.278 (within 1.73)

"Before" is the rebuild of release 1.1 (run record "Release 1.1: power by
window, SRAM accesses and hold buffers"). Figures are sign-off's own, setup
at SS and hold at FF, and power at TT on the whole workload run, where the
SRAM figures are the kit views' estimate and the limits' assumed 3 mW an
SRAM. Hold buffers are counted by ``scripts/cell_counts.py``.

================================== ============ =============
Figure                             Release 1.1  This run
================================== ============ =============
setup                              +19.0 ps     +6.1 ps
hold                               +6.2 ps      +1.5 ps
power, whole run                   86.28 mW     49.82 mW
SRAMs (views and assumed)          75.22 mW     39.64 mW
clock                              4.68 mW      3.92 mW
sequential                         4.60 mW      4.60 mW
combinational                      1.79 mW      1.66 mW
leakage                            1.70 mW      1.68 mW
clock latency                      271.8 ps     257.2 ps
clock skew (the slice's own)       55.0 ps      60.8 ps
worst clock slew                   38.4 ps      35.5 ps
static drop                        0.371%       0.280%
cells                              54,800       49,537
hold buffers                       6,249        923
cell area                          7,344.6 um2  6,880.3 um2
SLVT share                         10.2%        10.7%
================================== ============ =============

Of the 923 hold buffers, 529 are the tree step's ``HB4xp67`` that kept their
``hold`` names, and the rest ``BUFx2`` of the repair after global routing
and hold buffers that the resizer renamed. The SRAMs' 39.64 mW is 36.00 mW
of the limits' assumed power and 3.64 mW of the views, against 39.22 mW of
views before, because the views charge each clock edge and the gated clocks
now run only when an SRAM is accessed.

With the hold buffers admitted at every step, the flow also used
``HB3xp67`` for 381 of the slice's port buffers and synthesis used
``HB4xp67`` for 393 of its own buffers. Those slow the paths they sit on,
and they are why commit ``b3ebecf`` frees the hold buffers for the tree
step's hold repair only.

Power windows of the slice
--------------------------

The full-rate and idle windows of the workload run (39,490 to 43,153 ns and
44,441.5 to 44,929.3 ns, chosen in the run record of release 1.1's power)
were measured on this run's slice with configurations that include the
slice's and add the window, run with ``--only power``. Figures in mW at TT;
"assumed" is the limits' 3 mW an SRAM, which sign-off adds whatever the SRAM
does.

=============== ========= ========= ========= =========
Figure          Full rate Full rate Idle      Idle
                1.1       this run  1.1       this run
=============== ========= ========= ========= =========
total           99.04     78.25     85.77     47.31
SRAMs, views    39.29     20.36     39.18     1.55
SRAMs, assumed  36.00     36.00     36.00     36.00
clock           9.36      8.06      4.07      3.37
sequential      9.78      9.80      3.94      3.94
combinational   4.61      4.03      2.58      2.45
leakage         1.68      1.67      1.70      1.68
=============== ========= ========= ========= =========

In the idle window the SRAMs draw only their leakage (12 times 0.129 mW). The
slice's idle power is 60% of its full-rate power with the assumed SRAM power
and 27% without it. The assumed 36 mW is constant, so on sign-off's figure
the block's idle power cannot fall to 25% of full rate by clock gating. Of
the 11.3 mW that remain idle without it, 9.8 mW are the logic's clock,
sequential and combinational power, from the flip-flops that no gate stops
when the lanes are idle (slot table, hit queue, bank records, table port).

Top
---

The top was built from the slice's views of this run. Its tree step moved
the SRAM gates as in the slice, balanced the trunk (``FLW-0946``: the
registers' mean arrival 520.9 ps against the slices' 519.0 ps), stitched its
6,396 flip-flops again in the tree's order and repaired hold to the new 18 ps
at its SRAM clock pins::

    [INFO FLW-0924] scan: 6396 flip-flops taken off their chains, 59 buffers left without a load removed
    [INFO RSZ-0046] Found 775 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 706 hold buffers.

After global routing (no overflow) the repair found 74 setup and 339 hold
misses, inserted 303 hold buffers and ended at +16.8 ps of setup. Release
1.1's top inserted 4,387 and 1,149 hold buffers in the same two steps.
Detailed routing ended with no violation, and the top's ECO stage changed no
cell::

    [INFO FLW-0980] eco after 0 slice pin buffer(s) and 0 SLVT swap(s): setup 6.9 ps, hold 7.2 ps, 0 slew, 0 load misses
    [INFO FLW-0983] eco: 0 cell(s) new or changed, 0 net(s) routed again

.. image:: pme_block_release_1_2_development.png
   :width: 300

The routed block of this run, drawn by ``scripts/layout_picture.py`` with
``--block`` and this run's slice.

The top was not signed off as a whole. Its power was read with
``signoff run`` and ``--only power`` on the whole run and on the two windows,
and ``scripts/power_windows.py`` took the top's own power from each and added
four copies of the slice's figure in the same window (slice 0's, since the
four slices agreed within 0.3% in release 1.1). Figures in mW at TT, with the
limits' assumed 165 mW for the block's 52 SRAMs included.

================ ============ ========== ============ ========== ============ ==========
Figure           Whole, 1.1   Whole      Full, 1.1    Full       Idle, 1.1    Idle
================ ============ ========== ============ ========== ============ ==========
block            395.13       235.96     448.74       353.11     392.54       225.18
top's own        49.98        36.66      52.26        40.09      49.66        35.93
slice            86.28        49.82      99.04        78.25      85.77        47.31
block, clock     25.70        22.36      44.39        38.93      23.22        20.15
block, SRAMs     335.83       180.56     336.15       248.81     335.69       171.72
================ ============ ========== ============ ========== ============ ==========

The block's idle power is 63.8% of its full-rate power (87.5% in release
1.1), and 32.0% without the assumed 165 mW (60.18 against 188.11 mW).

=================================== ============ =============
Cells (``scripts/cell_counts.py``)  Release 1.1  This run
=================================== ============ =============
slice                               54,800       49,537
top                                 36,335       31,893
block                               255,535      230,041
hold buffers, slice                 6,249        923
hold buffers, top                   5,536        1,009
hold buffers, block                 30,532       4,701
SLVT share, top                     2.2%         2.4%
=================================== ============ =============

What was not run or read
------------------------

``scripts/scan_shift_check.py`` shifted through all 8 chains of this run's
routed slice (976 or 977 flip-flops each, 7,809 in all) and passed, and
``scripts/check_slvt_share.py`` read 5,298 of 49,537 cells SLVT (10.7%).

``make check-flat-timing`` on this run's two levels failed on skew at FF::

    corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew   time
    slow func         8.9     37.4     587.4     424.6      94.3      90.4      72.2       5.4   130s
    fast func           -      2.4     412.8     271.4     100.9      58.0      45.2       5.3   118s
    error: fast func: core_clk skew 100.9 ps over 100

Release 1.1 read 79.5 ps at SS and 69.2 ps at FF, with insertion 571.6 ps.
The latest register is again the top's ``u_ingress.keep_entry[1][4]``, now
at 587.4 ps (571.6 ps), and the earliest is a flip-flop of slice 0's hit
queue at 424.6 ps. The slice's own spread grew from 55.0 to 60.8 ps at
sign-off, about the 3 to 6 ps that the tree-step study gave the ``BUFx12f``
tree, and the rest is the top's later registers. Neither was read further.
The flat setup (+8.9 ps) and hold (+2.4 ps) are met, and the worst flat hold
is the root table's address pin of the slice's own sign-off.

The top's whole sign-off was not run. The slice's hold of +1.5 ps leaves
less than the 4 to 6 ps by which flat timing has read hold inside a slice
worse than the slice alone, so the flat hold of the block may be below zero
with these settings. The slice's repair now works to 21 ps of hold
uncertainty at its SRAM clock pins for that reason (physical flow document,
Clocking), which no run has used yet.
