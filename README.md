# Cuttyhunk-PME

Cuttyhunk-PME is a multi-pattern string matcher for one 100 Gb/s port of a DPI
processor. It consumes two bytes per step of a compressed Aho-Corasick
automaton, matches 16 bytes per cycle at 1.0 GHz, and reports every pattern
occurrence with its flow and end offset. Four identical match slices
(`pme_slice`, hardened once and placed four times) sit under a top level
(`pme_top`) in ASAP7, with 52 SRAM macros in all.

The design is not signed off. The state of each target is in the table below
and in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk | 1.0 GHz | not yet measured | |
| Bytes per cycle, no contention | 16.0 | not yet measured | |
| Step loop | 4 cycles | not yet measured | |
| SLVT share | at most 25% | not yet measured | |
| Starting utilization | 52% slice, 50% top | not yet measured | |
| Clock insertion and skew | 595 ps, 100 ps | not yet measured | |
| Static IR drop | 3% per rail | not yet measured | |

## Layout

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

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, tables and ordering rules
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and records
