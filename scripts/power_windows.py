#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
SRAMS = ("fakeram", "fakeregfile")


def fail(message):
    sys.exit(f"power windows: {message}")


def macro_mw(checkout, config):
    """power.macro_mw of a configuration and everything that it includes."""
    found = {}
    pending = [config]
    while pending:
        path = checkout / pending.pop()
        try:
            settings = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        found |= settings.get("power", {}).get("macro_mw", {})
        include = settings.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return found


def read_run(folder, checkout):
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{report_path}: the power check did not pass ({power and power.get('status')})")
    figures = report["figures"]
    for group in GROUPS:
        if f"{group}_power_mw" not in figures:
            fail(f"{report_path} has no figure {group}_power_mw")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    described = re.match(r"([\d.e+-]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not described:
        fail(f"{report_path}: unparsed power item '{total}'")
    window = (0.0, figures["workload_ns"])
    for note in power.get("notes", []):
        if counted := re.match(r"activity is counted from ([\d.e+-]+) to ([\d.e+-]+) ns", note):
            window = (float(counted[1]), float(counted[2]))
    blocks = {}
    for note in power.get("notes", []):
        if counted := re.match(r"each (\S+) counts with the ([\d.e+-]+) mW of its own run", note):
            blocks[counted[1]] = float(counted[2])

    table = folder / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table}: unexpected header")
    rows = []
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            fail(f"{table}: unparsed row {line[:80]}")
        rows.append((words[0], words[1], *(float(word) * 1e3 for word in words[2:])))
    if not rows:
        fail(f"{table} holds no instance")

    added = macro_mw(checkout, f"signoff/{report['top']}.toml")
    liberty_total = sum(row[5] for row in rows)
    extra = sum(added.get(row[1], blocks.get(row[1], 0.0)) for row in rows)
    if abs(liberty_total + extra - figures["power_mw"]) > 0.01 + 1e-4 * figures["power_mw"]:
        fail(f"{folder}: instances and assumed macro power give {liberty_total + extra:.3f} mW, "
             f"the report {figures['power_mw']:.3f} mW")
    return {"folder": folder, "figures": figures, "rows": rows, "added": added, "blocks": blocks,
            "run": described[2], "mode": described[3], "corner": described[4], "window": window}


def level_groups(run, own_only):
    """Groups of one level in mW; at the top, without the slices that it places."""
    figures, rows = run["figures"], run["rows"]
    groups = {group: figures[f"{group}_power_mw"] for group in GROUPS}
    groups["total"] = figures["power_mw"]
    assumed = sum(run["added"].get(row[1], 0.0) for row in rows)
    if own_only:
        for row in rows:
            if row[1] in run["blocks"]:
                share = row[5] + run["blocks"][row[1]]
                groups["macro"] -= share
                groups["total"] -= share
                for group, value in zip(("internal", "switching", "leakage"), row[2:5]):
                    groups[group] -= value
    groups["assumed"] = assumed
    return groups


def sram_kinds(run):
    kinds = {}
    for instance, cell, internal, switching, leakage, total in run["rows"]:
        if not cell.startswith(SRAMS):
            continue
        entry = kinds.setdefault(cell, {"count": 0, "liberty": 0.0, "leakage": 0.0, "assumed": 0.0})
        entry["count"] += 1
        entry["liberty"] += total
        entry["leakage"] += leakage
        entry["assumed"] += run["added"].get(cell, 0.0)
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Power of each level by group and SRAM kind, over workload windows.")
    parser.add_argument("build", type=Path, help="the build folder, such as build")
    parser.add_argument("runs", nargs="*", metavar="WINDOW:LEVEL:FOLDER",
                        help="a sign-off output folder with its power check; LEVEL is u_slice0 to u_slice3 or top. "
                             "Default: the whole run in build/signoff/pme_slice and build/signoff/pme_top")
    arguments = parser.parse_args()
    # build may be a link to a cache folder, so the checkout is the parent of the path as given
    build = arguments.build.absolute()
    checkout = build.parent
    runs = arguments.runs or [f"whole:u_slice0:{build / 'signoff' / 'pme_slice'}",
                              f"whole:top:{build / 'signoff' / 'pme_top'}"]

    windows = {}
    for text in runs:
        parts = text.split(":", 2)
        if len(parts) != 3 or not (parts[1] == "top" or re.fullmatch(r"u_slice[0-3]", parts[1])):
            fail(f"'{text}' is not WINDOW:LEVEL:FOLDER with LEVEL top or u_slice0 to u_slice3")
        window, level, folder = parts
        run = read_run(Path(folder).resolve(), checkout)
        if (level == "top") != (run["blocks"] != {}):
            fail(f"{folder} is {'not ' if level == 'top' else ''}a top run that places hardened blocks")
        windows.setdefault(window, {})[level] = run

    columns = ["total", "internal", "switching", "leakage", "assumed", "clock", "sequential", "combinational", "macro"]
    for window, levels in windows.items():
        spans = {f"{run['window'][0]:g} to {run['window'][1]:g} ns" for run in levels.values()}
        corners = {f"{run['run']}, mode {run['mode']}, corner {run['corner']}" for run in levels.values()}
        if len(spans) != 1 or len(corners) != 1:
            fail(f"the {window} runs differ in window or corner: {spans} {corners}")
        print(f"window {window}: {spans.pop()}, {corners.pop()}")
        print(f"{'level':<12}" + "".join(f"{column:>14}" for column in columns))
        groups = {level: level_groups(run, level == "top") for level, run in sorted(levels.items())}
        for level, values in groups.items():
            print(f"{level + (' own' if level == 'top' else ''):<12}" + "".join(f"{values[c]:>14.2f}" for c in columns))
        slices = [level for level in groups if level != "top"]
        if "top" in groups and slices:
            measured = [groups[level] for level in slices]
            copies = measured + [measured[0]] * (4 - len(measured))
            block = {column: groups["top"][column] + sum(values[column] for values in copies) for column in columns}
            label = "block" if len(slices) == 4 else f"block*"
            print(f"{label:<12}" + "".join(f"{block[c]:>14.2f}" for c in columns))
            if len(slices) < 4:
                print(f"* the top with {', '.join(slices)} counted for every slice")
        print()
        print(f"{'level':<12}{'SRAM kind':<22}{'count':>6}{'liberty mW':>12}{'leakage':>9}{'assumed':>9}"
              f"{'total mW':>10}{'share':>8}")
        for level, run in sorted(levels.items()):
            level_total = groups[level]["total"]
            for kind, entry in sorted(sram_kinds(run).items()):
                total = entry["liberty"] + entry["assumed"]
                print(f"{level:<12}{kind:<22}{entry['count']:>6}{entry['liberty']:>12.2f}{entry['leakage']:>9.2f}"
                      f"{entry['assumed']:>9.2f}{total:>10.2f}{100 * total / level_total:>7.1f}%")
        print()


if __name__ == "__main__":
    main()
