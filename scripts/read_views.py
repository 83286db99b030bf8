#!/usr/bin/env python3
"""Read back one level's hand-off views with the tools that consume them."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = ["files", "withdrawn", "layout", "gds", "liberty", "timing"]
FLOW_FILES = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES", "TYPICAL_LIB_FILES", "FAST_LIB_FILES"]
# the kit's SRAMs and register files ship a LEF and no layout
NO_LAYOUT = re.compile(r"^fake(ram|regfile)\w*$")


class Failed(Exception):
    pass


def expected_views(design, views, modes, corners):
    names = [f"{design}.odb", f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_physical.v", f"{design}.spef"]
    names += [f"{design}_{corner}.lib" for corner in corners]
    names += [f"{design}_{mode}.sdc" for mode in modes]
    return [views / name for name in names]


def read_flow_files(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match and match.group(1) in FLOW_FILES:
            found[match.group(1)] = match.group(2).split()
    missing = [name for name in FLOW_FILES if name not in found]
    if missing:
        raise Failed(f"{path} gives no {', '.join(missing)}")
    return found


# a hardened block is linked from its own hand-off views, never from the flow's copy
def with_blocks(files, blocks, suffix):
    for block in blocks:
        name = f"{block.name}{suffix}"
        files = [path for path in files if Path(path).name != name] + [str(block / name)]
    return files


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **(env or {})})
    text = Path(log).read_text(errors="replace")
    return result.returncode, text


def said(text):
    return [line[len("views: "):] for line in text.splitlines() if line.startswith("views: ")]


# the tool's own complaint, or the last thing the script said before it stopped
def stopped(tool, status, log, text):
    errors = [line.strip() for line in text.splitlines() if re.search(r"\[ERROR|^Error|^views: FAIL", line)]
    lines = errors[:1] or said(text)[-1:] or ["no output"]
    return f"{tool} stopped with status {status} ({lines[0]}), see {log}"


def passed(lines):
    return [line for line in lines if line != "PASS"]


def check_files(context):
    missing = [str(path) for path in context["expected"] if not path.is_file() or path.stat().st_size == 0]
    if missing:
        raise Failed("missing or empty: " + " ".join(missing))
    return [f"{len(context['expected'])} views present"]


def check_withdrawn(context):
    files = [path for path in context["expected"] if path.suffix in (".v", ".gds", ".lef", ".lib", ".sdc")]
    log = context["work"] / "withdrawn.log"
    status, text = run([sys.executable, str(ROOT / "scripts/check_withdrawn_macro.py"), *map(str, files)], log)
    if status:
        raise Failed(f"check_withdrawn_macro.py failed, see {log}")
    return [line for line in text.splitlines() if line.startswith("PASS")]


def check_layout(context):
    design, views, flow = context["design"], context["views"], context["flow"]
    lefs = flow["TECH_LEF"] + flow["SC_LEF"] + with_blocks(flow["ADDITIONAL_LEFS"], context["blocks"], ".lef")
    env = {
        "VIEWS_DESIGN": design,
        "VIEWS_ODB": str(views / f"{design}.odb"),
        "VIEWS_TECH_LEF": flow["TECH_LEF"][0],
        "VIEWS_LEF": str(views / f"{design}.lef"),
        "VIEWS_LEFS": " ".join(lefs),
        "VIEWS_PHYSICAL": str(views / f"{design}_physical.v"),
        "VIEWS_FACTS": str(context["facts"]),
    }
    log = context["work"] / "layout.log"
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", context["threads"],
               str(ROOT / "scripts/read_views_layout.py")]
    status, text = run(command, log, env)
    lines = said(text)
    if status or not any(line.startswith("PASS") for line in lines):
        raise Failed(stopped("openroad", status, log, text))
    return passed(lines)


def check_gds(context):
    import klayout.db as kdb

    design, views = context["design"], context["views"]
    if not context["facts"].is_file():
        raise Failed("no facts from the layout check to compare with")
    facts = json.loads(context["facts"].read_text())
    layout = kdb.Layout()
    try:
        layout.read(str(views / f"{design}.gds"))
    except Exception as error:
        raise Failed(f"KLayout cannot read {design}.gds: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise Failed(f"top cells {tops}, not {design}")
    top = layout.cell(design)
    box = top.dbbox()
    die = facts["die_um"]
    if abs(box.left - die[0]) > 0.001 or abs(box.bottom - die[1]) > 0.001 or \
       abs(box.right - die[2]) > 0.001 or abs(box.top - die[3]) > 0.001:
        raise Failed(f"outline {box} differs from the die {die}")

    names = {cell.name for cell in layout.each_cell()}
    absent = sorted(set(facts["masters"]) - names)
    if absent:
        raise Failed("masters of the database with no cell in the GDS: " + " ".join(absent))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    unexpected = [name for name in empty if not NO_LAYOUT.match(name)]
    if unexpected:
        raise Failed("cells without layout: " + " ".join(unexpected))
    return [f"top cell {design}, {box.width():.3f} by {box.height():.3f} um as the die, {len(names)} cells",
            "no layout in the kit, LEF only: " + (" ".join(empty) or "none")]


def check_liberty(context):
    design, views = context["design"], context["views"]
    if not context["facts"].is_file():
        raise Failed("no facts from the layout check to compare with")
    supplies = json.loads(context["facts"].read_text())["supplies"]
    socket = context["work"] / "socket.v"
    write_socket(views / f"{design}.v", design, socket)
    lines = []
    for corner in context["corners"]:
        env = {"VIEWS_LIBERTY": str(views / f"{design}_{corner}.lib"), "VIEWS_SOCKET": str(socket),
               "VIEWS_SUPPLIES": " ".join(supplies)}
        log = context["work"] / f"liberty_{corner}.log"
        status, text = run(["sta", "-no_init", "-no_splash", "-threads", context["threads"], "-exit",
                            str(ROOT / "scripts/read_views_liberty.tcl")], log, env)
        found = said(text)
        if status or not any(line.startswith("PASS") for line in found):
            raise Failed(f"{corner}: " + stopped("sta", status, log, text))
        lines += [f"{corner}: {line}" for line in passed(found)]
    return lines


# a netlist that places the level once, port for port, as the chip would
def write_socket(netlist, design, path):
    text = netlist.read_text()
    header = re.search(r"^module\s+" + design + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Failed(f"{netlist} has no module {design}")
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        raise Failed(f"{netlist}: the port list and the declarations of {design} differ")
    lines = [f"module views_socket ({', '.join(ports)});"]
    lines += [f"  {direction} {(width or '').strip()} {name};" for direction, width, name in declarations]
    lines += [f"  {design} u_block ({', '.join(f'.{name}({name})' for name in ports)});", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def check_timing(context):
    design, views, flow = context["design"], context["views"], context["flow"]
    env = {
        "VIEWS_DESIGN": design,
        "VIEWS_NETLIST": str(views / f"{design}.v"),
        "VIEWS_SPEF": str(views / f"{design}.spef"),
        "VIEWS_CORNERS": " ".join(context["corners"]),
    }
    for corner in context["corners"]:
        libs = with_blocks(flow[f"{corner.upper()}_LIB_FILES"], context["blocks"], f"_{corner}.lib")
        env[f"VIEWS_LIBS_{corner}"] = " ".join(libs)
    lines = []
    for mode in context["modes"]:
        env.update({"VIEWS_SDC": str(views / f"{design}_{mode}.sdc"), "SIGNOFF_MODE": mode})
        log = context["work"] / f"timing_{mode}.log"
        status, text = run(["sta", "-no_init", "-no_splash", "-threads", context["threads"], "-exit",
                            str(ROOT / "scripts/read_views_timing.tcl")], log, env)
        found = said(text)
        if status or not any(line.startswith("PASS") for line in found):
            raise Failed(f"{mode}: " + stopped("sta", status, log, text))
        lines += [f"{mode}: {line}" for line in passed(found)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--config", type=Path, help="sign-off configuration, signoff/DESIGN.toml by default")
    parser.add_argument("--flow-files", type=Path, help="the flow's print of its LEF and Liberty lists")
    parser.add_argument("--block", action="append", default=[], type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--threads", default="2")
    parser.add_argument("--only", default=",".join(CHECKS))
    args = parser.parse_args()

    config = args.config or ROOT / "signoff" / f"{args.design}.toml"
    flow_files = args.flow_files or args.work.parent / "flow_files.txt"
    args.work.mkdir(parents=True, exist_ok=True)
    context = {
        "design": args.design,
        "views": args.views,
        "work": args.work,
        "blocks": args.block,
        "corners": args.corners,
        "threads": args.threads,
        "facts": args.work / "layout.json",
    }

    failed = []
    try:
        context["modes"] = [mode["name"] for mode in tomllib.loads(config.read_text())["mode"]]
        context["flow"] = read_flow_files(flow_files)
    except (OSError, KeyError, tomllib.TOMLDecodeError, Failed) as error:
        print(f"read_views: {args.design} setup FAIL {error}")
        return 1
    context["expected"] = expected_views(args.design, args.views, context["modes"], args.corners)
    if "layout" in args.only.split(",") and context["facts"].exists():
        context["facts"].unlink()

    for name in args.only.split(","):
        if name not in CHECKS:
            print(f"read_views: unknown check {name}")
            return 1
        try:
            lines = globals()[f"check_{name}"](context)
        except Exception as error:
            failed.append(name)
            print(f"read_views: {args.design} {name} FAIL {error}")
            continue
        print(f"read_views: {args.design} {name} PASS")
        for line in lines:
            print(f"  {line}")

    if failed:
        print(f"read_views: {args.design} FAIL in {' '.join(failed)}")
        return 1
    print(f"read_views: {args.design} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
