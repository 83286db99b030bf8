#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# wrapper scope: (macros behind it, kind, enable signals)
WRAPPERS = [
    (r"u_slice\d\.u_stage", ["u_low", "u_high"], "fakeregfile_128x64", ("rd_en", "wr_en")),
    (r"u_slice\d\.g_bank\[\d\]\.u_bank", ["u_low", "u_high"], "fakeram_256x64", ("en", "we")),
    (r"u_slice\d\.g_lane\[\d\]\.u_lane\.u_(first|second)_map", ["u_ram"], "fakeram_32x46", ("en", "we")),
    (r"u_slice\d\.g_lane\[\d\]\.u_lane\.u_root", ["u_ram"], "fakeram7_256x32", ("en", "we")),
    (r"u_context_table\.g_bank\[\d\]\.u_ram", ["u_ram"], "fakeram7_2048x39", ("en", "we")),
    (r"u_expander\.u_ram", ["u_ram"], "fakeram7_2048x39", ("en", "we")),
    (r"u_report_fifo\.u_ram", ["u_ram"], "fakeregfile_64x64", ("rd_en", "wr_en")),
]
MACROS_EXPECTED = 52
DUT = "pme_tb.dut."


def fail(message):
    sys.exit(f"sram accesses: {message}")


def read_vcd(path):
    """Signal names by code, and the changes as (time in ps, code, value)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header, separator, body = text.partition("$enddefinitions")
    if not separator:
        fail(f"{path} has no $enddefinitions")
    unit = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end", header)
    if not unit:
        fail(f"{path} has no timescale that this script reads")
    to_ps = int(unit[1]) * {"fs": 1e-3, "ps": 1, "ns": 1e3}[unit[2]]
    names = {}
    scope = []
    for words in (line.split() for line in header.splitlines()):
        if words[:1] == ["$scope"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"]:
            if words[2] != "1":
                fail(f"{path}: {words[4]} is {words[2]} bits wide; only single bits are read")
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
    changes = []
    time = 0
    for line in body.splitlines()[1:]:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time = round(int(line[1:]) * to_ps)
        elif line[0] in "01xzXZ":
            changes.append((time, line[1:], line[0]))
        else:
            fail(f"{path}: unparsed line {line[:40]}")
    if not changes:
        fail(f"{path} holds no value changes")
    return names, changes, time


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    return figures


class Signals:
    def __init__(self, names):
        self.code = {}
        for code, paths in names.items():
            for path in paths:
                self.code[path] = code

    def __getitem__(self, path):
        if path not in self.code:
            fail(f"the trace has no signal {path}")
        return self.code[path]


def macros_of(signals):
    """(instance, kind, clock code, read-or-enable code, write code, single port)."""
    found = []
    scopes = sorted({path.rsplit(".", 1)[0] for path in signals.code if path.startswith(DUT)})
    for scope in scopes:
        local = scope[len(DUT):]
        for pattern, macros, kind, (first, second) in WRAPPERS:
            if re.fullmatch(pattern, local):
                clock = signals[f"{scope}.clk"]
                for macro in macros:
                    found.append((f"{local}.{macro}", kind, clock, signals[f"{scope}.{first}"],
                                  signals[f"{scope}.{second}"], first == "en"))
    if len(found) != MACROS_EXPECTED:
        fail(f"found {len(found)} SRAMs in the trace, expected {MACROS_EXPECTED}")
    return found


def idle_window(signals, changes, end):
    """From the first quiet cycle after the last RUN clear to the end of the run."""
    run, quiet = signals[f"{DUT}u_registers.run"], signals[f"{DUT}u_registers.quiet"]
    cleared = [time for time, code, value in changes if code == run and value == "0"]
    if not cleared:
        fail("RUN is never cleared in the trace")
    start = cleared[-1]
    value = None
    for time, code, level in changes:
        if code == quiet:
            if time <= start:
                value = level
            elif value != "1" and level == "1":
                start = time
                value = level
                break
    if value != "1":
        fail("the core is never quiet after RUN is cleared")
    return start, end


def check_idle(signals, changes, window):
    """Stream handshakes, RUN and reset in the idle window, and the APB transfers inside it."""
    start, end = window
    watched = {signals[f"pme_tb.{name}"]: name for name in ("in_tvalid", "rpt_tvalid", "core_rst_n")}
    watched[signals[f"{DUT}u_registers.run"]] = "run"
    level = {}
    transfers = 0
    psel = signals["pme_tb.apb_psel"]
    for time, code, value in changes:
        if time > end:
            break
        if code in watched:
            level[watched[code]] = value
        if start < time <= end:
            if code in watched and not (watched[code] == "core_rst_n" and value == "1"):
                fail(f"{watched[code]} changes to {value} at {time / 1e3:.1f} ns inside the idle window")
            if code == psel and value == "1":
                transfers += 1
    if level.get("in_tvalid") != "0" or level.get("rpt_tvalid") != "0" or level.get("run") != "0" \
            or level.get("core_rst_n") != "1":
        fail(f"the idle window does not start idle: {level}")
    return transfers


def count(signals, changes, macros, windows):
    """Rising clock edges, reads, writes and cycles with an access of every SRAM in each window, and
    the times of every edge and whether it accessed."""
    clock = signals["pme_tb.core_clk"]
    clocks = {macro[2] for macro in macros} | {clock}
    tally = {(macro[0], name): [0, 0, 0, 0] for macro in macros for name in windows}
    edges = {macro[0]: [] for macro in macros}
    cycles = {name: 0 for name in windows}
    value = {}
    index = 0
    while index < len(changes):
        time = changes[index][0]
        rising = set()
        batch = index
        while batch < len(changes) and changes[batch][0] == time:
            _, code, level = changes[batch]
            if code in clocks and level == "1" and value.get(code) == "0":
                rising.add(code)
            batch += 1
        if rising:
            inside = [name for name, (start, end) in windows.items() if start < time <= end]
            for name in inside:
                cycles[name] += clock in rising
            for instance, kind, macro_clock, first, second, single in macros:
                if macro_clock not in rising:
                    continue
                a, b = value.get(first) == "1", value.get(second) == "1"
                reads, writes = (a and not b, a and b) if single else (a, b)
                edges[instance].append((time, reads, writes))
                for name in inside:
                    entry = tally[instance, name]
                    entry[0] += 1
                    entry[1] += reads
                    entry[2] += writes
                    entry[3] += reads or writes
        for position in range(index, batch):
            _, code, level = changes[position]
            value[code] = level
        index = batch
    return cycles, tally, edges


def compare_checker(path, edges):
    """Every cumulative SRAM_COUNTS line of the clock checker against the trace. A line names the macro, or
    the macro and its clock pin; a register file's rclk counts reads and its wclk writes."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    compared = 0
    for line in lines:
        words = line.split()
        if not words or words[0] != "SRAM_COUNTS":
            continue
        if len(words) != 5:
            fail(f"{path}: unparsed line {line[:80]}")
        time, name = round(float(words[1]) * 1e3), words[2].removeprefix(DUT)
        instance, _, pin = name.rpartition("/") if name.endswith(("/clk", "/rclk", "/wclk")) else (name, "", "")
        if instance not in edges:
            fail(f"{path} counts {words[2]}, which the trace does not hold")
        upto = [(reads, writes) for at, reads, writes in edges[instance] if at <= time]
        if pin == "rclk":
            accesses = sum(reads for reads, _ in upto)
        elif pin == "wclk":
            accesses = sum(writes for _, writes in upto)
        else:
            accesses = sum(reads or writes for reads, writes in upto)
        if (accesses, len(upto)) != (int(words[3]), int(words[4])):
            fail(f"{name} at {words[1]} ns: the checker counts {words[3]} accesses and {words[4]} edges, "
                 f"the trace {accesses} and {len(upto)}")
        compared += 1
    if not compared:
        fail(f"{path} holds no SRAM_COUNTS line")
    return compared


def level_of(instance):
    return instance.split(".")[0] if instance.startswith("u_slice") else "top"


def main():
    parser = argparse.ArgumentParser(description="SRAM reads, writes and clock edges of the workload run, by window.")
    parser.add_argument("trace", type=Path, help="VCD written by scripts/workload_trace.py")
    parser.add_argument("log", type=Path, help="the run's log, with its FIGURE lines")
    parser.add_argument("--csv", type=Path, help="one row per SRAM")
    parser.add_argument("--figure", default="bytes_per_cycle")
    parser.add_argument("--checker", type=Path, help="a log with the clock checker's SRAM_COUNTS lines to compare")
    parser.add_argument("--edge-pj", type=float, default=1.345,
                        help="the kit views' energy for each edge at each SRAM clock pin, pJ")
    arguments = parser.parse_args()

    names, changes, end = read_vcd(arguments.trace)
    figures = read_figures(arguments.log)
    for key in (f"{arguments.figure}_window_start_ns", f"{arguments.figure}_window_end_ns"):
        if key not in figures:
            fail(f"{arguments.log} has no FIGURE {key}")
    signals = Signals(names)
    macros = macros_of(signals)
    idle = idle_window(signals, changes, end)
    windows = {
        "whole": (0, end),
        "full_rate": (round(figures[f"{arguments.figure}_window_start_ns"] * 1e3),
                      round(figures[f"{arguments.figure}_window_end_ns"] * 1e3)),
        "idle": idle,
    }
    transfers = check_idle(signals, changes, idle)
    cycles, tally, edges = count(signals, changes, macros, windows)
    for name, number in cycles.items():
        if number == 0:
            fail(f"the {name} window holds no core_clk cycle")

    for name, (start, stop) in windows.items():
        print(f"window {name} {start / 1e3:.1f} {stop / 1e3:.1f} ns, {cycles[name]} cycles"
              + (f", {transfers} APB transfers" if name == "idle" else ""))

    if arguments.checker:
        print(f"{compare_checker(arguments.checker, edges)} SRAM_COUNTS lines of {arguments.checker} agree with the trace")

    print()
    print(f"{'kind':<20}{'level':<10}{'macros':>7}" + "".join(f"{name + ' acc/cyc':>19}{'clock':>7}" for name in windows))
    groups = {}
    for instance, kind, *_ in macros:
        groups.setdefault((kind, level_of(instance)), []).append(instance)
    for (kind, level), members in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        line = f"{kind:<20}{level:<10}{len(members):>7}"
        for name in windows:
            accesses = sum(tally[m, name][3] for m in members) / len(members) / cycles[name]
            edges = sum(tally[m, name][0] for m in members) / len(members) / cycles[name]
            line += f"{accesses:>19.4f}{edges:>7.3f}"
        print(line)

    # clock-edge power of the kit views at 1 GHz as run, and with each clock pin running only in the cycles
    # that use it (a register file's read clock in its reads, its write clock in its writes)
    print()
    print(f"{'level':<10}" + "".join(f"{name + ' mW now':>18}{'accessed':>10}" for name in windows))
    levels = {}
    for instance, kind, *_ in macros:
        levels.setdefault(level_of(instance), []).append((instance, kind.startswith("fakeregfile")))
    for level, members in sorted(levels.items(), key=lambda item: (item[0] == "top", item[0])):
        line = f"{level:<10}"
        for name in windows:
            scale = 2 * arguments.edge_pj / cycles[name]
            now = sum((2 if two else 1) * tally[m, name][0] for m, two in members) * scale
            used = sum(tally[m, name][1] + tally[m, name][2] if two else tally[m, name][3] for m, two in members)
            line += f"{now:>18.2f}{used * scale:>10.2f}"
        print(line)

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            table = csv.writer(handle, lineterminator="\n")
            table.writerow(["instance", "kind", "level"] + [f"{name}_{field}" for name in windows
                                                            for field in ("cycles", "clock_cycles", "reads", "writes", "accessed_cycles")])
            for instance, kind, *_ in macros:
                row = [instance, kind, level_of(instance)]
                for name in windows:
                    row += [cycles[name], *tally[instance, name]]
                table.writerow(row)


if __name__ == "__main__":
    main()
