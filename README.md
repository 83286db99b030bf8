# Cuttyhunk-PME

Cuttyhunk-PME is a multi-pattern string matcher for one 100 Gb/s port of a DPI
processor. It consumes two bytes per step of a compressed Aho-Corasick
automaton, matches 16 bytes per cycle at 1.0 GHz, and reports every pattern
occurrence with its flow and end offset. Four identical match slices
(`pme_slice`, hardened once and placed four times) sit under a top level
(`pme_top`) in ASAP7, with 52 SRAM macros in all.

<img src="runs/pme_block_release_1_1.png" alt="Routed block" width="240">

The routed block of the release 1.1 run (280 by 421 um): the top's strip on the
west with the flow-context tables, the match list and the report FIFO, and the
four slices east of it with their own cells and macros, slices 1 and 3
mirrored.

## Targets

Every figure below is from the clean run recorded in `runs/release_1_1.rst`
(a fresh clone of commit `d8d1df1` and an empty `build/`,
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`, one invocation of
152 minutes), called "release 1.1 run" in the table. Figures of
`signoff run` are the command's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bytes per cycle, no contention | at least 16.0 | 16.000 | bench `test=workload`, sign-off of the release 1.1 run |
| Bytes per cycle, 95% off-root steps | stated only | 11.1 | bench `test=offroot` |
| Step loop | at most 4 cycles | 4 | bench `test=steploop` |
| core_clk 1.0 GHz, slice | setup and hold at least 0, every mode and corner | setup +19.0 ps (SS), hold +6.2 ps (FF) | release 1.1 run |
| core_clk 1.0 GHz, top | setup and hold at least 0, every mode and corner | setup +16.3 ps (SS), hold +7.8 ps (FF) through the slice's views; flat across both levels setup +10.5 ps, hold +4.3 ps | release 1.1 run |
| Whole sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS under the release bars, slice 29 checks, top 30 checks | release 1.1 run, commit `7793926` |
| Clock insertion and skew, flat | 595 ps, 100 ps | 571.6 ps and 79.5 ps at SS, 391.7 ps and 69.2 ps at FF (`scripts/flat_timing.py`) | release 1.1 run |
| Static IR drop | 3% a rail over both levels (0.6% slice, 2.4% top) | slice 0.371% VDD, 0.346% VSS; top 1.045% VDD, 2.172% VSS; sums 1.415% and 2.517% | release 1.1 run |
| Slew and load | sign-off limits | no pin over, worst 0.3104 ns against 0.32 ns at the top | release 1.1 run |
| SLVT share | at most 25% of cells | 10.2% slice, 2.2% top (`scripts/check_slvt_share.py`) | release 1.1 run |
| Outline | about 1.5:1, fixed at RTL freeze | 280.152 by 420.66 um (117,849 um2), slice 211.032 by 102.60 um (21,652 um2) | release 1.1 run |
| Starting utilization | 52% slice, 50% top | 51.3%, 49.9% | `runs/slice_outline.rst`, `runs/top_outline.rst` |
| Power on the workload | stated only | 395.1 mW (an estimate, the SRAMs' power is assumed) | release 1.1 run |
| Cells | about 49,000 a slice and 30,000 at the top at synthesis (the first estimate of 110,000 for the block was too low with `LANES` at 2, `runs/lanes-choice.rst`) | 49,278 and 30,180 at synthesis; 54,800 and 36,335 routed, 255,535 for the block (`make cell-counts`) | release 1.1 run |

## Closed and open

The RTL was frozen at commit `0530218` for release 1.1, and the outline
was fixed at RTL freeze (`runs/rtl_freeze.rst`). Release 1.2 changes only
the SRAM wrappers and their clock gates (commits `4a226a5` and `67df00a`),
and the floorplan script now holds both outlines at their frozen widths.

Closed in the release 1.1 run: both levels give `SIGNOFF PASS`, and every own
check passes. The top's power grid (with its second M8 and M7 straps) and its
clock structure (with the pair buffers between the slices' clock pins) are
built in their own flow stages, and the routed top had no slew, load, drop or
timing miss before its ECO stage, which changed no cell. The slice's grid has
M5 straps at the row ends beside its macros, and its VSS drop fell from
0.598% to 0.346%. Its tree is balanced after it is built, and the flat skew
is 79.5 ps (86.6 ps in release 1.0), 20.5 ps under the 100 ps limit, with the
slice's former outliers no longer at either end.

Open in release 1.1, each within the specification's limits, and read in
`runs/release_1_1_power_hold.rst`:

- The top's setup (+16.3 ps) is set by `rpt_tready`, whose five hold buffers
  (134 ps at SS) stand ahead of all of the port's 128 loads, and whose budget
  is measured from a register's clock pin with 5% derates on both clock
  paths.
- The flat hold (+4.3 ps) at `in_tdata[110]` is about 15 ps smaller than in
  the top's own sign-off, because flat the port budget counts from the
  slices' registers, whose tree is about 15 ps earlier than the top's at FF.
- The top's port registers lie up to 21.9 ps from their mean at SS, because
  the leaf splits of the tree step left `skid_word[1]` alone on a buffer
  46 um away (51 ps against 41 to 44 ps for ordinary leaves).
- The DRC deck of `signoff run` ran on the windows that it drew, not on the
  whole die.

Open for release 1.2 (`signoff/pending`): the records of both levels, which
a clean run with `--record` replaces, the flat skew of the development run,
and the idle-power target, which sign-off's figure cannot meet while the
limits add an assumed 3 mW to every SRAM whatever it does (see Releases).

## Releases

Release 1.2 is in progress and not signed off. It recovers power and area
at the same targets: every SRAM clock is gated by its access, the scan
chains are stitched again in the order of the built clock tree, hold repair
uses the kit's hold buffers, the slice's tree is built from `BUFx12f`
alone, and the top's hold uncertainty at its SRAM clock pins is derived
from extracted arrivals (18 ps, 28 ps before). The run records
`runs/release_1_1_power_hold.rst` (where release 1.1's power and hold
buffers go) and `runs/release_1_2_development.rst` (the changes built once)
give the figures so far. In that development run the slice drew 49.8 mW
on the workload, 78.3 mW at full rate and 47.3 mW idle (86.3, 99.0 and
85.8 mW in release 1.1), and held 923 hold buffers against 6,249. Its
sign-off gave setup +6.1 ps and hold +1.5 ps, and every check passed but
`record`, which compares with release 1.1's figures. The top was routed with
no violation and its power measured, but it was not signed off as a whole.
The block drew 236.0 mW on the workload, 353.1 mW at full rate and 225.2 mW
idle (395.1, 448.7 and 392.5 mW), with 4,701 hold buffers against 30,532.
Flat timing met setup and hold but read 100.9 ps of skew at FF, over the
100 ps limit, and 94.3 ps at SS (79.5 ps in release 1.1). No clean `make signoff` of
release 1.2 has been run, so the table above stays release 1.1's.

Release 1.1 was signed off from commit `7793926` under the release bars
(`signoff run --release`, nothing open) at both levels: slice 29 checks, top
30 checks, with the lock, goals and record checks among them. It ran on the
build of the clean run in `runs/release_1_1.rst`, whose flow inputs differ
from that commit only in log message numbers. `make views` on the same
commit and build wrote every hand-off view and read each back.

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

`make signoff` took 152 minutes on 8 threads in the release 1.1 run, on the
machine of that run's record, whose cores, clock and memory the record does
not give; the same run took 375 minutes with 8 threads on a 15-core 2.0 GHz
machine with 47 GB, with the same figures. On a 15-core 2.45 GHz machine
with 47 GB, `make final NUM_CORES=8` of release 1.1 took 153 minutes beside
other runs (`runs/release_1_1_power_hold.rst`). Detailed routing needs about
20 GB of memory, and a routing run was killed for memory there when three
other runs shared the machine.

## Checks

`signoff run` is the project's sign-off, and only `SIGNOFF PASS` from it
counts as signed off. The project's own checks, each seen to fail on a bad
input in `make ci`, `make signoff` or `make views-selftest`, are
`scripts/check_withdrawn_macro.py` (no netlist, GDS or view names the
withdrawn `fakeram_256x128`), `scripts/check_floorplan.py` (utilization,
channels, pin sides, macro orientation, routing layers),
`scripts/check_slvt_share.py`, `scripts/reset_x_check.sh` (no control output
unknown after reset), `make check-sram-clock` (every SRAM clock pin clocked
in exactly its accessed cycles, a bound checker that the sign-off bench
cannot hold, since its design check refuses `bind`), `scripts/scan_shift_check.py` (a shift through every
chain of the routed netlists), `scripts/flat_timing.py` (both levels flat in
`sta`, with insertion and skew), `scripts/ir_sum.py` (the two levels' drop on
each rail), `make check-bumps` (the top's power sources are the floorplan's
feed points), `scripts/cell_counts.py` and `scripts/read_views.py` (every
hand-off view read back by its consumer). The slice's last setup misses are
mended by `make slice-eco` (`scripts/eco_vt_swap.tcl`) and the top's last slew
and load misses by `make top-eco` (`scripts/eco_top.tcl`).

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
