# Cuttyhunk-PME

Cuttyhunk-PME is a multi-pattern string matcher for one 100 Gb/s port of a DPI
processor. It consumes two bytes per step of a compressed Aho-Corasick
automaton, matches 16 bytes per cycle at 1.0 GHz, and reports every pattern
occurrence with its flow and end offset. Four identical match slices
(`pme_slice`, hardened once and placed four times) sit under a top level
(`pme_top`) in ASAP7, with 52 SRAM macros in all.

<img src="runs/pme_block_release.png" alt="Routed block" width="240">

The routed block of the release run (280 by 421 um): the top's strip on the
west with the flow-context tables, the match list and the report FIFO, and the
four slices east of it with their own cells and macros, slices 1 and 3
mirrored.

## Targets

Every figure below is from the clean run recorded in `runs/release_1_0.rst`
(a fresh clone and an empty `build/`, `make signoff NUM_CORES=8`; the slice
was built at commit `c69f881` and the top at `df55403`, with no slice input
changed between them). Figures of `signoff run` are the command's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bytes per cycle, no contention | at least 16.0 | 16.000 | bench `test=workload`, sign-off of the release run |
| Bytes per cycle, 95% off-root steps | stated only | 11.1 | bench `test=offroot` |
| Step loop | at most 4 cycles | 4 | bench `test=steploop` |
| core_clk 1.0 GHz, slice | setup and hold at least 0, every mode and corner | setup +24.2 ps (SS), hold +4.4 ps (FF) | release run |
| core_clk 1.0 GHz, top | setup and hold at least 0, every mode and corner | setup +30.1 ps (SS), hold +5.8 ps (FF) through the slice's views; flat across both levels setup +12.8 ps, hold +5.5 ps | release run |
| Whole sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS under the release bars, slice 29 checks, top 30 checks | release run, commit `6fbed74` |
| Clock insertion and skew, flat | 595 ps, 100 ps | 585.5 ps and 86.6 ps at SS, 395.8 ps and 71.4 ps at FF (`scripts/flat_timing.py`) | release run |
| Static IR drop | 3% a rail over both levels (0.6% slice, 2.4% top) | slice 0.393% VDD, 0.598% VSS; top 1.288% VDD, 2.172% VSS; sums 1.681% and 2.770% | release run |
| Slew and load | sign-off limits | no pin over, worst 0.3177 ns against 0.32 ns at the top | release run |
| SLVT share | at most 25% of cells | 10.2% slice, 2.3% top (`scripts/check_slvt_share.py`) | release run |
| Outline | about 1.5:1, fixed at RTL freeze | 280.152 by 420.66 um (117,849 um2), slice 211.032 by 102.60 um (21,652 um2) | release run |
| Starting utilization | 52% slice, 50% top | 51.3%, 49.9% | `runs/slice_outline.rst`, `runs/top_outline.rst` |
| Power on the workload | stated only | 395.1 mW, of it 380.1 mW in the macros (an estimate, the SRAMs' power is assumed) | release run |
| Cells | about 49,000 a slice and 30,000 at the top at synthesis (the first estimate of 110,000 for the block was too low with `LANES` at 2, `runs/lanes-choice.rst`) | 49,278 and 30,180 at synthesis; 54,898 and 36,198 routed, 255,790 for the block (`make cell-counts`) | release run |

## Closed and open

The RTL is frozen as `rtl/` stands, last changed in commit `0530218`, and
the outline was fixed at RTL freeze (`runs/rtl_freeze.rst`).

Closed in the release run: both levels give `SIGNOFF PASS`, and every own
check passes. The top's power grid (with its second M8 and M7 straps) and its
clock structure (with the pair buffers between the slices' clock pins) are
built in their own flow stages, and the routed top had no slew, load, drop or
timing miss before its ECO stage, which changed no cell. `signoff/pending` is
empty.

Open, each within the specification's limits:

- The flat skew keeps 13.4 ps of margin under 100 ps, short of the 15 ps
  aimed at. The latest and earliest sinks are outliers of the slice's own
  tree (a node SRAM's clock pin and two lane flip-flops). Retiming them needs
  the slice and then the top to be built again, which was not done.
- The slice's VSS drop is 0.598% against its 0.6%, and 0.5% was aimed at.
  The peak is at two SRAM clock buffers at the west end of a row beside a
  class-map SRAM. The slice's grid was not changed.
- The top's worst slew is 2.3 ps under its limit.
- The DRC deck of `signoff run` ran on the windows that it drew, not on the
  whole die.

## Release 1.0

Release 1.0 was signed off from commit `6fbed74` under the release bars
(`signoff run --release`, nothing open) at both levels, on the build of the
clean run in `runs/release_1_0.rst`, whose flow inputs equal that commit's.
`make views` on the same commit and build wrote every hand-off view and read
each back. The record holds the steps, their results and what is open.

## Use

```
make setup        # run-time copy of the ASAP7 platform without the withdrawn macro
make ci           # the checks that CI runs
make signoff      # every level from a clean checkout to GDS, then sign-off and the own checks
make signoff SIGNOFF_ARGS=--release
make views        # the hand-off views of both levels, each read back
```

`make signoff` takes about 3 hours 20 minutes on 8 threads and needs about
20 GB of memory in detailed routing.

## Checks

`signoff run` is the project's sign-off, and only `SIGNOFF PASS` from it
counts as signed off. The project's own checks, each seen to fail on a bad
input in `make ci`, `make signoff` or `make views-selftest`, are
`scripts/check_withdrawn_macro.py` (no netlist, GDS or view names the
withdrawn `fakeram_256x128`), `scripts/check_floorplan.py` (utilization,
channels, pin sides, macro orientation, routing layers),
`scripts/check_slvt_share.py`, `scripts/reset_x_check.sh` (no control output
unknown after reset), `scripts/scan_shift_check.py` (a shift through every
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
