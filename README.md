# Cuttyhunk-PME

Cuttyhunk-PME is a multi-pattern string matcher for one 100 Gb/s port of a DPI
processor. It consumes two bytes per step of a compressed Aho-Corasick
automaton, matches 16 bytes per cycle at 1.0 GHz, and reports every pattern
occurrence with its flow and end offset. Four identical match slices
(`pme_slice`, hardened once and placed four times) sit under a top level
(`pme_top`) in ASAP7, with 52 SRAM macros in all.

Both levels are signed off: `signoff run` gives SIGNOFF PASS on the slice's
routed database after its ECO (`runs/slice_eco.rst`) and on the top's routed
database with the slices merged in, after its ECO variant `eco4`
(`runs/top_route.rst`). The state of each target is in the table below;
`signoff/pending` is empty.

<img src="runs/pme_top_route.png" alt="Routed block" width="240">

The routed block (280 by 421 um, run 16 of `runs/top_route.rst`): the top's
strip on the west with the flow-context and match-list macros, and the four
slices east of it, slices 1 and 3 mirrored, with the clock trunk's wires in
the east margin and along the channels between the slices.

## RTL freeze

The RTL is frozen as `rtl/` stands, last changed in commit `0530218`, and
the outline is fixed at 280.152 by 420.66 um (slices 211.032 by 102.60 um),
from the measured cell and macro areas at the starting utilizations
(`runs/rtl_freeze.rst`). An RTL change now needs a reason from a report, a
review finding or a failing test. CI runs coverage at both levels from here
on.

## Targets

Each figure names the run record in `runs/` that gave it. Figures of
`signoff run` are the command's own; figures after placement are estimates
(ideal clocks or only the slice's tree, placement parasitics, typical-only
SRAM views).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bytes per cycle, no contention | at least 16.0 | 16.000 | bench `test=workload`, `runs/rtl-workload-rate.rst`; sign-off figure in `runs/slice_eco.rst` |
| Bytes per cycle, 95% off-root steps | stated only | 11.1 | bench `test=offroot` |
| Step loop | at most 4 cycles | 4 | bench `test=steploop` |
| core_clk 1.0 GHz, slice | setup and hold at least 0, every mode and corner | setup +24.2 ps (SS), hold +4.4 ps (FF), after the ECO | `runs/slice_eco.rst` |
| Slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `runs/slice_eco.rst` |
| core_clk 1.0 GHz, top | setup and hold at least 0, every mode and corner | setup +16.5 ps (SS), hold +0.9 ps (FF), by sign-off through the slice's views; flat across both levels setup +16.5 ps, hold +0.9 ps (`scripts/flat_timing.py`), variant `eco4` | `runs/top_route.rst` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS on variant `eco4` | `runs/top_route.rst` |
| SLVT share | at most 25% of cells | 10.2% slice, 2.1% top (variant `eco4`), routed (`scripts/check_slvt_share.py`) | `runs/top_route.rst` |
| Starting utilization | 52% slice, 50% top | 51.3%, 49.9% | `runs/slice_outline.rst`, `runs/top_outline.rst` |
| Outline | about 1.5:1 | 1.50:1 (280.15 by 420.66 um) | `runs/top_outline.rst` |
| Slice clock | sign-off limits | arrival 0.272 ns mean (SS), skew 0.068 ns, port-register skew 0.025 ns | `runs/slice_eco.rst` |
| Clock insertion and skew, flat | 595 ps, 100 ps | 573.8 ps, 98.5 ps (SS, `scripts/flat_timing.py`, variant `eco4`) | `runs/top_route.rst` |
| Static IR drop | 3% per rail over both levels (0.6% slice, 2.4% top) | slice 0.393% VDD, 0.598% VSS; top 1.04% VDD, 2.17% VSS after the supply ECO (from 2.60% and 3.56%) | `runs/slice_eco.rst`, `runs/top_route.rst` |
| Cells | about 110,000 | 227,292 at synthesis | `runs/lanes-choice.rst` |

Nothing stands in `signoff/pending`. The flat timing check and the scan
shift check (all 40 chains) pass on the top's variant `eco4`. The margins
are thin: the flat skew of 98.5 ps is the slices' own spread at SS, the
top's worst hold is +0.9 ps, and the slice's VSS drop is 0.598% against
0.6%. `make signoff` runs every level to GDS, the ECO stages, the sign-off
at both levels and the own checks.

`signoff run` is the project's sign-off. The project's own checks, each seen
to fail on a bad input in `make ci` or `make signoff`, are
`scripts/check_withdrawn_macro.py` (no netlist or GDS names the withdrawn
`fakeram_256x128`), `scripts/check_floorplan.py` (utilization, channels, pin
sides, macro orientation, routing layers), `scripts/check_slvt_share.py`,
`scripts/reset_x_check.sh` (no control output unknown after reset, in
Icarus), `scripts/scan_shift_check.py` (a shift through every chain of the
routed netlists), `scripts/flat_timing.py` (both levels flat in `sta`, with
insertion and skew), `scripts/ir_sum.py` (the two levels' drop on each rail)
and `make check-bumps` (the top's power sources are the floorplan's feed
points). The last setup misses of the routed slice are mended by
`make slice-eco` (`scripts/eco_vt_swap.tcl`), and the top's last slew misses,
drop and flat hold misses by the variants of `make top-eco`
(`scripts/eco_repair_design.tcl`, `scripts/eco_pdn_m8.tcl`,
`scripts/eco_pdn_m7.tcl`, `scripts/eco_slew_vt.tcl`,
`scripts/eco_slice_pins.tcl`).

## Use

```
make setup        # run-time copy of the ASAP7 platform without the withdrawn macro
make ci           # the checks that CI runs
make signoff      # every level from a clean checkout to GDS, then sign-off
```

## Tools

The project needs OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3.11 and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- `doc/spec.rst`: the specification
- `doc/flow.rst`: floorplan, clocking, power grid and constraints
- `doc/verification.rst`: the testbench runs and known misses
- `doc/model.rst`: the reference model and its cases
- `doc/interface.rst`: ports, registers, tables and ordering rules
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and records
