Slice: clock buffer list and cluster size
=========================================

The slice's tree settings were chosen at placement for the latest arrival
and the leaf edges (run record "Slice: clock tree settings"), and clock power
was not compared. This run builds the tree on one placed slice with the
present setting and with three alternatives, and compares the clock network's
power against the spread of the flip-flops' clock arrivals.

The slice has 7,809 flip-flops on four branches: the ungated root (2,959), the
two lane gates (2,351 each) and the admission gate (148). With 16 sinks
within 15 um every branch is cut into full clusters (193, 151 and 158 of them,
``CTS-0019``), so the size limits the clusters and the diameter does not. The
tree builder takes the listed cell with the largest ``max_capacitance`` as its
root and leaf buffer, the first one listed on a tie (``CTS-0050``,
``CTS-0051``). From ``BUFx12f`` and ``BUFx16f`` it took ``BUFx16f``, and the
present tree has no ``BUFx12f`` at all. Its worst edge
at a flip-flop is 30.6 ps at SS, against the 45 ps at which the hook upsizes
a leaf, and its 501 leaf buffers draw 6.80 of the clock group's 9.48 mW.

The alternatives follow from this. Clusters of 30 within 20 um halve the
leaves, and 30 sinks still fill them (106, 81 and 85 clusters), so the
diameter does not bind there either. A list of ``BUFx8`` and ``BUFx12f`` makes
``BUFx8``, which has about a third of the input capacitance of the others,
both the root and the leaf buffer. ``BUFx12f`` alone keeps the present
clusters and topology with a buffer of the same input capacitance as
``BUFx16f`` and 18% less area. A larger single size (``BUFx24``) was not run,
because the leaves already have 14 ps of margin and the present list already
builds every stage from the larger of its two cells.

Method
------

Each variant ran the flow's tree stage (``make cts``) with the Makefile's
slice settings, 4 cores and ``CTS_ARGS`` given on the command line, in a
scratch work area holding a copy of the placed slice of commit ``f80a82a``.
The hook's leaf upsizing, balancing and repair ran as usual. The figures were
read from each ``4_1_cts.odb`` with ``scripts/clock_power.tcl`` through the
flow's environment, once with ``CORNERS=slow`` and once with
``CORNERS=typical``. Clock wires are estimated on M5, as in the tree step.
Arrivals are late rising arrivals at SS from the clock port, and slews the
larger edge at a flip-flop clock pin at SS. Slacks were read with
``report_checks``, one corner a session, with the same estimate. Power is
OpenSTA's ``report_power`` at TT and 1 GHz with the clock propagated. Data
nets take 0.1 transitions a cycle at the inputs (OpenSTA's default),
propagated through the logic, and no workload activity was read, so only the
clock group is compared. The gated branches switch at the full clock rate
there, since the propagated enables are almost always high. Each stage took
about 4.5 minutes, and the present setting, built twice, gave the same figures
both times.

Results
-------

All figures are from this run, on one machine with 15 cores (AMD EPYC) and
47 GB, with placement parasitics. Clock buffers exclude the tree builder's
dummy loads (75 cells, 59 with 30 sinks a cluster).

=================== =========== ===== ========== ======= ===== ======== ====== ========= ======== ====
Buffer list         Cluster     Clock Sequential Clock   Area  Earliest Latest 1st to    Min to   Slew
                                (mW)  (mW)       buffers (um2) (ps)     (ps)   99th (ps) max (ps) (ps)
=================== =========== ===== ========== ======= ===== ======== ====== ========= ======== ====
``BUFx12f BUFx16f`` 16 in 15 um 9.48  25.13      638     204.6 311.8    355.3  34.6      43.5     30.6
``BUFx12f BUFx16f`` 30 in 20 um 6.98  25.12      361     116.3 298.6    351.7  48.0      53.1     35.4
``BUFx8 BUFx12f``   16 in 15 um 6.46  25.12      635     115.0 334.6    382.0  40.2      47.4     39.1
``BUFx12f``         16 in 15 um 8.34  25.13      641     168.3 305.8    352.2  36.5      46.4     32.0
=================== =========== ===== ========== ======= ===== ======== ====== ========= ======== ====

After the tree the hook repairs timing. Setup is read at SS and hold at FF,
over all endpoints and between flip-flops only:

=================== =========== ========= =============== ======== =============== ============
Buffer list         Cluster     Setup WNS Setup between   Hold WNS Hold between    Hold buffers
                                (ps)      flip-flops (ps) (ps)     flip-flops (ps) (RSZ-0032)
=================== =========== ========= =============== ======== =============== ============
``BUFx12f BUFx16f`` 16 in 15 um -89.3     +1.0            -117.3   -1.7            82
``BUFx12f BUFx16f`` 30 in 20 um -85.5     -9.9            -231.1   -2.3            55
``BUFx8 BUFx12f``   16 in 15 um -165.1    -26.0           -169.8   -1.4            22
``BUFx12f``         16 in 15 um -96.5     -0.4            -214.2   +4.9            60
=================== =========== ========= =============== ======== =============== ============

From the tree step's log with the present setting::

    [INFO CTS-0051] Sink buffer is BUFx16f_ASAP7_75t_L.
    [INFO FLW-0934] clock: 0 leaf buffer(s) above 45 ps, 0 upsized or split
    [INFO FLW-0952] clock: flip-flops from 289.1 to 355.3 ps, 1st to 99th percentile 319.5 to 354.2 ps, estimated
    [INFO FLW-0959] clock: flip-flops now from 311.8 to 355.3 ps, SRAMs from 286.3 to 857.7 ps, estimated
    [INFO RSZ-0032] Inserted 82 hold buffers.

and with ``BUFx12f`` alone::

    [INFO CTS-0051] Sink buffer is BUFx12f_ASAP7_75t_L.
    [INFO FLW-0934] clock: 1 leaf buffer(s) above 45 ps, 1 upsized or split
    [INFO FLW-0934] clock: 0 leaf buffer(s) above 45 ps, 0 upsized or split
    [INFO FLW-0952] clock: flip-flops from 285.4 to 352.2 ps, 1st to 99th percentile 313.4 to 350.7 ps, estimated
    [INFO FLW-0959] clock: flip-flops now from 305.8 to 352.2 ps, SRAMs from 281.7 to 837.5 ps, estimated
    [INFO RSZ-0032] Inserted 60 hold buffers.

from ``scripts/clock_power.tcl`` on the same two databases::

    clock buffers: 638, 204.64 um2
    Clock                5.2142e-03 4.2628e-03 4.0215e-06 9.4810e-03   8.3%

    clock buffers: 641, 168.34 um2
    Clock                4.0706e-03 4.2657e-03 3.3856e-06 8.3396e-03   7.4%

Most of the saving is in the buffers' internal power, 5.21 mW in the present
tree and 4.07 mW with ``BUFx12f`` alone. Switching power falls by 0.5 mW at
most, since the flip-flop clock pins are the same in every variant. Read by
kind of cell (``report_power -instances``), the leaves drew 5.07 mW and the
upper tree 1.28 mW with 30 sinks a cluster, against 6.80 and 2.07 mW.

Larger clusters widen the spread between the leaves of a branch, not inside
a cluster, where the arrivals differ by 1.4 ps at the median leaf. Lane 0's
branch spreads over 42.9 ps between its percentiles, against 27.4 ps with 16
sinks. Its tree is one level shallower (path depth 3 to 4 instead of 4 to 5,
``CTS-0102``), and the cause was not traced further. ``BUFx8`` makes every
stage slower, which moves the latest flip-flop 26.7 ps later.

Check on the next commit
------------------------

While this run went on, commit ``67df00a`` gave each register file's port a
clock gate of its own, and the slice was placed again. The present setting
and ``BUFx12f`` alone were built once more on that placement, with the
repository's hook unchanged, and read in the same way:

=================== =========== ===== ========== ======= ===== ======== ====== ========= ======== ==== =======
Buffer list         Cluster     Clock Sequential Clock   Area  Earliest Latest 1st to    Min to   Slew Hold
                                (mW)  (mW)       buffers (um2) (ps)     (ps)   99th (ps) max (ps) (ps) buffers
=================== =========== ===== ========== ======= ===== ======== ====== ========= ======== ==== =======
``BUFx12f BUFx16f`` 16 in 15 um 9.46  25.08      641     205.6 327.6    378.4  43.8      50.8     30.1 70
``BUFx12f``         16 in 15 um 8.33  25.08      646     169.5 315.7    372.5  49.4      56.8     32.7 38
=================== =========== ===== ========== ======= ===== ======== ====== ========= ======== ==== =======

The saving holds at 12.0%. The spread grows by 6.0 ps from min to max,
because the earliest flip-flop, in lane 0's branch, moves 11.9 ps earlier
and the latest, in the ungated root's, 5.9 ps. With either setting the
latest flip-flop is 20 to 23 ps later than on the placement of ``f80a82a``
(378.4 against 355.3 ps with the present setting), which was not traced.

Choice
------

The slice's tree is built from ``BUFx12f`` alone, in clusters of 16 within
15 um::

    -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12f_ASAP7_75t_L} -sink_clustering_size 16 -sink_clustering_max_diameter 15

It takes 12% less clock power (1.14 mW a slice, about 4.6 mW for the block)
and 18% less buffer area, and clocks the latest flip-flop 3.1 and 5.9 ps
earlier on the two placements. The spread from min to max grows by 2.9 and
6.0 ps, and the worst edge stays 12 ps or more under the hook's 45 ps. In release
1.1 the flat skew was 79.5 ps at SS against 100 ps, with a slice flip-flop as
the latest sink, and the flat insertion 571.6 ps against 595 ps. Clusters of
30 would save twice as much power, but would spend about half of that skew
margin at placement, before routing adds its own spread, and flip-flop setup
falls to -9.9 ps. ``BUFx8`` with ``BUFx12f`` saves the most, but its 26.7 ps
of extra insertion would take the flat insertion of release 1.1 to about 598
ps.

What failed or was not checked
------------------------------

In every variant the worst setup and hold slacks are on paths into or out of
an SRAM. Since the SRAMs are clocked through their own clock gates, the tree
builder finds no sinks behind the nine SRAM gates (``CTS-0041``), puts all
twelve clock gates on its macro tree and delays that tree with 20 to 26
buffers to match the registers. The hook then has no leaf to hang the SRAM
clock pins on (``FLW-0932``, 0 on a leaf and 14 on their root net), so each
``ICGx1`` drives its SRAMs' clock pins directly. In the present tree their
edges are 230 to 990 ps at SS, and the latest SRAM is clocked at 837.5 to
922.9 ps in the four variants. This does not depend on the settings compared
here, but it must be mended before the stage's slack, hold buffers or clock
slew at the SRAMs mean anything.

With 30 sinks a cluster one leaf stayed above 45 ps at ``BUFx24``, and the
hook's split then stopped the stage (``invalid command name "NULL"`` in
``pme_clock_split_leaf``), because ``pme_clock_upsize_leaves`` looks the leaf
up in the database by its timing name, whose brackets are escaped differently
there. That variant was measured with a copy of the hook that finds the leaf
through ``sta::sta_to_db_inst``. No other variant reaches the split, and
``BUFx12f`` alone was built again with the repository's hook and gave the
same figures.

All figures are placement estimates. The variants were not routed or
extracted, and flat timing across both levels, TT and FF arrivals, sign-off's
clock slew at the typical corner and power on the workload's activity were
not measured. Clusters between 16 and 30 sinks were not tried.
