Release 1.3: hold at the input ports
====================================

This run carries the mend of the status at the end of a context clear, the
floorplan check of the top, and the top ECO's hold repair of the input ports
against flat timing's reference (commit ``da4a4a2``). Both levels were built
from an empty ``build/`` in a fresh clone of commit ``da4a4a2`` with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, on a machine of 15 cores
(AMD EPYC, 2.45 GHz) and 47 GB, in one invocation from 18:15:52 to 21:44:10
(208 minutes), which ended with status 0. Every stage before the top's ECO
has the same inputs as in the first run of release 1.3
(``release_1_3.rst``), and its logs give the same figures.

.. image:: pme_block_release_1_3_port_hold.png
   :width: 300

The routed block of this run, drawn by ``scripts/layout_picture.py`` with
``--block`` and this run's slice. The routed slice is drawn in the record
of release 1.2, and this run's slice equals it.

Hold at the input ports
-----------------------

In the first run of release 1.3 flat timing missed hold at FF by 10.9 ps
(4.7 ps in shift) from ``in_tdata[1]`` into ``u_ingress.data_entry[0][1]``,
while the top's sign-off through the slice's views read +9.1 ps. The
functional constraints put the ports' input delays at the mean clock
arrival over the registers that the session sees. In that run's flat timing
at FF, the midway arrivals averaged 341.7 ps over the top's 6,301 registers
and 314.8 ps over the slices' 31,292, so flat timing takes its reference
22 ps earlier than the top's own session, which sees only the top's
registers. The twenty hold paths of ``core_clk`` that flat timing reported
at FF all ran from ``in_tdata`` ports into the ingress buffer, at -10.9 to
-1.5 ps.

The top ECO (commit ``da4a4a2``, Physical flow document, ECO) now repairs
every path from a port timed on ``core_clk`` against that reference. The
slice's abstract step writes its registers' count and mean arrival from its
clock port (7,809 registers, 150.56 ps at FF and 238.06 ps at SS). The ECO
adds that mean to the arrival at each slice's clock pin, weighs it with the
top's own registers, and moves the ports' minimum input delay by the
difference for its hold repair alone::

    [INFO FLW-0929] eco: fast mean arrival 320.9 ps over 37532 registers with the slices', 343.5 ps over the top's 6296; 198 ports' min input delay -22.5 ps for hold repair, against g_stage[3].u_stage.slice_seg_data[30]$_DFF_P_/CLK
    [INFO FLW-0980] eco with the ports at the flat reference: setup 31.0 ps, hold -15.6 ps, 0 slew, 0 load misses
    [INFO RSZ-0046] Found 42 endpoints with hold violations.
    [INFO FLW-0980] eco after hold repair at the ports, whose worst hold there is 2.87978 ps: setup 31.7 ps, hold 2.9 ps, 0 slew, 0 load misses

The repair added 24 ``HB4xp67`` hold buffers (``eco_cells.csv``). Its own
summary line, ``Inserted 4 hold buffers``, gives fewer, and the message of
commit ``da4a4a2`` repeats that count; why the line counts 4 was not traced.
Flat timing of this run's result read 319.3 ps over all 37,593 registers and 341.7 ps over the
top's, so the ECO's estimate of the shift (-22.5 ps) came within 0.1 ps of
flat timing's own (-22.4 ps).

The paths from the slices' outputs got their ten hold buffers as before, and
the detailed router stopped once more on the same pin without an access
point (``DRT-1231`` on ``u_context_table.g_request[3].u_buffer.entries[3][36]``/SE,
net ``net5897``), which the stage routed again in its second attempt with no
violation. So no part of the ECO became unneeded in this layout.

Before this run the same ECO was tried on the first release 1.3 run's routed
top, in that run's build, with the slice's arrival files written by
``scripts/write_abstract.tcl`` into its views. The ECO log and its result
matched this run's, and flat timing on that result passed with the same
figures as below.

Steps and wall times
--------------------

Times are from the results' file times and the run's log. Beside this run,
for part of the time, ran the trial ECO above (6 threads, until 19:10), its
flat timing, a CI run (19:21 to 19:41) and the power windows (21:04 to
21:30).

=============================================== ============ =========
Step                                            Wall time    Threads
=============================================== ============ =========
slice, synthesis to routed database             50 min       8
slice ECO, report and views                     11 min       8
top, synthesis to routed database               51 min       8
top ECO (routing 29 min in its second attempt)  43 min       8
slice views again, both sign-offs, own checks   54 min       default
=============================================== ============ =========

Results
-------

Setup is read at SS and hold at FF by sign-off, and power at TT on the
whole workload run. Flat figures are ``scripts/flat_timing.py``'s, cells
``make cell-counts``'s and utilization that of ``scripts/check_floorplan.py``
on the globally placed database.

========================================= ============= ===============
Figure                                    First run     This run
========================================= ============= ===============
slice setup, sign-off                     +41.1 ps      +41.1 ps
slice hold, sign-off                      +6.6 ps       +6.6 ps
slice cell area                           6,983.6 um2   6,983.6 um2
slice utilization at placement            51.3%         51.3%
top setup, sign-off                       +31.0 ps      +19.6 ps
top hold, sign-off                        +9.1 ps       +6.6 ps
hold buffers added by the top's ECO       10            34
top cell area                             4,925.3 um2   4,927.8 um2
top utilization at placement              49.8%         49.8%
top drop, VDD                             1.234%        1.236%
top drop, VSS                             1.525%        1.527%
drop sum, VDD                             1.477%        1.479%
drop sum, VSS                             1.775%        1.777%
worst slew at the top                     0.2953 ns     0.2901 ns
flat setup                                +34.2 ps      +25.8 ps
flat hold, func                           -10.9 ps      +5.5 ps
flat hold, shift                          -4.7 ps       +6.6 ps
flat insertion, SS                        571.0 ps      571.0 ps
flat insertion, FF                        395.9 ps      395.5 ps
flat skew, SS                             76.2 ps       75.8 ps
flat skew, FF                             77.9 ps       77.6 ps
SLVT share, slice and top                 12.3%, 2.4%   12.3%, 2.4%
cells, top                                32,373        32,397
cells, block                              232,349       232,373
hold buffers, top                         1,784         1,808
hold buffers, block                       7,412         7,436
power on the workload, block              236.3 mW      236.3 mW
power at full rate, block                 354.2 mW      354.2 mW
idle power, block                         225.4 mW      225.4 mW
========================================= ============= ===============

The top's worst setup path is now the one that the port repair slowed, from
``in_tkeep[15]`` into ``u_ingress.segment_beats[2]`` (+19.6 ps at SS in
sign-off, +25.8 ps flat). Its worst hold at FF is
``u_table_access.context_flow[5]`` to ``g_stage[3].u_stage.slice_tbl_index[6]``
(+6.6 ps), between two of the top's registers, into the stage register ahead
of slice 3, which no port reaches. In the first run the worst was
``u_table_access.tbl_write`` to ``g_stage[3].u_stage.slice_tbl_write``
(+9.1 ps). Why the worst hold fell by 2.5 ps was not traced.

``make cell-counts``::

    level             logic        buffers   hold buffers  clock buffers           ties         macros     cells
    slice            44,872          2,901          1,407            629            185             12    49,994
    top              27,725          2,465          1,808            335             64              8    32,397
    block           207,213         14,069          7,436          2,851            804             52   232,373

Flat timing
-----------

``make check-flat-timing`` passed::

    corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew   time
    slow func        25.8     30.2     571.0     425.8      75.8      85.5      68.1       5.2   122s
    slow shift      634.5     30.2     571.0     425.8      75.8      85.5      68.1       5.2   111s
    fast func           -      5.5     395.5     276.8      77.6      54.7      42.6       4.9   115s
    fast shift          -      6.6     395.5     276.8      77.6      54.7      42.6       4.9   112s

    fast func: hold 5.5 ps from scan_in[3] to u_context_table.g_request[0].u_buffer.entries[3][24]$_DFFE_PP_/SI
    fast shift: hold 6.6 ps from u_table_access.context_flow[5]$_DFFE_PP_/QN to g_stage[3].u_stage.slice_tbl_index[6]$_DFF_P_/D
    PASS flat timing

The check, its reference and the constraints are those of the first run.

Power by window
---------------

The windows are release 1.2's: full rate 39,490 to 43,153 ns and idle
44,441.5 to 44,929.3 ns of the workload run, each a configuration outside
the clone that includes the level's configuration and adds the window, run
with ``signoff run CONFIG --only power -j 2`` on this run's build, and read by
``scripts/power_windows.py``. Figures in mW at TT, with the limits' assumed
SRAM power (165 mW for the block).

================ ========== ========== ==========
Figure           Whole      Full       Idle
================ ========== ========== ==========
block            236.25     354.24     225.43
top's own        36.63      40.11      35.88
slice            49.91      78.53      47.39
block, clock     22.41      39.39      20.14
================ ========== ========== ==========

Idle power is 63.6% of full rate, and 31.9% without the assumed 165 mW
(60.43 against 189.24 mW). The target stays open.

Sign-off
--------

Within ``make signoff`` on commit ``da4a4a2``, with ``--record``::

    SIGNOFF PASS pme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir    drop/VDD 1.2363 % (at most 2.4), 8.65 mV at clkbuf_5_19_0_core_clk_registers_regs (42.93, 251.91)
                drop/VSS 1.5271 % (at most 2.4), 10.7 mV at clkbuf_5_19_0_core_clk_registers_regs (42.93, 252.18)
    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's recorded figures equal the first run's. The top's went into
``runs/signoff.csv`` in commit ``5caa1c7``, which also takes the flat timing
row out of ``signoff/pending``.

Under the release bars, in a second checkout of commit ``5caa1c7`` whose
``build/`` links to this run's, the slice from 21:45 to 21:56 and the top
from 21:56 to 22:14::

    SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutants check gave 93.3% of all mutants and 95.0% of control mutants at
both levels, with the survivors of release 1.2. ``make views`` on this build
(21:53 to 22:00, 4 threads) wrote every view of both levels and read each
back (status 0).

Own checks
----------

Every own check of ``make signoff`` passed, and every self-test failed on
its bad input as intended. The floorplan check gave no failure at either
level (utilization 51.3% in the slice and 49.8% at the top, the slices on
their grid in R0, MX, R0 and MX, 6,396 of 6,396 scan flip-flops of the top
on its chains). The scan shift passed through all 40 chains of the routed
netlists, which hold all 37,632 scan flip-flops of the block.
``make check-ir-sum`` passed (VDD 1.479%, VSS 1.777%).

What was not run or read
------------------------

- The slice was not built again by hand: ``make signoff`` rebuilt it from
  the fresh clone, with the same figures as release 1.2's slice.
- The ECO's estimate of the flat reference rests on the slice's mean arrival
  from an ideal clock port. The slew at the slices' pins in the block was
  not compared with it.
- Why the router finds no access point on the untouched ``SE`` pin was not
  traced, nor why the top's worst hold path inside the top lost 2.5 ps.
