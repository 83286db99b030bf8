Clean run with the slice's tree balance and row-end straps
==========================================================

The slice's clock tree and power grid were changed at their causes (commit
``d8d1df1``), and both levels were then built from an empty ``build/`` in a
fresh clone of that commit with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, in one invocation from
06:29 to 09:01. Both levels gave ``SIGNOFF PASS``, every own check passed,
and the sign-off steps wrote ``runs/signoff.csv``. The make ended with
status 0.

.. image:: pme_block_release_1_1.png
   :width: 300

The routed block of this run, drawn by ``scripts/layout_picture.py`` with
``--block`` and the slice's routed database, as in ``release_1_0.rst``.

.. image:: pme_slice_release_1_1.png
   :width: 500

The routed slice of this run (211.03 by 102.60 um), drawn by
``scripts/layout_picture.py`` without a window: macros in orange, clock
cells in yellow. The stage register files are the two tall macros near the
west edge, and the row ends east of them hold the drop peak of the earlier
run. The picture does not draw supply straps.

What changed
------------

Both changes are described in ``doc/flow.rst`` (Power grid; Clocking,
Balance of the slice's tree).

- Power grid. In the release 1.0 run the slice's largest drop (4.19 mV on
  VSS, 0.598%) was at ``clock_sram_buffer_12`` and ``13`` at (21.22, 85.86),
  in rows that start at 20.52 um, east of the stage register file
  ``u_stage/u_low``. The release 1.0 record and README named the macro a
  class-map SRAM; it is the register file. The first M5 strap of VSS was
  2.40 um from that row end and of VDD 2.59 um, so the rails there were fed
  from one side. ``pme_pdn_row_end_straps`` now draws an M5 strap of each
  rail at every row end beside a macro whose nearest strap is more than
  1.0 um away, with the grid's own via stacks moved across. In this run it
  drew straps at 17 groups of row ends.
- Clock tree. ``pme_clock_balance`` runs after the slice's tree. It put a
  buffer ahead of the two flip-flops of lane 0's gated branch that a level-4
  buffer drove directly, and fed the buffers of the two node SRAMs
  ``g_bank[0].u_bank/u_high`` and ``g_bank[1].u_bank/u_high`` from one level
  up the tree. From the flow's log of the tree step (placement estimates at
  SS)::

    [INFO FLW-0937] clock: flip-flops from 269.7 to 334.9 ps, 1st to 99th percentile 286.6 to 333.8 ps, estimated
    [INFO FLW-0943] clock: leaf clknet_4_11__leaf_g_lane\[0\].u_gate.gated_clk from 269.8 to 299.8 ps behind clock_leaf_delay_0
    [INFO FLW-0945] clock: g_bank[0].u_bank/u_high/clk from 335.2 to 299.2 ps, clock_sram_buffer_0 behind clock_sram_feed_0 one level up
    [INFO FLW-0945] clock: g_bank[1].u_bank/u_high/clk from 346.3 to 318.4 ps, clock_sram_buffer_2 behind clock_sram_feed_1 one level up
    [INFO FLW-0946] clock: flip-flops now from 284.7 to 334.9 ps, SRAMs from 299.2 to 331.8 ps, estimated

  The message numbers are those of commit ``d8d1df1``. Commit ``a5feff3``
  renumbered them (``FLW-0950`` to ``FLW-0959``), because the top's clock
  trunk used ``FLW-0940`` to ``FLW-0946`` too, and the views' corner check
  (``FLW-0948``), which shared a number with scan; it changes no other text.

The versions of the balance step were tried at the tree step in a scratch
work area, on the release 1.0 run's placed slice, before the clean run (five
runs of the tree step of 1 to 3 minutes each). The first stopped on its own
check that timed clock pins exist (``FLW-0939``, now ``FLW-0954``: "only 0
flip-flop clock pins are timed"), because the timing graph had not been
updated; the second stopped on an SRAM name that Tcl read as a pattern.

Steps and wall times
--------------------

Times are from the results' file times in the clone.

============================================== ============ =========
Step                                           Wall time    Threads
============================================== ============ =========
slice, synthesis to routed database            47 min       8
slice, final report, GDS, ECO and three views  11 min       8
top, synthesis to GDS (routing 30 min)         45 min       8
top ECO, report and GDS                        4 min        8
slice ECO and views again (phony target)       4 min        8
slice sign-off                                 9 min        default
top sign-off                                   18 min       default
own checks                                     15 min       8
total                                          152 min
============================================== ============ =========

The slice's sign-off was also run once, while the top was being built, into
a folder of its own (``--out``, 6 cores, 17 minutes), which gave the same
figures and ``SIGNOFF PASS``.

Results
-------

Setup is read at SS and hold at FF. "Before" is the release 1.0 run
(``release_1_0.rst``). Figures of sign-off are the command's own; flat
figures are ``scripts/flat_timing.py``'s.

========================================= ============= ===============
Figure                                    Release 1.0   This run
========================================= ============= ===============
slice setup, sign-off                     +24.2 ps      +19.0 ps
slice hold, sign-off                      +4.4 ps       +6.2 ps
slice setup before its ECO                ..            -3.9 ps
cells swapped to SLVT by the slice's ECO  22            14
slice drop, VDD                           0.393%        0.371%
slice drop, VSS                           0.598%        0.346%
top setup, sign-off                       +30.1 ps      +16.3 ps
top hold, sign-off                        +5.8 ps       +7.8 ps
top drop, VDD                             1.288%        1.045%
top drop, VSS                             2.172%        2.172%
drop sum, VDD                             1.681%        1.415%
drop sum, VSS                             2.770%        2.517%
flat setup                                +12.8 ps      +10.5 ps
flat hold                                 +5.5 ps       +4.3 ps
flat insertion, SS                        585.5 ps      571.6 ps
flat insertion, FF                        395.8 ps      391.7 ps
flat skew, SS                             86.6 ps       79.5 ps
flat skew, FF                             71.4 ps       69.2 ps
slew misses of the routed top before ECO  0             0
cells changed by the top's ECO            0             0
top's worst slew at SS                    0.3177 ns     0.3104 ns
SLVT share, slice and top                 10.2%, 2.3%   10.2%, 2.2%
power on the workload, top                395.1 mW      395.1 mW
top port registers about mean, SS         13.4 ps       21.9 ps
========================================= ============= ===============

The slice's drop peaks are now at the class-map SRAMs' own nodes (2.42 mV on
VSS and 2.59 mV on VDD, at ``g_lane[1].u_lane/u_second_map/u_ram``); the
clock buffers of the old peak read 1.72 mV. The flat skew keeps 20.5 ps of
margin under 100 ps, against the 15 ps aimed at, and insertion is 23.4 ps
under the 595 ps limit.

The top's setup fell by 13.8 ps. Its worst path is from the input port
``rpt_tready`` to the report buffer, whose budget follows the built tree, and
the tree step put four and two ``BUFx4f`` ahead of the two pair buffers
(five and three in release 1.0; ``FLW-0946`` of the top's log), since the
slices' arrivals changed. The
flat hold of 4.3 ps is also at an input port, ``in_tdata[110]``, into the
ingress buffer. Neither path was read further in this run.

From the slice's sign-off::

    PASS  ir    drop/VDD: 0.37057 % (at most 0.6), 2.59 mV at g_lane[1].u_lane/u_second_map/u_ram (42.46, 83.184)
                drop/VSS: 0.34557 % (at most 0.6), 2.42 mV at g_lane[1].u_lane/u_second_map/u_ram (42.46, 83.184)
    SIGNOFF PASS pme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

from the top's::

    PASS  ir    drop/VDD: 1.0449 % (at most 2.4), 7.31 mV at u_slice3 (168.88, 365.652)
                drop/VSS: 2.1716 % (at most 2.4), 15.2 mV at u_slice0 (168.88, 51.961)
    PASS  electrical  slew/func/SS: 0 pins over; worst place4994/A 0.3104 ns (at most 0.32)
    SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and from ``scripts/flat_timing.py``::

    corner mode     setup     hold  core max  core min core skew   apb max   apb min  apb skew
    slow func        10.5     27.4     571.6     424.7      79.5      86.2      68.9       5.2
    fast func           -      4.3     391.7     280.2      69.2      55.1      42.7       5.2

The latest sink at SS is now a lane flip-flop in slice 1
(``g_lane[1].u_lane/s3_head[0]``) and the earliest a flip-flop of the top
(``u_table_access.hold_word[28]``), so the slice's outliers no longer set
the flat skew.

Cell counts
-----------

``make cell-counts`` on this run's final netlists (fill, tap and decap cells
excluded; logic counts flip-flops and inverters):

====== ======= ======= ============ ============= ===== ====== =======
Level  Logic   Buffers Hold buffers Clock buffers Ties  Macros Cells
====== ======= ======= ============ ============= ===== ====== =======
slice  44,808  3,900   5,281        626           185   12     54,800
top    27,895  2,464   5,536        376           64    8      36,335
block  207,127 18,064  26,660       2,880         804   52     255,535
====== ======= ======= ============ ============= ===== ====== =======

Synthesis gave 49,278 and 30,180 cells, as before.

Own checks
----------

Every own check passed, and every self-test failed on its bad input as
intended: the floorplan bumps (and a moved bump and a missing bumps file),
the withdrawn macro (14 netlists and GDS files), the four-state reset, the
SLVT share, the scan shift through all 40 chains (7,809 scan flip-flops in
the slice in 2,210 shift cycles, 37,632 in the block in 2,139), flat timing
with insertion and skew, the drop sum and the cell counts.

Recorded figures
----------------

``runs/signoff.csv`` is the one that this run's sign-off steps wrote with
``--record``. The slice ran first and the top after it, so the top read the
slice's finished report.

Release 1.1
-----------

The release was signed off from commit ``7793926``, which holds this run's
``runs/signoff.csv``. Its checkout differs from the build's commit
``d8d1df1`` in flow inputs only by the message numbers of ``a5feff3`` (in
``flow/clock.tcl``, ``flow/pme_slice/pdn.tcl`` and
``scripts/write_abstract.tcl``); the rest is records and documents. On that
checkout and this build, with the lock reachable from the clone so that the
lock check ran:

========================== ====================================================
Step                       Result
========================== ====================================================
slice sign-off, release    SIGNOFF PASS, 29 checks with lock and goals, the
                           record check against ``runs/signoff.csv`` passed
                           (21 items, 10 min on 14 cores)
top sign-off, release      SIGNOFF PASS, 30 checks with lock and goals, the
                           record check passed (22 items, 21 min on 14 cores)
``make views``             every view of both levels written and read back,
                           status 0 (4 min 36 s)
========================== ====================================================

The sign-off steps are ``signoff run signoff/LEVEL.toml --release``, the
slice first and the top after it. The read-back of the views gave worst
setup at SS of 19.0 ps (slice) and 15.7 ps (top) and worst hold at FF of
4.8 and 7.0 ps, in OpenSTA with the flow's extraction; sign-off's figures
are those above.

Not done
--------

- The two input-port paths above, which set the top's setup and the flat
  hold, were not read.
- The spread of the top's port registers about their mean rose from 13.4 to
  21.9 ps at SS (``u_report_buffer.skid_word[1]`` at 513.8 ps against a mean
  of 491.9 ps; the limit is 50 ps). Its cause was not read.
- The DRC deck ran on the windows that sign-off drew, not on the whole die.
