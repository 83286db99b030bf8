Release 1.1: power by window, SRAM accesses and hold buffers
============================================================

This record measures where the power and the hold buffers of release 1.1 go.
Release 1.1 was built again from commit ``003cacf``, whose flow inputs equal
those of the release, in a clone with an empty ``build/`` (``/var/cache/r11``)
on a machine of 15 cores (AMD EPYC) and 47 GB. ``make final NUM_CORES=8`` ran
from 17:13 to 19:46 (slice routed at 18:25, slice ECO and views at 18:37, top
routed at 19:38). The two sign-off runs were then made in the clone, one after
the other:

======================================= ============== ===================== =========================
Command                                 Time           Verdict               Figures
======================================= ============== ===================== =========================
``signoff run signoff/pme_slice.toml``  18:43 to 19:25 ``SIGNOFF PASS``, 28  setup +19.0 ps, hold
(``-j 3``, while the top was built)                    checks                +6.2 ps, 86.28 mW
``signoff run signoff/pme_top.toml``    19:47 to 20:27 ``SIGNOFF PASS``, 29  setup +16.3 ps, hold
                                                       checks                +7.8 ps, 395.1 mW
``make check-flat-timing``              19:55 to 20:15 ``PASS flat timing``  setup +10.5 ps, hold
                                                                             +4.3 ps, insertion
                                                                             571.6 ps, skew 79.5 ps
======================================= ============== ===================== =========================

Every figure equals the release's, and the cell counts of
``scripts/cell_counts.py`` on the two final netlists are the release's as
well (54,800, 36,335 and 255,535 cells). All figures below come from this
build, called "this run".

Workload windows
----------------

The bench's workload run (``+test=workload``) lasts 44,929.3 ns. A trace of
the run on the RTL (see SRAM accesses) gives its course. The core leaves reset
at 41 ns, and the 392 table words and the context clear take until the APB
write that sets CTRL.RUN at 38,751.5 ns, so 86% of the run is table loading.
The last beat is accepted at 43,763.5 ns and the last report leaves at
43,992.5 ns. CTRL.RUN is cleared at 44,441.5 ns, when the core's quiet flag
(``u_registers.quiet``) is already high, and from then on the bench only reads
STATUS and the four counters (five APB reads) until the run ends.

=========== ===================== ======= ==================================================
Window      Time (ns)             Cycles  Basis
=========== ===================== ======= ==================================================
whole       0 to 44,929.3         44,929  sign-off's own figure
full rate   39,490.0 to 43,153.0  3,663   the bench's FIGURE ``bytes_per_cycle_window_start_ns``
                                          and ``_end_ns`` (16.000 bytes per cycle)
idle        44,441.5 to 44,929.3  487     from the write that clears CTRL.RUN to the end
=========== ===================== ======= ==================================================

The idle window is the only stretch of the run in which the tables are loaded,
the core is out of reset and CTRL.RUN is clear, because the bench sets RUN
right after its last table write. It holds no stream traffic and no table
access. It is short, but it holds 487 whole cycles of a steady state.

Power by level and group
------------------------

Power is sign-off's own measurement at its typical corner (TT) in the
functional mode. The activity is a simulation of the workload on the final
netlist without cell delays (glitches are not counted), and the parasitics are
sign-off's extraction. The whole run is sign-off's own result. Each window is
a configuration in the work folder that includes the project's configuration
and adds the window, run from the clone's root, for example::

    include = "signoff/pme_slice.toml"

    [power]
    from_ns = 39490.0
    to_ns = 43153.0

    signoff run /var/cache/pme-measure/configs/pme_slice_full_rate.toml --only power -j 3 \
      --out /var/cache/pme-measure/power/pme_slice_full_rate

The slice configuration measures the copy that the bench names
(``dut.u_slice0``). Slices 1 to 3 were measured with a copy of the slice's
design file whose bench instance is ``dut.u_sliceN`` and a copy of the slice
configuration that names it, in all three windows. The top counts each slice
with the slice's own whole-run figure (86.28 mW), so the top's own power is
read from its ``power/instances.tsv`` without the four slice instances, and the
block is the top's own power plus the four slices as measured in the same
window. ``scripts/power_windows.py`` reads the runs and checks that the
instances and the assumed SRAM power add up to each report's ``power_mw``.

Figures in mW. "SRAM, views" is what the kit's Liberty views charge the SRAMs,
and "SRAM, assumed" is the ``power.macro_mw`` of the locked limits (3 mW an
SRAM, 6 mW a 2048x39), which sign-off adds to every instance whatever it does.
Clock, sequential and combinational are the logic. Internal, switching and
leakage split the same total without the assumed SRAM power.

========== ========= ====== ===== ========== ============= ====== ======= ======== ========= =======
Window     Level     Total  Clock Sequential Combinational SRAM,  SRAM,   Internal Switching Leakage
                                                           views  assumed
========== ========= ====== ===== ========== ============= ====== ======= ======== ========= =======
whole      slice 0   86.28  4.68  4.60       1.79          39.22  36.00   45.38    3.20      1.70
whole      slice 1   86.30  4.68  4.60       1.80          39.22  36.00   45.39    3.21      1.70
whole      slice 2   86.28  4.68  4.59       1.79          39.22  36.00   45.38    3.21      1.70
whole      slice 3   86.29  4.68  4.60       1.80          39.22  36.00   45.38    3.21      1.70
whole      top own   49.98  6.99  7.72       0.31          13.96  21.00   25.04    3.37      0.58
whole      block     395.13 25.70 26.10      7.50          170.83 165.00  206.56   16.20     7.38
full rate  slice 0   99.04  9.36  9.78       4.61          39.29  36.00   54.45    6.91      1.68
full rate  slice 1   99.13  9.36  9.78       4.70          39.29  36.00   54.49    6.97      1.68
full rate  slice 2   99.11  9.36  9.78       4.67          39.29  36.00   54.48    6.95      1.68
full rate  slice 3   99.21  9.36  9.79       4.77          39.29  36.00   54.52    7.01      1.68
full rate  top own   52.26  6.96  8.02       2.29          13.98  21.00   25.73    4.95      0.58
full rate  block     448.74 44.39 47.15      21.05         171.15 165.00  243.66   32.79     7.30
idle       slice 0   85.77  4.07  3.94       2.58          39.18  36.00   44.82    3.24      1.70
idle       slice 1   85.82  4.07  3.94       2.63          39.18  36.00   44.84    3.28      1.70
idle       slice 2   85.67  4.07  3.94       2.49          39.18  36.00   44.77    3.20      1.70
idle       slice 3   85.62  4.07  3.94       2.44          39.18  36.00   44.76    3.17      1.70
idle       top own   49.66  6.96  7.69       0.06          13.95  21.00   24.93    3.15      0.59
idle       block     392.54 23.22 23.44      10.19         170.69 165.00  204.12   16.04     7.39
========== ========= ====== ===== ========== ============= ====== ======= ======== ========= =======

The whole run reproduces the release's split: 395.1 mW for the block, 380.1 mW
of it in the slices and the top's SRAMs, and 15.0 mW of the top's own logic
(7.0 clock, 7.7 sequential, 0.3 combinational). The leakage of 1.70 mW in a
slice is almost all SRAM leakage (12 times 0.129 mW). The four slices agree
within 0.3% in every window, because the distributor spreads the workload's
flows evenly.

Of the block's 395.1 mW on the whole run, 165.0 mW is the assumed SRAM power
and 170.8 mW is the SRAM views, nearly all of it clock edges, so 85% of the
figure rests on SRAM estimates. The logic draws 59.3 mW. At full rate the
logic rises to 112.6 mW and the block to 448.7 mW, and in the idle window
the logic falls to 56.9 mW and the block to 392.5 mW. The SRAM figures do not
move with the traffic (170.7 to 171.2 mW), because the views charge every
clock edge. The whole run stands close to idle, since it is mostly table
loading, so sign-off's 395.1 mW says little about power while matching.

SRAM kinds
~~~~~~~~~~

Every SRAM kind in this design has the same view: 1.345 pJ at each rising and
each falling edge of each clock pin whatever the enables, 0.013 pJ for each
transition of a signal pin, and 128.9 uW of leakage. A single-port SRAM is
thus charged 2.82 mW at 1 GHz and a register file (two clock pins) 5.51 mW,
before the assumed 3 or 6 mW. The table gives the whole run in mW, and the
three windows differ by at most 0.06 mW a kind. These figures are the kit
views' estimate.

========= ======================= ====== ===== ======== ======= ====== ========
Level     Kind                    Count  Views Of which Assumed Total  Share of
                                               leakage                 level
========= ======================= ====== ===== ======== ======= ====== ========
slice     fakeram_256x64 (node)   4      11.28 0.52     12.00   23.28  27.0%
slice     fakeram_32x46 (class)   4      11.28 0.52     12.00   23.28  27.0%
slice     fakeregfile_128x64      2      11.02 0.26     6.00    17.02  19.7%
slice     fakeram7_256x32 (root)  2      5.64  0.26     6.00    11.64  13.5%
top       fakeram7_2048x39        3      8.46  0.39     18.00   26.46  52.9%
top       fakeregfile_64x64       1      5.51  0.13     3.00    8.51   17.0%
========= ======================= ====== ===== ======== ======= ====== ========

The slice's 12 SRAMs are 87.2% of its whole-run power (75.2 mW), and the top's
four are 69.9% of its own (35.0 mW). At full rate the slice's share falls to
76.0%.

SRAM accesses
-------------

The SRAM clock checker being written for the next release
(``verif/pme_sram_clock_check.sv``, as it stood in the work tree at 21:05,
counting each clock pin of a register file apart) was available, so the
bench was run with it on release 1.1's RTL. ``scripts/workload_trace.py``
takes the bench's Verilator command line from a sign-off bench log (the run
``signoff run /var/cache/r11/signoff/pme_top.toml --only design,bench --out
/var/cache/pme-measure/bench`` from the clone), adds a trace of the SRAM
wrappers' clock and enable ports, the stream and APB handshakes and
``u_registers.run``, and runs the workload from the clone's root::

    python3 scripts/workload_trace.py /var/cache/pme-measure/bench /var/cache/pme-measure/checker2/run \
      --extra /var/cache/pme-measure/checker2/pme_sram_clock_check.sv \
      --plusargs +sram_counts=1000 +verilator+error+limit+100000000 \
      --drop "SRAM clock ran without an access"

The run ended with ``BENCH PASS``. As expected on this RTL, whose SRAM clocks
run in every cycle, the checker reported 2,591,183 times that a clock ran
without an access, and nothing else. ``scripts/sram_accesses.py`` counts every
SRAM's rising clock edges, reads, writes and accessed cycles in each window
from the trace, and compares each of the checker's 2,745 cumulative
``SRAM_COUNTS`` lines with the trace. All agree (an earlier version of the
checker, which counted a register file's reads and writes together, agreed
in its 2,340 lines as well). An access is a cycle with ``ce_in`` high, or for
a register file a read at its read clock and a write at its write clock.
``runs/release_1_1_sram_accesses.csv`` gives every SRAM. The trace takes the
wrappers' ports, which in release 1.1 carry the macros' own clocks, so on RTL
whose wrappers gate the clocks the checker's counts are the ones to read.

Accesses per cycle, for one SRAM. The clock of every SRAM pin rose in every
cycle of every window (1.000). The slice figures are the range over the four
slices.

=============================== ======= =============== =============== ========
SRAM                            Count   Whole           Full rate       Idle
=============================== ======= =============== =============== ========
node table (256x64)             16      0.0002          0               0
class map (32x46)               16      0.108 to 0.110  0.988 to 0.999  0
root table (256x32)             8       0.113 to 0.115  0.988 to 0.999  0
staging (128x64), read clock    8       0.027           0.248 to 0.249  0
staging (128x64), write clock   8       0.027           0.249 to 0.250  0
flow context, bank 0            1       0.064           0.166           0
flow context, bank 1            1       0.061           0.139           0
match list                      1       0.014           0.123           0
report FIFO, each clock         1       0.014           0.123           0
=============================== ======= =============== =============== ========

The workload never reads the node table: its traffic stays on the root, and
each node SRAM is written 9 or 10 times while the tables load. At full rate a
staging register file is written and read in a quarter of the cycles (one
16-byte beat every four cycles a slice), and the class maps and root tables
are read in nearly every cycle. The kit views charge the clock edges
(37.66 mW a slice and 13.45 mW at the top). With each clock pin running only
in the cycles that use it, the same views would charge the following, in mW,
an estimate that leaves out the gates' own power:

========= ======== ======== ========= ======
Level     Now      Whole    Full rate Idle
========= ======== ======== ========= ======
slice     37.66    2.09     18.72     0
top       13.45    0.45     1.81      0
block     164.09   8.81     76.69     0
========= ======== ======== ========= ======

The assumed 165.0 mW is added by sign-off in any case, so clock gating can
lower the signed-off whole-run figure by about 155 mW at most, and the
full-rate figure by about 87 mW.

Hold buffers
------------

Hold buffers were identified by name in the routed databases (variant
``eco``): the repair names each buffer it inserts ``hold`` followed by a
number, and the flow's logs agree with the count (``Inserted 5846 hold
buffers`` and ``Inserted 403 hold buffers`` in the slice's tree and global
route steps, 4,387 and 1,149 in the top's). In the slice, 968 of them sit in hierarchical scopes (for
example ``\g_bank[0].u_bank/hold8776``), and ``scripts/cell_counts.py``, which
looks only for names that begin with ``hold``, counts those as ordinary
buffers. Every hold buffer is a ``BUFx2_ASAP7_75t_L``.

=========== ======== ================ ==================== ====================
Level       Cells    Hold buffers     ``cell_counts.py``   Share of cells
=========== ======== ================ ==================== ====================
slice       54,812   6,249            5,281                11.4%
top         36,343   5,536            5,536                15.2%
block       255,587  30,532           26,660               11.9%
=========== ======== ================ ==================== ====================

(Cells here include the macros, and the block counts the top with four
slices.) The corrected block count is 30,532, 11.9% of its cells, against
26,660 and 10.4% in the release record.

``scripts/hold_cells.py`` reads each level's database at the fast corner in
OpenROAD, with sign-off's extracted parasitics (``parasitics/FF.spef``) and the
level's functional constraints as the flow reads them (``scan_en`` free, so
that the shift paths from QN to SI are timed as the repair saw them). It
follows each hold buffer's fan-out to the flip-flop, SRAM or port inputs it
reaches, finds the worst hold path to each of them, and gives each buffer to
the endpoint of the worst path through it. The cause compares the cells that
drive the launching and the capturing clock pins (the leaf buffers)::

    python3 scripts/hold_cells.py /var/cache/r11/build --level pme_slice \
      --spef /var/cache/r11/build/signoff/pme_slice/parasitics/FF.spef --out /var/cache/pme-measure/hold/pme_slice

Means over the endpoints in ps. "Skew" is the capture clock's arrival less the
launch clock's, after the pessimism removal, "buffers" the hold buffers' delay
on the path, and "without" the slack less that delay, an estimate of the slack
before repair. The last two columns count the buffers of endpoints whose slack
without them is negative, and between 0 and the flow's repair margin of 15 ps
(``HOLD_SLACK_MARGIN``).

====== ============ ================ ======= ===== ====== ===== ===== ======= ======= ===== ======
Level  Endpoint     Cause            Buffers Share Ends   Slack Skew  Buffers Without Below Within
                                                                                      0     15 ps
====== ============ ================ ======= ===== ====== ===== ===== ======= ======= ===== ======
slice  scan input   different leaves 3,436   55.0% 2,348  22.9  12.6  17.5    5.4     1,426 1,935
slice  scan input   same leaf        19      0.3%  19     26.6  0.7   12.0    14.6    0     16
slice  scan input   input port       19      0.3%  6      14.2  47.1  41.8    -27.6   19    0
slice  SRAM input   different leaves 1,419   22.7% 330    24.4  26.7  57.1    -32.7   1,396 22
slice  data input   different leaves 133     2.1%  78     27.7  35.4  21.7    6.0     64    47
slice  data input   same leaf        27      0.4%  23     56.9  0.0   13.8    43.1    0     0
slice  data input   input port       1,156   18.5% 236    12.7  43.5  54.6    -41.8   1,156 0
slice  any          on no worst path 40      0.6%
top    scan input   different leaves 2,195   39.6% 1,587  23.2  11.3  16.7    6.4     715   1,372
top    scan input   same leaf        168     3.0%  155    26.6  0.7   12.6    13.9    0     159
top    scan input   input port       19      0.3%  5      25.8  42.3  40.6    -14.8   17    0
top    SRAM input   different leaves 1,385   25.0% 230    44.8  29.8  78.1    -33.3   1,374 5
top    data input   different leaves 166     3.0%  86     26.7  35.6  32.6    -5.9    107   46
top    data input   input port       1,122   20.3% 324    27.0  41.4  55.9    -28.9   1,068 54
top    data input   slice output     450     8.1%  287    42.5  ..    20.4    22.1    0     185
top    any          on no worst path 31      0.6%
====== ============ ================ ======= ===== ====== ===== ===== ======= ======= ===== ======

Three groups take 97% of the slice's hold buffers and 88% of the top's, and
the slices' outputs take another 8% at the top:

- Scan chains (55% and 43%). A chain runs from QN to SI with no logic, so a
  clock-to-output of about 28 ps at FF must cover the capture flip-flop's
  later clock, its hold time (5 to 6 ps), the 8 ps uncertainty and the
  repair's 15 ps margin. Only 19 and 155 links have both flip-flops on one
  leaf. In the slice, 551 chain links (1,463 buffers, 2.7 a link)
  cross between the clock-gate branches (the ungated register tree and the
  two lanes' gated trees), because chains are grouped only by clock port,
  and 1,797 links between leaves of one branch take about one buffer each.
- SRAM inputs (23% and 25%). Each SRAM has its own clock buffer one level
  above the leaves, so it is clocked 27 to 30 ps after the flip-flops that
  feed it, and the views' hold time is 50 ps. Nearly all of these buffers are
  needed at sign-off.
- Input ports (19% and 20%). Port budgets count from the mean clock arrival
  with a minimum delay of 0, and the capture flip-flops near the pins are
  clocked 41 to 44 ps after the reference, which includes the derates on both
  clock paths with no common-path credit.

About a third of the buffers (2,020 in the slice and 1,821 at the top) serve
endpoints whose slack without them would lie between 0 and 15 ps at FF with
sign-off's parasitics. They are there for the flow's repair margin
(``HOLD_SLACK_MARGIN = 15``), which the repair after the tree applied to the
placement estimate and the repair after global routing to its estimate. The
slack without them ignores the load change that removing a buffer would
bring.

Sample paths come from ``report_checks -path_delay min -format
full_clock_expanded`` at FF with the extracted parasitics (``samples.txt`` of
each run), of which some lines follow. A scan link in the slice from the
register tree into lane 1's gated tree, with seven buffers of 69 ps::

              9.4    0.8  139.3 ^ u_hits/entries[6][30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       1.2   13.6   28.1  167.4 v u_hits/entries[6][30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.6    4.8   11.8  179.2 v hold13415/Y (BUFx2_ASAP7_75t_L)
       0.6    4.6    9.6  236.8 v hold11127/Y (BUFx2_ASAP7_75t_L)
              4.6    0.0  236.8 v g_lane[1].u_lane/pair_queue[7][4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
       3.1   19.2   22.9   82.2 ^ g_lane[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
             12.6    2.4  194.7 ^ g_lane[1].u_lane/pair_queue[7][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                     8.0  202.7   clock uncertainty
                     0.0  202.7   clock reconvergence pessimism
                     5.4  208.1   library hold time
                           28.7   slack (MET)

The root table's chip enable in the slice, launched on lane 0's gated tree and
captured behind the SRAM's own clock buffer::

             10.1    1.2  146.2 ^ g_lane[0].u_lane/s1_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      13.0   80.0   55.7  201.8 ^ g_lane[0].u_lane/s1_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       0.8    7.5   17.7  219.5 ^ g_lane[0].u_lane/hold12474/Y (BUFx2_ASAP7_75t_L)
       0.8    5.2   10.2  229.7 ^ g_lane[0].u_lane/hold8225/Y (BUFx2_ASAP7_75t_L)
       1.1    6.0   10.1  239.8 ^ g_lane[0].u_lane/hold12475/Y (BUFx2_ASAP7_75t_L)
       5.3   15.5   15.2  259.7 v g_lane[0].u_lane/u_root/hold8226/Y (BUFx2_ASAP7_75t_L)
             11.7    0.6  260.3 v g_lane[0].u_lane/u_root/u_ram/ce_in (fakeram7_256x32)
      25.2   17.0   35.0  176.3 ^ clock_sram_buffer_5/Y (BUFx16f_ASAP7_75t_L)
             13.5    2.2  178.5 ^ g_lane[0].u_lane/u_root/u_ram/clk (fakeram7_256x32)
                    50.0  236.5   library hold time
                           23.8   slack (MET)

The match list's write data at the top, launched on the table-access gated
tree, with twelve buffers (126 ps)::

             10.4    1.2  285.4 ^ u_table_access.match_wdata[20]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
       2.0   18.2   32.5  318.0 ^ u_table_access.match_wdata[20]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       0.5    5.0   11.8  329.8 ^ hold10432/Y (BUFx2_ASAP7_75t_L)
       5.6   16.4   15.3  443.7 v hold9470/Y (BUFx2_ASAP7_75t_L)
             12.4    0.9  444.6 v u_expander.u_ram.u_ram/wd_in[20] (fakeram7_2048x39)
      27.9   16.9   26.6  355.8 ^ clock_sram_buffer_2/Y (BUFx24_ASAP7_75t_L)
             23.9    9.0  364.8 ^ u_expander.u_ram.u_ram/clk (fakeram7_2048x39)
                   -19.4  353.4   clock reconvergence pessimism
                    50.0  403.4   library hold time
                           41.2   slack (MET)

The three paths left unread
---------------------------

The top's worst setup path
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing report of the top (``timing/func/SS/setup.rpt``) gives
+16.3 ps from ``rpt_tready`` to ``u_report_buffer.skid_word[53]``, and
``scripts/port_paths.py`` finds the same path in ``sta`` (SS, sign-off's
parasitics) at +16.1 ps. Lines of its report::

                    23.4    2.0  526.8 ^ u_context_table.tbl_rdata[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          400.0  926.8 v input external delay
         1    1.4   14.1    2.4  929.2 v rpt_tready (in)
         1    1.2   11.2   24.1  953.3 v hold11009/Y (BUFx2_ASAP7_75t_L)
         1    2.5   17.2   26.8  980.2 v hold7349/Y (BUFx2_ASAP7_75t_L)
         1    2.4   17.0   29.1 1009.2 v hold7270/Y (BUFx2_ASAP7_75t_L)
         1    2.4   16.6   29.0 1038.3 v hold7350/Y (BUFx2_ASAP7_75t_L)
         1    0.8    9.6   24.7 1063.0 v input284/Y (BUFx2_ASAP7_75t_L)
         3    2.0   14.7   25.0 1088.0 v hold7271/Y (BUFx2_ASAP7_75t_L)
        95   86.2  125.7   50.7 1224.0 ^ place4523/Y (BUFx10_ASAP7_75t_L)
        34   30.6   88.5  111.8 1335.8 ^ place4522/Y (BUFx5_ASAP7_75t_L)
                    14.6    0.1 1401.3 v u_report_buffer.skid_word[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                    20.8    1.6 1465.3 ^ u_report_buffer.skid_word[53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1435.3   clock uncertainty
                            0.0 1435.3   clock reconvergence pessimism
                          -17.8 1417.4   library setup time
                                  16.1   slack (MET)

In this session the input delay counts from a register at the mean arrival
(the reference pin, 526.8 ps late, where sign-off's session picked another
register at 526.6 ps), while the skid register is clocked at 465.3 ps early.
Of these 61.5 ps, about 50 ps are the 5% derates on two clock paths of about
500 ps that share their trunk but get no common-path credit, because the
reference is a pin and not the launch. Five hold buffers then sit between the
port and its first gate, ahead of all its loads (134 ps at SS). The fast
corner shows why: the same port reaches ``u_report_buffer.skid_valid``,
clocked 51 ps after the reference there, and needs them for hold (+28.1 ps
with them). Finally ``rpt_tready`` drives the select logic of the 64-bit skid
and output words, 128 loads, through two buffers (162 ps).

What could be done: the hold repair could buffer only the branch to
``skid_valid`` and its neighbours instead of the port's net, the word
registers' select could be split into a tree driven from the pin's first
buffer, or the report buffer could be clocked at the mean arrival. The first
would take 134 ps of buffers off this path if the word registers need no hold
buffers of their own, which was not checked.

The flat hold at ``in_tdata[110]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing`` in the clone gives +4.3 ps. Lines of its report
(``fast_func/hold.rpt``)::

      11.2   76.8 ^ max_length6203/Y (BUFx12f_ASAP7_75t_SL)
       0.6  299.7 ^ u_slice3/g_lane[0].u_lane/word_queue[2][100]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  299.7 v input external delay
       1.4  301.1 v in_tdata[110] (in)
      11.0  312.1 v hold7537/Y (BUFx2_ASAP7_75t_L)
      11.2  345.4 v input138/Y (BUFx2_ASAP7_75t_L)
      12.1  357.6 v hold7190/Y (BUFx2_ASAP7_75t_L)
       0.0  378.8 v u_ingress.data_entry[1][110]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      12.6   88.3 ^ max_length6203/Y (BUFx12f_ASAP7_75t_SL)
       4.1  360.0 ^ u_ingress.data_entry[1][110]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  368.0   clock uncertainty
       0.0  368.0   clock reconvergence pessimism
       6.5  374.5   library hold time
              4.3   slack (MET)

Flat, the mean arrival that the port budgets count from is that of all
37,593 registers, which the slices dominate, and the reference pin is a slice
register at 299.7 ps (early). The ingress register sits on the top's own tree
at 360.0 ps (late), 60 ps after it. About 15 ps of that is the top's tree
being later than the slices' at FF (mean early arrival 313.1 ps for the top's
6,301 registers against 298.3 ps for the slices' 31,292, from the run's
``clock_arrival.txt``), and most of the rest is the derates on the two clock
paths, which share the trunk to ``max_length6203`` (76.8 ps early against
88.3 ps late) with no credit. In the top's own sign-off the reference is a
top register, so the top's repair buffered this path against its own mean,
about 15 ps later than the flat one.

What could be done: balance the top's tree to the slices' views at FF as well
as at SS, or give the ingress registers about 15 ps more hold uncertainty in
the top's repair, as the SRAM clock pins have 20 ps more. Either would add
buffers on the ingress inputs, whose setup was not checked here.

The top's port registers at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's clocks item::

    port_skew/func/SS/core_clk 0.021913 ns (at most 0.05), u_report_buffer.skid_word[1]$_DFFE_PP_/CLK at 0.5138, mean 0.4919; 0 of 467 port registers over

``scripts/port_paths.py`` lists the port flip-flops farthest from the mean at
SS: ``skid_word[1]`` (+23.8 ps against a mean of the late arrivals of 526.9
ps), ``skid_word[6]`` and ``[7]`` (+18.9 ps), then the other report buffer
registers at +13 to +16 ps. The farthest three are the only sinks of two leaf
buffers that the tree step's leaf upsizing split off
(``pme_clock_upsize_leaves`` in ``flow/clock.tcl``). From the top's log of the
tree step::

    [INFO FLW-0934] clock: 2 leaf buffer(s) above 45 ps, 2 upsized or split
    [INFO FLW-0934] clock: 2 leaf buffer(s) above 45 ps, 2 upsized or split
    [INFO FLW-0934] clock: 2 leaf buffer(s) above 45 ps, 1 upsized or split

The clock path of ``skid_word[1]`` at SS::

    15   42.6   39.3   42.7 1422.6 ^ clkbuf_5_5_0_core_clk_registers_regs/Y (BUFx24_ASAP7_75t_L)
     1    5.8   15.6   51.0 1473.5 ^ clock_leaf_split_3/Y (BUFx24_ASAP7_75t_L)
                18.0    3.3 1476.9 ^ u_report_buffer.skid_word[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

In the routed database (read in OpenROAD) ``clock_leaf_split_3`` stands at
(11.39, 142.83) um and drives only ``skid_word[1]`` at (5.40, 183.06), 46 um
away, and its input hangs on ``clkbuf_5_5_0`` at (20.63, 196.56).
``clock_leaf_split_1`` stands 28 to 30 um from its two flip-flops. A split
moves the half of a leaf's sinks with the larger x to a new buffer at their
centroid and leaves the old buffer where it stood. Three of the five splits
fell on the leaves under ``clkbuf_5_5_0``, and they left single far sinks on
buffers that stand where larger groups were, 51 ps buffers at SS against 41 to
44 ps for ordinary leaves. ``clock_leaf_split_4`` even serves two sinks 98 um
apart in y, a dummy load and ``u_registers.done_rdata[15]``, which is the
latest sink of the flat tree at FF.

What could be done: split a leaf by clusters in both axes and stop below a
few sinks, or balance the top's tree after the upsizing as the slice's is
balanced. The spread is within the 50 ps limit.

Not done
--------

- Power was measured only at sign-off's typical corner, and only on the one
  workload run. Glitch power is left out, as in sign-off.
- Every SRAM figure is the kit views' estimate plus the locked assumption,
  and nothing measured stands behind either.
- The idle window is 487 cycles, the only stretch of this run that fits the
  definition. A longer idle stretch would need another bench run.
- The slack without hold buffers is an estimate that ignores the change of
  load, and hold was classified at FF only. The repair also ran at SS and on
  placement parasitics, which were not reproduced.
- The three paths above were read and their causes found, but none of the
  changes suggested for them was tried, and the hold of the report buffer's
  word registers without the port's hold buffers was not checked.
- The lock check had nothing to compare in the clone, and ``--record`` was
  not used, so ``runs/signoff.csv`` was not written.
- The checker's errors on this RTL were left out of its log as expected.
  Its other checks were not judged here.
