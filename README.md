# Cuttyhunk-PME

Cuttyhunk-PME is a multi-pattern string matcher for one 100 Gb/s port of a DPI
processor. It consumes two bytes per step of a compressed Aho-Corasick
automaton, matches 16 bytes per cycle at 1.0 GHz, and reports every pattern
occurrence with its flow and end offset. Four identical match slices
(`pme_slice`, hardened once and placed four times) sit under a top level
(`pme_top`) in ASAP7, with 52 SRAM macros in all.

<img src="runs/pme_block_release_1_3_port_hold.png" alt="Routed block" width="240">

The routed block of release 1.3 (280 by 421 um): the top's strip on the
west with the flow-context tables, the match list and the report FIFO, and the
four slices east of it with their own cells and macros, slices 1 and 3
mirrored.

## Targets

Every figure below is from the release 1.3 run recorded in
`runs/release_1_3_port_hold.rst`: a fresh clone of commit `da4a4a2` with an
empty `build/` and `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`, one
invocation that ended with status 0, and the sign-off under the release bars
on the same build (see Releases). Its slice equals release 1.2's. Figures of
`signoff run` are the command's own. The SRAMs' power in every power figure
is the kit views' estimate plus the limits' assumed power for each SRAM.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bytes per cycle, no contention | at least 16.0 | 16.000 | bench `test=workload`, sign-off of the release 1.3 run |
| Bytes per cycle, 95% off-root steps | stated only | 11.1 | bench `test=offroot` |
| Step loop | at most 4 cycles | 4 | bench `test=steploop` |
| core_clk 1.0 GHz, slice | setup and hold at least 0, every mode and corner | setup +41.1 ps (SS), hold +6.6 ps | release 1.3 run |
| core_clk 1.0 GHz, top | setup and hold at least 0, every mode and corner | setup +19.6 ps (SS), hold +6.6 ps (FF) through the slice's views; flat across both levels setup +25.8 ps, hold +5.5 ps (+6.6 ps in shift) | release 1.3 run |
| Whole sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS under the release bars, slice 29 checks, top 30 checks, on commit `5caa1c7`; every own check passes | release 1.3 run |
| Clock insertion and skew, flat | 595 ps, 100 ps | 571.0 ps and 75.8 ps at SS, 395.5 ps and 77.6 ps at FF (`scripts/flat_timing.py`) | release 1.3 run |
| Static IR drop | 3% a rail over both levels (0.6% slice, 2.4% top) | slice 0.242% VDD, 0.250% VSS; top 1.236% VDD, 1.527% VSS; sums 1.479% and 1.777% | release 1.3 run |
| Slew and load | sign-off limits | no pin over, worst 0.2901 ns against 0.32 ns at the top | release 1.3 run |
| SLVT share | at most 25% of cells | 12.3% slice, 2.4% top (`scripts/check_slvt_share.py`) | release 1.3 run |
| Outline | about 1.5:1, fixed at RTL freeze | 280.152 by 420.66 um (117,849 um2), slice 211.032 by 102.60 um (21,652 um2) | release 1.3 run |
| Starting utilization | 52% slice, 50% top | 51.3%, 49.8% (`make check-floorplan`, `make check-floorplan-top`) | release 1.3 run |
| Power on the workload | stated only | 236.3 mW (395.1 mW in release 1.1) | release 1.3 run |
| Power at full rate | release 1.1's at most (448.7 mW) | 354.2 mW | release 1.3 run, Power by window |
| Idle power | at most 25% of full rate | 225.4 mW, 63.6% (not met, see Closed and open) | release 1.3 run |
| Hold-repair cells | at most 13,000 in the block | 7,436 (30,532 in release 1.1, `make cell-counts`) | release 1.3 run |
| Cells | about 49,000 a slice and 30,000 at the top at synthesis (the first estimate of 110,000 for the block was too low with `LANES` at 2, `runs/lanes-choice.rst`) | 49,327 and 30,024 at synthesis; 49,994 and 32,397 routed, 232,373 for the block (`make cell-counts`) | release 1.3 run |

## Closed and open

The RTL was frozen at commit `0530218` for release 1.1, and the outline
was fixed at RTL freeze (`runs/rtl_freeze.rst`). Release 1.2 changes only
the SRAM wrappers and their clock gates (commits `4a226a5` and `67df00a`),
and the floorplan script holds both outlines at their frozen widths. Release
1.3 changes the register block (commit `53b936a`), whose `STATUS.CLEARED`
and check on a write that sets `CTRL.RUN` now see the end of a context clear
in the cycle in which `CLEAR_BUSY` falls, and of the flow only the top's ECO
(commit `da4a4a2`).

Closed in release 1.2: every SRAM clock is gated by its access, and
`make check-sram-clock` shows each of the 61 SRAM clock pins clocked in
exactly its accessed cycles. The scan chains are stitched again in the order
of the built tree, hold repair uses the kit's hold buffers at the tree step,
and the block holds 8,081 hold buffers. Power at full rate fell from 448.7
to 354.3 mW. Both levels give `SIGNOFF PASS` under the release bars, and
every own check passes.

Closed in release 1.3: `STATUS` shows `CLEAR_BUSY` or `CLEARED` in every
cycle after a `CMD.CLEAR` write, which the resets run of the testbench
sweeps, and the floorplan check holds both levels within `make signoff`.
Flat timing puts the ports' input delays at the mean clock arrival over
every register of the block, which at FF lies about 22 ps before the mean
over the top's registers that the top's own session sees. The top's ECO
repairs every path from a `core_clk` input port against that flat reference
(Physical flow document, ECO), and flat hold is at least +5.5 ps in both
modes.

Open, and listed in `signoff/pending`:

- The idle-power target is missed. The block's idle power is 63.6% of its
  full-rate power by sign-off's figure, and 31.9% without the limits'
  assumed 165 mW of SRAM power, which does not change with activity and
  alone is 46.6% of the full-rate power. The rest is mostly flip-flops that
  no gate stops, whose gating would change RTL that no release has named
  (`runs/release_1_2.rst`, Idle power). The release 1.3 run gives the same
  figures within 0.1 mW (225.4 mW idle, 354.2 mW at full rate).

Also open, and within the specification's limits: the DRC deck of
`signoff run` runs on the windows that it draws, not on the whole die.

Margins given away, each still at least zero: the slice's worst clock slew
is 59.2 ps against a limit of 60 ps, which was not read further. The sign-off bench runs at most
12 cases, so the case of linked segments runs as an extra bench, which
counts for mutants and coverage but not at a release; the sign-off
command's own draw of the `bind_any` mutant survives it (`doc/verification.rst`).

## Releases

Release 1.3 was signed off under the release bars (`signoff run --release`,
nothing open in the command's own checks) at both levels on the build of
`runs/release_1_3_port_hold.rst`, a fresh clone of commit `da4a4a2` built by
one `make signoff`: the slice with 29 checks and the top with 30 checks, on
commit `5caa1c7`, which adds the top's rows of `runs/signoff.csv` and takes
the flat timing row out of `signoff/pending`. Every own check of that
`make signoff` passed, and `make views` on the same build wrote every
hand-off view and read each back. The idle-power target stays open.

A first run of release 1.3 (`runs/release_1_3.rst`, commits `6d52955` and
`dd12e87`) gave `SIGNOFF PASS` at both levels, but its flat timing missed
hold at the ingress ports by 10.9 ps, so it was not a release.

Release 1.2 was signed off under the release bars (`signoff run --release`,
nothing open in the command's own checks) at both levels on the build of
`runs/release_1_2.rst`: the slice on commit `e96efda` with 29 checks, the top
on commit `01cf117` with 30 checks, with the lock, goals and record checks
among them. The two commits differ only in the top's rows of
`runs/signoff.csv`, and the build's flow inputs are those of `e96efda`. `make views` on the same build wrote
every hand-off view and read each back. It recovers power and area at the
targets of release 1.1, except the idle-power target above.

Release 1.1 was signed off from commit `7793926` under the release bars at
both levels (slice 29 checks, top 30 checks), on the build of the clean run
in `runs/release_1_1.rst`, and stays reproducible from that commit.

Release 1.0 was signed off from commit `6fbed74` on the build of the clean
run in `runs/release_1_0.rst`.

## Use

```
make setup        # run-time copy of the ASAP7 platform without the withdrawn macro
make ci           # the checks that CI runs
make signoff      # every level from a clean checkout to GDS, then sign-off and the own checks
make signoff SIGNOFF_ARGS=--release
make views        # the hand-off views of both levels, each read back
```

`make signoff NUM_CORES=8` took 208 minutes in the release 1.3 run, with a
trial ECO, a CI run and the power windows beside it for part of that time
(`runs/release_1_3_port_hold.rst`). It took 230 minutes in the release 1.2 run, counted
without its stop, on a 15-core 2.45 GHz AMD EPYC machine with 47 GB, with
other runs beside it for most of that time (`runs/release_1_2.rst`). Release 1.1's took
152 minutes on 8 threads on the machine of its record, whose cores, clock
and memory that record does not give, and 375 minutes with 8 threads on a
15-core 2.0 GHz machine with 47 GB, with the same figures. Detailed routing
needs about 20 GB of memory, and two routings at once were killed for
memory on the 47 GB machine.

## Checks

`signoff run` is the project's sign-off, and only `SIGNOFF PASS` from it
counts as signed off. The project's own checks, each seen to fail on a bad
input in `make ci`, `make signoff` or `make views-selftest`, are
`scripts/check_withdrawn_macro.py` (no netlist, GDS or view names the
withdrawn `fakeram_256x128`), `scripts/check_floorplan.py` (utilization,
keep-outs, channels, pin sides, macro orientation, routing layers and scan
chains, at both levels),
`scripts/check_slvt_share.py`, `scripts/reset_x_check.sh` (no control output
unknown after reset), `make check-sram-clock` (every SRAM clock pin clocked
in exactly its accessed cycles, a bound checker that the sign-off bench
cannot hold, since its design check refuses `bind`), `scripts/scan_shift_check.py` (a shift through every
chain of the routed netlists), `scripts/flat_timing.py` (both levels flat in
`sta`, with insertion and skew), `scripts/ir_sum.py` (the two levels' drop on
each rail), `make check-bumps` (the top's power sources are the floorplan's
feed points), `scripts/cell_counts.py` and `scripts/read_views.py` (every
hand-off view read back by its consumer). The slice's last setup misses are
mended by `make slice-eco` (`scripts/eco_vt_swap.tcl`), and the top's last slew
and load misses and the hold of its input ports against flat timing's
reference by `make top-eco` (`scripts/eco_top.tcl`).

## Tools

The project needs OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3.11 and the `signoff` command, which is the
project's sign-off.

## Documents

- `doc/spec.rst`: the specification
- `doc/flow.rst`: floorplan, clocking, power grid, constraints and ECO
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/interface.rst`: ports, registers, tables and ordering rules
- `doc/verification.rst`: the testbench runs and known misses
- `doc/model.rst`: the reference model and its cases
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: the run table and records
