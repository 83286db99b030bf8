Clean run and release 1.0
=========================

Both levels were built from an empty ``build/`` in a fresh clone, with
``make signoff NUM_CORES=8``, and both gave ``SIGNOFF PASS`` with every own
check passing. In this run the top's second supply straps and its clock pair
buffers are built by their own stages, and a single ECO stage takes the place
of the variants ``eco`` to ``eco4``.

.. image:: pme_block_release.png
   :width: 300

The routed block of this run, drawn by ``scripts/layout_picture.py`` with
``--block`` and the slice's routed database. The four slices show their own
cells and macros, and slices 1 and 3 are mirrored. The top's strip on the
west holds the flow-context tables, the match list, the report FIFO and the
top's logic.

How the run was made
--------------------

The clone started at commit ``c69f881`` at 00:13, and the slice's stages ran
there up to its views (74 minutes). The top's flow was then changed (commits
``0313893`` to ``df55403``). The run was stopped as the top's synthesis began,
the clone was brought to ``df55403`` and the top's partial results were
removed, and ``make signoff NUM_CORES=8`` was started again at 01:28. It found
every slice stage up to date, because no input of the slice changed between
the two commits (``git diff c69f881 df55403`` touches the top's flow, the
hook ``flow/hooks/post_cts.tcl`` in a block that only the top's variable
``PME_SRAM_HOLD_UNCERTAINTY`` enables, the Makefile's top and check targets,
and documents). Because ``slice-eco`` is a phony target, the slice's ECO and
its views ran again after the top. The ECO swapped the same 22 cells, and
the views came out byte-equal, since the Makefile keeps the old view
whenever the content is unchanged and the LEF kept its 01:27 time. The
second invocation ended at 03:30 with status 0.

============================================== ============ =========
Step                                           Wall time    Threads
============================================== ============ =========
slice, synthesis to GDS (routing 47 min)       64 min       8
slice ECO, report, GDS and three views         10 min       8
top, synthesis to GDS (routing 36 min)         55 min       8
top ECO, report and GDS                        4 min        8
slice ECO and views again (phony target)       6 min        8
slice sign-off                                 10 min       default
top sign-off (its DRC deck ended last)         21 min       default
own checks (scan 7 min, flat timing 9 min)     22 min       8
============================================== ============ =========

Results
-------

Setup is read at SS and hold at FF. "Before" is the top's variant ``eco4``
(``top_route.rst``), built by the earlier flow and its four ECO variants.
The slice's flow did not change, and its rebuild gave the same figures as
before (setup +24.2 ps, hold +4.4 ps, drop 0.393% on VDD and 0.598% on VSS,
22 cells swapped by its ECO).

========================================= ============= ===============
Figure                                    Before (eco4) This run
========================================= ============= ===============
top setup, sign-off                       +16.5 ps      +30.1 ps
top hold, sign-off                        +0.9 ps       +5.8 ps
top TNS                                   0             0
flat setup                                +16.5 ps      +12.8 ps
flat hold                                 +0.9 ps       +5.5 ps
flat insertion, SS                        573.8 ps      585.5 ps
flat insertion, FF                        391.7 ps      395.8 ps
flat skew, SS                             98.5 ps       86.6 ps
flat skew, FF                             81.7 ps       71.4 ps
top drop, VDD                             1.045%        1.288%
top drop, VSS                             2.172%        2.172%
drop sum, VDD                             1.438%        1.681%
drop sum, VSS                             2.770%        2.770%
slew misses of the routed top before ECO  45            0
cells changed by the top's ECO            60            0
top's worst slew at SS                    0.3197 ns     0.3177 ns
top cells (placed)                        35,748        36,198
SLVT share, top                           2.1%          2.3%
power on the workload                     395.1 mW      395.1 mW
========================================= ============= ===============

The ECO count before is that of the variants ``eco`` (28 resized, one
buffer), ``eco3`` (24 SLVT swaps) and ``eco4`` (two pair buffers, four delay
buffers and one pin buffer). The supply straps that ``eco`` and ``eco2``
added are not counted as cells.

From the top's sign-off, items of this run::

    PASS  ir    drop/VDD: 1.288 % (at most 2.4), 9.02 mV at clkbuf_5_25_0_core_clk_registers_regs (34.56, 252.45)
                drop/VSS: 2.172 % (at most 2.4), 15.2 mV at u_slice0 (168.88, 51.961)
    PASS  electrical  slew/func/SS: 0 pins over; worst place5002/A 0.3177 ns (at most 0.32)
    SIGNOFF PASS pme_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and from ``scripts/flat_timing.py``::

    corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew
    slow func        12.8     26.2     585.5     427.1      86.6      85.0      67.8       5.5
    fast func           -      5.5     395.8     279.7      71.4      54.1      41.6       5.7

Power grid. The second M8 strap of each rail and the second M7 strap over the
slices are now drawn in the floorplan's grid step (41 and 42 M8 straps with
3,280 and 3,308 vias, 156 M7 straps and 6,055 vias a rail, the counts that the
ECO variants gave). The routed top met 2.4% on both rails with no ECO. Its VDD
figure moved with the placement, to a register clock buffer in the strip.

Clock. The tree step placed each pair buffer 0.14 um from the midpoint of its
pins, and the balance put five ``BUFx4f`` ahead of the pair of slices 0 and 1
and three ahead of slices 2 and 3. The pairs' clock pins then had a mean arrival
of 298.7 and 287.9 ps against a target of 291.2 ps, at which the slices'
registers meet the top's (placement estimates at SS). Flat skew fell by
11.9 ps, since the channel wire is now common to both slices of a pair. It
keeps 13.4 ps of margin under 100 ps, short of the 15 ps aimed at. The
latest sink at SS is a node SRAM's clock pin in slice 1
(``g_bank[1].u_bank/u_high/clk``) and the earliest two flip-flops of lane 0
(``s1_pair[6]``) in slice 2. In the slice's own tree (placement estimates
after the tree, read by a probe on this run's slice) these are outliers at
both ends: ``s1_pair[5]`` and ``s1_pair[6]`` at 269.7 ps, 15 ps before the
next register, and the node SRAM at 343.7 ps, 8.7 ps after the next, out of
a spread of 74 ps (47 ps from the 1st to the 99th percentile). Retiming
those three sinks in the slice's tree is the next step. It needs the slice
and then the top to be built again, which did not fit in this run.

SRAM hold. The top's repair worked to 28 ps of hold uncertainty at the five
SRAM clock pins. The path into the context table that had 0.9 ps now has more
than the top's worst, which is +5.8 ps between two flip-flops of a request
buffer.

Long nets. At 40% repair margin the global-route step found 268 slew
violations, resized 69 cells and added 123 buffers (against 134, 49 and 13 in
a trial at 20% on the same flow). The routed top then had no slew or load
miss with the flow's extraction, and the ECO stage changed nothing. The
worst pin is 0.3177 ns against 0.32 ns, so the margin there is thin.

Cell counts
-----------

``make cell-counts`` on this run's final netlists (fill, tap and decap cells
excluded; logic counts flip-flops and inverters):

====== ======= ======= ============ ============= ===== ====== =======
Level  Logic   Buffers Hold buffers Clock buffers Ties  Macros Cells
====== ======= ======= ============ ============= ===== ====== =======
slice  44,809  3,947   5,334        623           185   12     54,898
top    27,895  2,482   5,379        378           64    8      36,198
block  207,131 18,270  26,715       2,870         804   52     255,790
====== ======= ======= ============ ============= ===== ====== =======

The planned size, as corrected after the first synthesis, is about 49,000
cells a slice and 30,000 at the top at synthesis, since the first estimate of
110,000 for the block was too low with ``LANES`` at 2 (``lanes-choice.rst``).
Synthesis gave 49,278 and 30,180. With the clock trees and the repair and hold buffers,
less the synthesis buffers that placement removes, the routed slice has 11%
more cells than synthesis gave, and the top 20% more.

Own checks
----------

Every own check passed in the run, and every self-test failed on its bad
input as intended: the floorplan bumps (and a moved bump), the withdrawn
macro (14 netlists and GDS files), the four-state reset, the SLVT share
(10.2% slice, 2.3% top), the scan shift through all 40 chains (37,632 scan
flip-flops, 2,139 shift cycles), flat timing with insertion and skew, the
drop sum (1.681% VDD, 2.770% VSS) and the cell counts.

Recorded figures
----------------

``signoff run --record`` was then run on this build for each level, which
wrote ``runs/signoff.csv``. The slice's figures equalled those recorded
before. A first run of the top was started while the slice's own run was
still rewriting the slice's report, so it read no power for the slices
(49.95 mW in all) and failed ``levels``. The top was run again alone, which
gave ``SIGNOFF PASS`` (28 checks, the record check not applicable) and the
figures of the table above (cell area 5,182.59 um2, wire 366,032 um).

Release 1.0
-----------

The release was signed off from commit ``6fbed74``. It holds the figures
above in ``runs/signoff.csv`` and the limits copied from the updated lock,
which add the outline fixed at RTL freeze as a goal on ``die_area_um2``
(21,652 um2 for the slice, 117,849 um2 for the top). Its checkout equals the
build's in every flow input (``git diff df55403 6fbed74`` adds
``flow/views.mk`` and changes only the Makefile's sign-off arguments and its
include of the views' rules, the views' scripts, the layout picture's script,
the two limits files, records and documents). On that checkout and this
build, with the lock reachable from the clone so that the lock check ran:

========================== ====================================================
Step                       Result
========================== ====================================================
slice sign-off, release    SIGNOFF PASS, 29 checks with lock and goals, the
                           record check against ``runs/signoff.csv`` passed
                           (11 min)
top sign-off, release      SIGNOFF PASS, 30 checks with lock and goals, the
                           record check passed (23 min)
``make views``             every view of both levels written and read back,
                           status 0 (4 min 50 s)
========================== ====================================================

The sign-off steps are ``signoff run signoff/LEVEL.toml --release``. A first
pass of both at ``a2d83c8`` also gave ``SIGNOFF PASS`` under the release bars
(27 and 29 checks), but the clone had no lock to compare with, and its limits
files still lacked the outline goal, so it was repeated at ``6fbed74``.

``make views`` wrote into ``build/views/pme_slice`` and ``build/views/pme_top``
the database, GDS, LEF, Liberty at SS, TT and FF, the netlist with and without
physical cells, the SPEF and the SDC of both modes, and the setup script into
``build/views``. The read-back passed on every view (layout, GDS, Liberty,
timing with the netlist and SPEF, and the withdrawn macro in none of 9 files
a level).

Not done
--------

- The slice's tree was not tightened and its grid was not changed, so the
  flat skew margin stays 13.4 ps against the 15 ps aimed at, and the slice's
  VSS drop stays 0.598% against the 0.5% aimed at. Both meet the
  specification's limits. The VSS peak is at two SRAM clock buffers
  (``clock_sram_buffer_12`` and ``13``) at the west end of a row beside a
  class-map SRAM at (21.2, 85.9), where the M1 rail is fed from one side.
- The slew margin at the top's worst pin is 2.3 ps.
- The DRC deck ran on the windows that sign-off drew, not on the whole die.
