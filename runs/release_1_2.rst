Clean run of release 1.2
========================

Release 1.2 gates every SRAM clock by its access, stitches the scan chains
again in the order of the built clock tree, repairs hold with the kit's hold
buffers at the tree step, builds the slice's tree from ``BUFx12f`` alone and
derives the hold uncertainty at the SRAM clock pins from extracted arrivals
(run record "Release 1.2 development run"). This run adds the clock-tree
change of commit ``fc6ae77``, which takes flip-flops far from their leaf to a
nearer one, and the two ECO fixes below.

Both levels were built from an empty ``build/`` in a fresh clone of commit
``ddbddc1`` with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, on a
machine of 15 cores (AMD EPYC, 2.45 GHz) and 47 GB. The invocation started
at 00:17. The slice was routed with no violation, its ECO stage and its
sign-off passed (``SIGNOFF PASS``, 28 checks, at 02:57), and the slice's
figures went into ``runs/signoff.csv``. The invocation was then stopped at
the start of the top's sign-off, because a build of the same flow in the
first clone had shown a flat hold miss of 1.6 ps at the top (below). The
top's ECO stage was extended (commit ``e96efda``), and from 03:00, on the same
clone and build, the top's ECO stage, the top's sign-off with ``--record`` and
every own check of ``make signoff`` were run again. The stages before the
top's ECO were not rebuilt, since none of their inputs changed. So this is
not one uninterrupted ``make signoff``, and it is recorded as such.

.. image:: pme_slice_release_1_2.png
   :width: 500

The routed slice of this run (211.03 by 102.60 um), drawn by
``scripts/layout_picture.py``: macros in orange, clock cells in yellow.

Two flow faults found by this run
---------------------------------

A first clean run, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``fc6ae77`` (the same flow without the fix below,
moved on to ``4fb11af`` during synthesis, which changed only
``signoff/pending``), started at 23:01 and stopped at 23:58 in the slice's ECO stage
(``scripts/eco_vt_swap.tcl``)::

    [INFO FLW-0960] eco before: setup -11.7 ps (slow), hold 13.3 ps (fast)
    [INFO FLW-0960] eco round 1, 1 endpoint(s) under the margin, 11 cell(s) swapped: setup 0.3 ps (slow), hold 13.3 ps (fast)
    [ERROR FLW-0962] eco: setup still -4.7 ps under the margin of 5 ps

Its search for paths under the 5 ps margin was given the margin in seconds,
where ``find_timing_paths`` takes the libraries' picoseconds, so it found
only paths under zero and stopped once setup was positive. The same fault
had limited release 1.1's ECO, which then ended above its margin by chance.
Commit ``ddbddc1`` converts the margins, and the stage then gave::

    [INFO FLW-0960] eco round 1, 5 endpoint(s) under the margin, 25 cell(s) swapped: setup 41.1 ps (slow), hold 12.2 ps (fast)

The clean run above was started from that commit.

The first clone was then carried on with the fix, as a scratch build. Its
slice databases matched this run's at every stage (the flow's ``.odb``
checksums and the final netlist), and it routed its top with no violation
and an ECO that changed no cell (setup +17.8 ps, hold +5.2 ps through the
slice's views). ``make check-flat-timing``
on it then failed::

    corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew
    slow func         5.6     30.2     580.7     435.5      72.7      86.5      67.8       6.7
    fast func           -     -1.6     414.7     280.4      92.5      55.6      42.1       6.4
    fast func: hold -1.6 ps from u_slice1/u_slots/ctx_req_tag[0]$_DFFE_PP_/QN to g_stage[1].u_stage.top_ctx_req_tag[0]$_DFF_P_/D

Through the slice's views this endpoint had +11.4 ps of hold at FF, so flat
timing read 13 ps less on this path from slice 1's output into the top's
stage register, and 0.0 to 3.3 ps at three more outputs of slice 1's
context requests. The top's repair after global routing had stopped short
of its 15 ps margin at the same endpoint (``RSZ-0064``). Commit ``e96efda``
gives the top's ECO stage a step for these paths: each endpoint of a path
from a slice's output with less than 20 ps of hold through the views gets a
``HB1xp67`` beside its pin, where setup keeps 60 ps. On this run's top it
added six::

    [INFO FLW-0969] eco: hold buffer at g_stage[1].u_stage.top_ctx_req_tag[0]$_DFF_P_/D, hold 11.4 ps, setup 697.1 ps
    [INFO FLW-0969] eco: hold buffer at g_stage[1].u_stage.top_ctx_req_data[5]$_DFF_P_/D, hold 13.2 ps, setup 697.6 ps
    [INFO FLW-0969] eco: hold buffer at g_stage[0].u_stage.top_tbl_rdata[8]$_DFF_P_/D, hold 19.4 ps, setup 665.1 ps
    [INFO FLW-0983] eco: 6 cell(s) new or changed, 12 net(s) routed again

The detailed routing of the ECO took 26 minutes and ended with no violation
(51, 34 and 1 violations after the first passes). The scratch build's first
try of this stage was killed by the kernel for memory while this run's
routing shared the machine, so the fix was first seen whole in this run.

.. image:: pme_block_release_1_2.png
   :width: 300

The routed block of this run, drawn by ``scripts/layout_picture.py`` with
``--block`` and this run's slice.

Steps and wall times
--------------------

Times are from the flow's logs and the results' file times in the clone, on
the machine named above, with other runs beside this one for most of its
time (the scratch build, the slice's release sign-off and the power windows).

=============================================== ============ =========
Step                                            Wall time    Threads
=============================================== ============ =========
slice, synthesis to routed database             56 min       8
slice, ECO, report and views                    14 min       8
top, synthesis to routed database               62 min       8
top ECO as first run, slice ECO and views again 14 min       8
slice sign-off with ``--record``                14 min       default
top ECO with the hold step (routing 26 min)     38 min       8
top sign-off with ``--record``                  30 min       default
own checks, beside the top's sign-off           29 min       4
total, 00:17 to 02:59 and 03:00 to 04:08       230 min      ..
=============================================== ============ =========

Results
-------

Setup is read at SS and hold at FF by sign-off, and power at TT on the
whole workload run. "Before" is release 1.1 (run records ``release_1_1``
and "Release 1.1: power by window, SRAM accesses and hold buffers"). Flat
figures are ``scripts/flat_timing.py``'s, and cells ``make cell-counts``.

========================================= ============= ===============
Figure                                    Release 1.1   This run
========================================= ============= ===============
slice setup, sign-off                     +19.0 ps      +41.1 ps
slice hold, sign-off                      +6.2 ps       +6.6 ps
slice setup before its ECO                -3.9 ps       -11.7 ps
cells swapped to SLVT by the slice's ECO  14            25
slice clock latency, SS                   271.8 ps      265.2 ps
slice clock skew, SS                      55.0 ps       55.7 ps
slice worst clock slew, TT                38.4 ps       59.2 ps
slice drop, VDD                           0.371%        0.242%
slice drop, VSS                           0.346%        0.250%
slice cell area                           7,344.6 um2   6,983.6 um2
top setup, sign-off                       +16.3 ps      +1.2 ps
top hold, sign-off                        +7.8 ps       +5.1 ps
top drop, VDD                             1.045%        0.911%
top drop, VSS                             2.172%        1.256%
drop sum, VDD                             1.415%        1.154%
drop sum, VSS                             2.517%        1.506%
top cell area                             5,193 um2     4,977.3 um2
cells changed by the top's ECO            0             6 hold buffers
top's worst slew at SS                    0.3104 ns     0.3029 ns
top port registers about mean, SS         21.9 ps       33.9 ps
flat setup                                +10.5 ps      +2.9 ps
flat hold                                 +4.3 ps       +0.1 ps
flat insertion, SS                        571.6 ps      583.5 ps
flat insertion, FF                        391.7 ps      419.7 ps
flat skew, SS                             79.5 ps       71.0 ps
flat skew, FF                             69.2 ps       91.6 ps
SLVT share, slice and top                 10.2%, 2.2%   12.3%, 2.3%
cells, slice                              54,800        49,994
cells, top                                36,335        33,113
cells, block                              255,535       233,089
hold buffers, slice                       6,249         1,407
hold buffers, top                         5,536         2,453
hold buffers, block                       30,532        8,081
========================================= ============= ===============

The hold buffers of release 1.1 are the corrected count of
``scripts/cell_counts.py`` (run record of release 1.1's power and hold
buffers). In this run the slice's tree step inserted 262 hold buffers and
its repair after global routing 190, against 872 and 51 in the development
run; the top's inserted 428 and 70, and its ECO 6.

``make cell-counts``::

    level             logic        buffers   hold buffers  clock buffers           ties         macros     cells
    slice            44,872          2,901          1,407            629            185             12    49,994
    top              27,820          2,466          2,453            310             64              8    33,113
    block           207,308         14,070          8,081          2,826            804             52   233,089

and ``make check-flat-timing``::

    corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew   time
    slow func         2.9     30.2     583.5     438.3      71.0      86.2      67.6       6.7   184s
    slow shift      625.3     30.2     583.5     438.3      71.0      86.2      67.6       6.7   200s
    fast func           -      0.1     419.7     284.8      91.6      55.4      41.9       6.4   228s
    fast shift          -      5.1     419.7     284.8      91.6      55.4      41.9       6.4   211s

The flat skew at SS is 71.0 ps, under the 85 ps kept since release 1.1 and
8.5 ps less than release 1.1's; the two far flip-flops of the development
run are gone (top registers end at 583.5 ps, the report FIFO's read
pointer). At FF it is 91.6 ps, under the 100 ps limit. Margin was given away
at the top's input ports: the top's setup of +1.2 ps is the path from
``in_tkeep[1]`` to ``u_ingress.ready``, flat setup is the same path at
+2.9 ps, and flat hold is +0.1 ps from ``in_tid[3]`` into the ingress
buffer. Each is at least zero as the targets ask, but thinner than in
release 1.1, and none was read further. The slice's worst clock slew of
59.2 ps at TT is 0.8 ps under the 60 ps limit, at a lane flip-flop of the
``BUFx12f`` tree. The flat hold of the slices' context-request outputs,
which the ECO step targets, is no longer among the worst paths.

Power by window
---------------

The windows are those of release 1.1's power record: full rate 39,490 to
43,153 ns and idle 44,441.5 to 44,929.3 ns of the workload run. Each window
is a configuration outside the clone that includes the level's configuration
and adds the window, run with ``signoff run CONFIG --only power -j 2``; the
top's on this run's build, and the slice's on the scratch build, whose
routed slice and netlist equal this run's. ``scripts/power_windows.py``
counts slice 0's figure for every slice. Figures in mW at TT; "assumed" is
the limits' 3 mW a SRAM (6 mW a 2048x39), which sign-off adds whatever the
SRAM does, and "SRAMs" the views' own power and the assumed power together.

================ ============ ========== ============ ========== ============ ==========
Figure           Whole, 1.1   Whole      Full, 1.1    Full       Idle, 1.1    Idle
================ ============ ========== ============ ========== ============ ==========
block            395.13       236.27     448.74       354.33     392.54       225.45
top's own        49.98        36.65      52.26        40.20      49.66        35.90
slice            86.28        49.91      99.04        78.53      85.77        47.39
block, clock     25.70        22.41      44.39        39.40      23.22        20.16
block, SRAMs     335.83       180.53     336.15       248.76     335.69       171.68
================ ============ ========== ============ ========== ============ ==========

The block's power at full rate is 354.3 mW, 94.4 mW under release 1.1's. Its
idle power is 63.6% of it, and 31.9% without the assumed 165 mW (60.45
against 189.33 mW). The 25% target is not met (see Idle power).

Sign-off
--------

From the slice's sign-off with ``--record``::

    PASS  ir    drop/VDD: 0.24243 % (at most 0.6), 1.7 mV at clkbuf_4_4__f_core_clk_regs (27.216, 79.65)
                drop/VSS: 0.24986 % (at most 0.6), 1.75 mV at clkbuf_4_5__f_core_clk_regs (26.838, 89.64)
    SIGNOFF PASS pme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

from the top's::

    PASS  ir    drop/VDD: 0.91129 % (at most 2.4), 6.38 mV at clkbuf_leaf_212_core_clk_registers_regs (36.018, 169.29)
                drop/VSS: 1.2563 % (at most 2.4), 8.79 mV at u_slice0 (168.88, 51.961)
    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both configurations now carry an extra bench run on linked segments (see
the verification document, Linked segments), which counts for coverage and
mutants but not at a release. The mutants check gave 93.3% of all mutants
and 95.0% of control mutants at both levels. The slice's survivors are those
of the development run, and the top's lie in the context buffer's bypass,
the staging read rotation and the table access's slice select, which the
verification document lists.

Own checks
----------

Every own check of ``make signoff`` passed, and every self-test failed on
its bad input as intended: the floorplan bumps, the withdrawn macro, the
four-state reset, the SLVT share, the scan shift through all 40 chains
(8 chains of 976 or 977 flip-flops in the slice, and 37,632 flip-flops in
the block), flat timing, the drop sum and the cell counts. They ran beside
the top's sign-off, so ``make check-ir-sum`` first failed on the top's
report, which that run had not yet written, and passed when run again after
it (VDD 1.154%, VSS 1.506%).

Idle power
----------

The target of an idle block at most 25% of its full-rate power was missed.
Three measures that lower idle power went in: the SRAM clock gates (the
slice's idle power from 85.8 to 47.4 mW), the ``BUFx12f`` slice tree (12%
less clock power at the tree step) and the hold repair at its cause (8,081
hold buffers against 30,532). On sign-off's figure the block's idle power is
63.6% of full rate. The limits add 165 mW of assumed SRAM power in every
window, so even with no other idle power the ratio could not fall below
46.6% (165 against 354.3 mW). Without that assumed power the ratio is
31.9%, and what remains idle is mostly the flip-flops that no gate stops
(slot table, hit queue, bank records, table port, and the top's 6.65 mW of
clock), whose gating would change RTL that the release does not name. The
target stays open in ``signoff/pending`` with these figures.

Release 1.2
-----------

The release was signed off under the release bars on this run's build,
with the lock reachable from the clone so that the lock check ran:

========================== ====================================================
Step                       Result
========================== ====================================================
slice sign-off, release    SIGNOFF PASS, 29 checks with lock and goals, the
                           record check against ``runs/signoff.csv`` passed
                           (21 items), on commit ``e96efda``, 03:00 to 03:34
top sign-off, release      SIGNOFF PASS, 30 checks with lock and goals, the
                           record check passed (22 items), on commit
                           ``01cf117``, 04:08 to 04:40
``make views``             every view of both levels written and read back,
                           status 0 (6 min, 04:08 to 04:15)
========================== ====================================================

The sign-off steps are ``signoff run signoff/LEVEL.toml --release``, each
into a folder of its own. Commit ``e96efda`` holds the slice's rows of
``runs/signoff.csv`` from this run and ``01cf117`` adds the top's. The
read-back of the views gave worst setup at SS of 41.1 ps (slice) and 1.4 ps
(top) and worst hold at FF of 7.4 and 1.9 ps, in OpenSTA with the flow's
extraction; sign-off's figures are those above.

What was not run or read
------------------------

- The top's thin setup and flat hold at its input ports were not traced.
- The slice's power windows were measured on the scratch build, whose
  routed slice and netlist equal this run's; they were not repeated here.
- The scratch build's top, which had no ECO hold step, was read only for
  flat timing; its figures are not this run's.
- The top's hold buffers at the slices' outputs were chosen by the views'
  hold alone; flat timing was read after the ECO, not inside it.
