#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "port_paths.tcl"


def fail(message):
    sys.exit(f"port paths: {message}")


def main():
    parser = argparse.ArgumentParser(description="Paths from the top's input ports and the clock arrival of its "
                                                 "port flip-flops, through the slices' views.")
    parser.add_argument("build", type=Path, help="the build folder, such as build")
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--variant", default="eco")
    parser.add_argument("--spef", type=Path, help="default the variant's 6_final.spef")
    parser.add_argument("--from", dest="ports", default="", help="input ports, with commas between them")
    parser.add_argument("--clocks", default="", help="flip-flops whose clock paths are reported")
    parser.add_argument("--shown", type=int, default=12, help="port flip-flops listed, farthest from the mean first")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    results = build / "pme_top" / "results" / "asap7" / "pme_top" / arguments.variant
    view = {"slow": "slow", "fast": "fast"}[arguments.corner]
    inputs = {
        "netlist": results / "6_final.v",
        "parasitics": (arguments.spef or results / "6_final.spef").resolve(),
        "constraints": build.parent / "flow" / "pme_top" / "func.sdc",
        "slice view": build / "pme_slice" / "abstract" / f"pme_slice_{view}.lib",
        "platform": build / "platform" / "asap7" / "lib" / "NLDM",
    }
    for name, path in inputs.items():
        if not path.exists():
            fail(f"missing {name} {path}")
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # the functional constraints as sign-off reads them
    environment = dict(os.environ, SIGNOFF_MODE="func", PORTS_CORNER=arguments.corner,
                       PORTS_PLATFORM=str(build / "platform" / "asap7"), PORTS_NETLIST=str(inputs["netlist"]),
                       PORTS_SPEF=str(inputs["parasitics"]), PORTS_SDC=str(inputs["constraints"]),
                       PORTS_SLICE_LIB=str(inputs["slice view"]), PORTS_FROM=arguments.ports,
                       PORTS_CLOCKS=arguments.clocks)
    log_path = out / f"{arguments.corner}.log"
    with open(log_path, "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    lines = log_path.read_text(errors="replace").splitlines()
    stops = [line for line in lines if line.startswith("PORTS stop")]
    if stops:
        fail(f"{stops[0][11:]} (log {log_path})")
    if status or "PORTS done" not in lines:
        fail(f"sta ended with status {status} before the end (log {log_path})")

    # reports
    reports = []
    keep = False
    for line in lines:
        if line in ("PORTS path end", "PORTS clock end"):
            keep = False
        elif line.startswith(("PORTS path ", "PORTS clock ")):
            reports.append(f"== {line[6:]}")
            keep = True
        elif keep:
            if line.strip() == "No paths found.":
                fail(f"no path for {reports[-1][3:]} (log {log_path})")
            reports.append(line)
    (out / f"{arguments.corner}_paths.txt").write_text("\n".join(reports) + "\n")

    mean = next((line.split() for line in lines if line.startswith("PORTS mean")), None)
    registers = [line.split() for line in lines if line.startswith("PORTS register")]
    if not mean or not registers:
        fail(f"no mean arrival or no port flip-flop in {log_path}")
    average = float(mean[2])
    rows = sorted(((float(words[3]) - average, words[2], words[4]) for words in registers),
                  key=lambda row: -abs(row[0]))
    print(f"{arguments.corner}: mean core_clk arrival {average:.1f} ps over {mean[4]} flip-flops, "
          f"{len(rows)} port flip-flops")
    for offset, name, leaf in rows[:arguments.shown]:
        print(f"  {offset:+7.1f}  {name}  ({leaf})")
    print(f"paths in {out / (arguments.corner + '_paths.txt')}")


if __name__ == "__main__":
    main()
