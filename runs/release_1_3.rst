Clean run of release 1.3
========================

This run carries the mend of the status at the end of a context clear and
the floorplan check of the top. It is not a release, because flat timing
misses hold (below); the later run of ``release_1_3_port_hold.rst`` mends
that miss. Both levels were built from an empty ``build/``
in a fresh clone of commit ``6d52955`` with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, on a machine of 15 cores
(AMD EPYC, 2.45 GHz) and 47 GB. The invocation started at 12:26. The slice
was routed with no violation and its ECO stage passed at 13:29, with the same
figures as release 1.2 (its RTL, scripts and database inputs did not
change). The top was routed with no violation at 14:27, and at 14:37 the
top's ECO stage stopped in detailed routing (below). Its routing was
extended (commit ``dd12e87``), and on the same clone and build the top's ECO
stage and the rest of ``make signoff`` were run again from 15:00. The stages
before the top's ECO were not rebuilt, since none of their inputs changed.
So this is not one uninterrupted ``make signoff``, and it is recorded as
such.

.. image:: pme_block_release_1_3.png
   :width: 300

The routed block of this run, drawn by ``scripts/layout_picture.py`` with
``--block`` and this run's slice. The routed slice is drawn in the record
of release 1.2, and this run's slice equals it.

Status at the end of a clear
----------------------------

The clear engine lowers ``clear_busy`` and raises ``clear_done`` at the edge
at which it leaves address 0x7FF, and the register block set its ``cleared``
flag from ``clear_done`` one edge later. For that one ``core_clk`` cycle a
``STATUS`` read returned neither ``CLEAR_BUSY`` nor ``CLEARED`` (0x2 with
``IDLE`` set), and a write that sets ``CTRL.RUN`` ended with
``apb_pslverr`` although the clear had finished. Commit ``53b936a`` makes
``cleared || clear_done`` the value of ``CLEARED`` in the ``STATUS`` read and
in the check on a ``RUN`` write, so both see the end in the cycle in which
``CLEAR_BUSY`` falls.

The register block has no other busy flag handed to a done flag. A table
read holds its APB transfer until the data returns, and the one cycle
between a ``CMD`` write's completion and ``clear_busy`` rising cannot be
reached, because the completion crosses to ``apb_clk`` through a two-flop
synchronizer, and the next transfer must cross back before it reaches the
block.

The resets test of the top-level testbench now sweeps the end of a clear
(commit ``68d17ab``, verification document, Resets). On the register block
before the mend it failed::

    BENCH FAIL at 159229.300 ns: STATUS 0x00000002 196 apb_clk cycles and 0.0 ns after CMD.CLEAR, expected CLEAR_BUSY or CLEARED
    BENCH FAIL at 166470.750 ns: RUN write 196 apb_clk cycles and 0.0 ns after CMD.CLEAR: pslverr, while STATUS read    CLEARED
    BENCH FAIL at 168879.300 ns: STATUS 0x00000002 196 apb_clk cycles and 0.5 ns after CMD.CLEAR, expected CLEAR_BUSY or CLEARED

and after it::

    note at 262870.750 ns: clear end: STATUS reads 189 to 198 apb_clk cycles after CMD, 19 busy and 2 ended at 196
    BENCH PASS

Both are Verilator builds of the bench outside sign-off, run with
``+test=resets +seed=11 +period_ns=1.0``. The failure message of the RUN
write was reworded afterwards, and its padding is gone.

Floorplan check at the top
--------------------------

``make signoff`` now runs ``scripts/check_floorplan.py`` on the globally
placed database of both levels, with self-tests. Its keep-out rule had
assumed the slice's row halo of 1.08 um, and on a top placed from the
slice's placed abstract in a scratch build it failed 36 rows, which the
top's own halo of 0.27 um up and down leaves beside its macros on purpose.
The rule now takes both halos from the flow's settings. The check also
holds the slices to their 0.432 by 2.16 um grid.

Top ECO stopped in detailed routing
-----------------------------------

The top's ECO stage put ten hold buffers at slice outputs (release 1.2: six)
and then stopped at the start of detailed routing::

    [INFO FLW-0983] eco: 10 cell(s) new or changed, 20 net(s) routed again
    [ERROR DRT-1231] Pin u_context_table.g_request\[3\].u_buffer.entries\[3\]\[36\]$_DFFE_PP_/SE does not have access point
    Error: eco_top.tcl, 211 DRT-1231

The flip-flop stands at (62.6, 296.5) um, 130 um north of the nearest new
buffer, and its net was not touched. A first attempt (commit ``da288b1``)
kept a free site beside each changed cell, and stopped on the same pin, so
commit ``dd12e87`` took it back. The stage now catches the error, removes
the wires of the net on each pin that the router names, routes that net
again globally and starts detailed routing again, up to three attempts::

    [WARNING FLW-0939] eco: no access point at u_context_table.g_request\[3\].u_buffer.entries\[3\]\[36\]$_DFFE_PP_/SE, net net5897 routed again
    [INFO DRT-0199]   Number of violations = 17003.
    [INFO DRT-0199]   Number of violations = 1862.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The second attempt routed with no violation in about 33 minutes, against 26 for
the whole ECO routing of release 1.2. Why the router found no access point
on an untouched pin was not traced.

Steps and wall times
--------------------

Times are from the logs and the results' file times in the clone, with other
runs beside this one for part of the time (the slice's sign-off under the
release bars, the power windows and a CI run).

=============================================== ============ =========
Step                                            Wall time    Threads
=============================================== ============ =========
slice, synthesis to ECO, report and views       63 min       8
top, synthesis to routed database               57 min       8
top ECO, stopped (DRT-1231)                     10 min       8
top ECO with ``da288b1``, stopped (DRT-1231)    9 min        8
top ECO with ``dd12e87``, routing 33 min        44 min       8
slice views again, both sign-offs, own checks   31 min       default, 4
top sign-off with ``--record`` again            22 min       default
=============================================== ============ =========

The rest of ``make signoff`` ran as a script on the same clone, which started
the two levels' sign-offs side by side (slice without ``--record``, its
figures being recorded already and equal) with the own checks beside them.
The top's run then failed only its ``levels`` check, because it started
before the slice's run had written its report::

    FAIL  levels       0 of 1 items passed, 0 s
            fail pme_slice: no run of its own has judged this GDS; see 'signoff help levels'

Without that report the top counted no power for the slices (36.6 mW in
place of about 236), so its figures were not recorded, and the top's
sign-off with ``--record`` was run again alone after the slice's.

Results
-------

Setup is read at SS and hold at FF by sign-off, and power at TT on the
whole workload run. Flat figures are ``scripts/flat_timing.py``'s, cells
``make cell-counts``'s and utilization that of ``scripts/check_floorplan.py``
on the globally placed database.

========================================= ============= ===============
Figure                                    Release 1.2   This run
========================================= ============= ===============
slice setup, sign-off                     +41.1 ps      +41.1 ps
slice hold, sign-off                      +6.6 ps       +6.6 ps
slice cell area                           6,983.6 um2   6,983.6 um2
slice utilization at placement            51.3%         51.3%
top setup, sign-off                       +1.2 ps       +31.0 ps
top hold, sign-off                        +5.1 ps       +9.1 ps
top setup before its ECO (OpenSTA)        ..            +31.0 ps
top hold before its ECO (OpenSTA)         ..            +6.9 ps
hold buffers added by the top's ECO       6             10
top cell area                             4,977.3 um2   4,925.3 um2
top utilization at placement              ..            49.8%
top drop, VDD                             0.911%        1.234%
top drop, VSS                             1.256%        1.525%
drop sum, VDD                             1.154%        1.477%
drop sum, VSS                             1.506%        1.775%
flat setup                                +2.9 ps       +34.2 ps
flat hold                                 +0.1 ps       -10.9 ps
flat insertion, SS                        583.5 ps      571.0 ps
flat insertion, FF                        419.7 ps      395.9 ps
flat skew, SS                             71.0 ps       76.2 ps
flat skew, FF                             91.6 ps       77.9 ps
SLVT share, slice and top                 12.3%, 2.3%   12.3%, 2.4%
cells, top                                33,113        32,373
cells, block                              233,089       232,349
hold buffers, top                         2,453         1,784
hold buffers, block                       8,081         7,412
power on the workload, block              236.3 mW      236.3 mW
power at full rate, block                 354.3 mW      354.2 mW
idle power, block                         225.5 mW      225.4 mW
========================================= ============= ===============

The top's utilization in release 1.2 was not measured on its placed
database.

``make cell-counts``::

    level             logic        buffers   hold buffers  clock buffers           ties         macros     cells
    slice            44,872          2,901          1,407            629            185             12    49,994
    top              27,725          2,465          1,784            335             64              8    32,373
    block           207,213         14,069          7,412          2,851            804             52   232,349

Flat timing
-----------

``make check-flat-timing`` failed::

    corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew   time
    slow func        34.2     30.2     571.0     425.8      76.2      85.2      68.1       4.9   219s
    slow shift      631.1     30.2     571.0     425.8      76.2      85.2      68.1       4.9   143s
    fast func           -    -10.9     395.9     276.8      77.9      54.4      42.6       4.5   160s
    fast shift          -     -4.7     395.9     276.8      77.9      54.4      42.6       4.5   160s

    fast func: hold -10.9 ps from in_tdata[1] to u_ingress.data_entry[0][1]$_DFFE_PP_/D

The path's report in ``fast_func/hold.rpt`` shows the cause. The functional
constraints place the ingress ports' input delay (0 ps at the minimum) at
the mean clock arrival (``at_mean_arrival``), which in the flat session is
taken over every register of the block and lands on a slice flip-flop at
295.8 ps. The ingress register is clocked at 366.8 ps, through
``clock_trunk_center``, three repair buffers (``max_length6078``,
``max_length6077`` and ``wire6076``) and ``clock_trunk_registers`` into the
top's register tree. The data arrives at 370.3 ps after the port's hold
buffer, and hold needs 381.1 ps. The top's own sign-off, through the slice's
views, reads the same constraints with its own registers and the slices'
clock pins, and gives a worst hold of +9.1 ps. In release 1.2 the same
kind of path (``in_tid[3]``) kept +0.1 ps flat. No change was made in this
run. A mend would hold the top's register tree nearer the slices' arrival, or
give the ingress inputs hold buffers judged by flat timing, and needs
another run of the top. The miss stands in ``signoff/pending``.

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
block            236.27     354.23     225.43
top's own        36.65      40.10      35.88
slice            49.91      78.53      47.39
block, clock     ..         39.39      20.15
================ ========== ========== ==========

Idle power is 63.6% of full rate, and 31.9% without the assumed 165 mW
(60.43 against 189.23 mW), as in release 1.2. The target stays open.

Sign-off
--------

The slice's figures were recorded with ``--record`` on commit ``6d52955``
(13:32 to 13:42, in a second checkout of the same commit whose ``build/``
links to this run's). They equal release 1.2's, so ``runs/signoff.csv`` did
not change. The slice was then signed off under the release bars on the same
commit (13:55 to 14:08)::

    SIGNOFF PASS pme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off with ``--record`` (16:16 to 16:39, on ``dd12e87``)::

    PASS  ir    drop/VDD 1.2341 % (at most 2.4), 8.64 mV at clkbuf_5_19_0_core_clk_registers_regs (42.93, 251.91)
                drop/VSS 1.5247 % (at most 2.4), 10.7 mV at clkbuf_5_19_0_core_clk_registers_regs (42.93, 252.18)
    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and under the release bars on commit ``1d837d7``, which adds the top's rows
of ``runs/signoff.csv`` (16:38 to 16:59)::

    SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutants check gave 93.3% of all mutants and 95.0% of control mutants at
both levels, with the survivors of release 1.2. ``make views`` on this build
wrote every view of both levels and read each back (status 0).

Own checks
----------

Every own check of ``make signoff`` passed except flat timing, and every
self-test failed on its bad input as intended. The floorplan check gave no
failure at either level (utilization 51.3% in the slice and 49.8% at the
top, the slice channels 1.08 um, the slices on their grid in R0, MX, R0 and
MX, and 40 chains at the top holding its 6,396 scan flip-flops). Its
self-test at the top failed on the moved slice::

    FAIL  slice channels: [1.08, 1.08, 21.08] um

The scan shift passed through all 40 chains of the routed netlists, which
hold all 37,632 scan flip-flops of the block. ``make check-ir-sum``, run
again after the top's second sign-off, passed (VDD 1.477%, VSS 1.775%).

What was not run or read
------------------------

- Release 1.3 is not declared, because flat timing fails. Release 1.2 stays
  the released design, buildable from its commits.
- Why the router found no access point on an untouched pin was not traced.
- The scan shift check and flat timing ran beside the sign-offs, with 4
  threads.

