Slice: ECO on the routed database
=================================

The whole sign-off of the final slice route (``slice_final.rst``) failed
only on setup in functional mode at SS: -1.0 ps at 5 endpoints, from
``phase[0]`` to ``g_lane[1].u_lane/end_byte[0][6]``. ``make slice-eco``
(``scripts/eco_vt_swap.tcl``) mends such misses on the routed database by
giving each cell on a path under a 5 ps margin the SLVT flavor of its own
cell; the flavors share footprint, pins and metal, so no wire changes, and
the flow's report and GDS steps then write the result as the variant ``eco``.

Read with the flow's extracted parasitics on both corners, the routed slice
stood at -1.0 ps setup (slow) and +4.4 ps hold (fast), the figures that
sign-off had read.

First try
---------

The first version took every instance on the failing paths, and a path's
pins include its clock's buffers: 9 of its 31 swaps were ``BUFx16f`` of the
clock tree, among them the root's delay buffers, which moved every register
of the slice. Setup ended at +11.7 ps and hold at +5.7 ps, and a whole
sign-off run on it passed everything but the pending row for the setup miss,
which no longer failed. The script now leaves every cell that drives a clock
net alone; its first version of that test stopped with an error on a port's
pin, which has no cell, and such pins are now passed over.

Run
---

With the clock left out, one round swapped 22 cells on the 5 paths::

    [INFO FLW-0960] eco before: setup -1.0 ps (slow), hold 4.4 ps (fast)
    [INFO FLW-0960] eco round 1, 5 endpoint(s) under the margin, 22 cell(s) swapped:
                    setup 24.2 ps (slow), hold 4.4 ps (fast)
    [INFO FLW-0961] eco: 22 cell(s) now SLVT

The swaps were 6 ``SDFHx1``, 3 ``AO21x1``, 2 each of ``OR3x1``, ``OA211x2``
and ``BUFx5``, and one each of seven other cells; none was taken back for
hold. The worst setup path after the ECO runs from ``phase[1]`` to
``u_slots/bound[6]``. The report step extracted the database again and the
GDS step merged it, in 2 min 26 s on 4 threads.

Whole sign-off
--------------

``signoff run signoff/pme_slice.toml --record -j 5`` on the ECO result, after
the pending row for the setup miss was removed, is in the table of
``runs/README.rst``; its summary follows.

It took 21 min 54 s on 5 threads and signed the slice off::

    PASS  slack        36 of 36 items passed, 208 s
    PASS  clocks       10 of 10 items passed, 546 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  drc          3 of 3 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1314 s
    figures: ... power_mw=86.289 period_ns=1 setup_slack_ns=0.024222
             hold_slack_ns=0.004371 timed_endpoints=32938 ...
    SIGNOFF PASS pme_slice: 27 passed; not applicable: frozen, antenna,
             rebuilt, levels, goals, faults, record

From its report: clock arrival at the registers 0.272 ns mean at SS, skew
0.068 ns, port-register skew 0.025 ns against 0.05, clock slew 30.3 ps at TT
against 60; static drop 0.393% on VDD and 0.598% on VSS against 0.6%, the
latter at ``clock_sram_buffer_12``, so VSS has 0.002 points to spare. Hold
at FF is +4.4 ps, which the flat timing at the top may read 4 to 6 ps worse;
that has not been run. The DRC deck ran on the windows that sign-off drew,
not on the whole die.
