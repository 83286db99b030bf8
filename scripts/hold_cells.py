#!/usr/bin/env python3
import argparse
import csv
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_cells.tcl"
CLASSES = ["scan input", "SRAM input", "data input", "slice input", "output port", "other"]
CAUSES = ["different leaves", "same leaf", "input port", "slice output"]


def fail(message):
    sys.exit(f"hold cells: {message}")


def endpoint_class(pin, master):
    if master == "port":
        return "output port"
    if master.startswith(("fakeram", "fakeregfile")):
        return "SRAM input"
    if master == "pme_slice":
        return "slice input"
    name = pin.rsplit("/", 1)[-1]
    if name == "SI":
        return "scan input"
    if name == "D":
        return "data input"
    return "other"


def cause_of(launch, capture, start_master):
    if launch.startswith("port:"):
        return "input port"
    if start_master == "pme_slice":
        return "slice output"
    return "same leaf" if launch == capture else "different leaves"


def run(arguments, environment, log_path):
    command = ["openroad", "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = Path(log_path).read_text(errors="replace").splitlines()
    stops = [line for line in lines if line.startswith("HOLD stop")]
    if stops:
        fail(f"{stops[0][10:]} (log {log_path})")
    if status or "HOLD done" not in lines:
        fail(f"openroad ended with status {status} before the end (log {log_path})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed level, by endpoint and by cause.")
    parser.add_argument("build", type=Path, help="the build folder, such as build")
    parser.add_argument("--level", choices=["pme_slice", "pme_top"], required=True)
    parser.add_argument("--variant", default="eco")
    parser.add_argument("--spef", type=Path, help="fast-corner parasitics; default the variant's 6_final.spef")
    parser.add_argument("--sdc", type=Path, help="default flow/LEVEL/func.sdc of the build's checkout")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--samples", type=int, default=2, help="paths reported for each endpoint class and cause")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--uncertainty", type=float, default=8.0, help="hold uncertainty of the constraints, ps")
    parser.add_argument("--margin", type=float, default=15.0, help="the flow's hold repair margin, ps")
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    results = build / arguments.level / "results" / "asap7" / arguments.level / arguments.variant
    inputs = {
        "database": results / "6_final.odb",
        "parasitics": (arguments.spef or results / "6_final.spef").resolve(),
        "constraints": (arguments.sdc or build.parent / "flow" / arguments.level / "func.sdc").resolve(),
        "platform": build / "platform" / "asap7" / "lib" / "NLDM",
    }
    slice_lib = build / "pme_slice" / "abstract" / "pme_slice_fast.lib"
    if arguments.level == "pme_top":
        inputs["slice view"] = slice_lib
    for name, path in inputs.items():
        if not path.exists():
            fail(f"missing {name} {path}")
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    environment = dict(os.environ, HOLD_PLATFORM=str(build / "platform" / "asap7"), HOLD_ODB=str(inputs["database"]),
                       HOLD_SDC=str(inputs["constraints"]), HOLD_SPEF=str(inputs["parasitics"]),
                       HOLD_SLICE_LIB=str(slice_lib) if arguments.level == "pme_top" else "")
    environment.pop("SIGNOFF_MODE", None)
    environment.pop("HOLD_SAMPLES", None)
    lines = run(arguments, environment, out / "hold_cells.log")

    # the session's lines
    endpoints = {}
    buffers = {}
    summary = {}
    for line in lines:
        words = line.split()
        if not words or words[0] != "HOLD":
            continue
        if words[1] == "buffers":
            summary = {"buffers": int(words[2]), "named_other": int(words[4]), "cells": int(words[6])}
        elif words[1] == "endpoint":
            if len(words) != 14:
                fail(f"unparsed line: {line[:100]}")
            pin, master, start, start_master = words[2:6]
            slack, margin, launch_at, required, delay = map(float, words[6:11])
            launch, capture = words[12], words[13]
            endpoints[pin] = {
                "pin": pin, "master": master, "start": start, "slack": slack, "margin": margin,
                "launch_at": launch_at, "capture_at": required - margin - arguments.uncertainty, "buffer_delay": delay,
                "bare_slack": slack - delay,
                "buffers_on_path": int(words[11]), "launch": launch, "capture": capture,
                "class": endpoint_class(pin, master), "cause": cause_of(launch, capture, start_master),
            }
        elif words[1] == "buffer":
            if len(words) not in (5, 6) or words[4] not in ("path", "cone") or (len(words) == 5 and words[4] == "path"):
                fail(f"unparsed line: {line[:100]}")
            buffers[words[2]] = {"master": words[3], "how": words[4], "ends": words[5].split(",") if len(words) == 6 else []}
        elif words[1] == "named":
            print(f"note: {words[2]} is named as a hold buffer but is a {words[3]}")
    if not summary or not buffers or not endpoints:
        fail(f"the session gave no buffers or no endpoints (log {out / 'hold_cells.log'})")
    if len(buffers) != summary["buffers"]:
        fail(f"{summary['buffers']} hold buffers found but {len(buffers)} classified")

    # each buffer belongs to the endpoint of the worst path through it, else to its cone's class
    counts = {}
    masters = {}
    for name, buffer in buffers.items():
        if buffer["how"] == "path":
            end = endpoints.get(buffer["ends"][0])
            if end is None:
                fail(f"{name} lies on a path to {buffer['ends'][0]}, which has no endpoint line")
            key = (end["class"], end["cause"])
        else:
            classes = {endpoints[pin]["class"] if pin in endpoints else "other" for pin in buffer["ends"]}
            key = (classes.pop() if len(classes) == 1 else "other", "on no worst path")
            if not buffer["ends"]:
                key = ("other", "drives no endpoint")
        counts[key] = counts.get(key, 0) + 1
        masters[buffer["master"]] = masters.get(buffer["master"], 0) + 1

    served = {}
    for name, buffer in buffers.items():
        if buffer["how"] == "path":
            served.setdefault(buffer["ends"][0], []).append(name)

    total = len(buffers)
    print(f"{arguments.level} {arguments.variant}: {total} hold buffers of {summary['cells']} cells "
          f"({100 * total / summary['cells']:.1f}%), {len(served)} endpoints served")
    print("masters: " + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())))
    print()
    print(f"{'endpoint':<14}{'cause':<18}{'buffers':>8}{'share':>7}{'ends':>6}{'slack':>7}{'hold':>6}"
          f"{'skew':>7}{'buffer':>8}{'bare':>7}{'<0':>6}{'<margin':>8}")
    causes = CAUSES + ["on no worst path", "drives no endpoint"]
    for kind in CLASSES:
        for cause in causes:
            number = counts.get((kind, cause), 0)
            if not number:
                continue
            ends = [endpoints[pin] for pin in served if endpoints[pin]["class"] == kind and endpoints[pin]["cause"] == cause]
            line = f"{kind:<14}{cause:<18}{number:>8}{100 * number / total:>6.1f}%{len(ends) or '':>6}"
            if ends:
                mean = {field: statistics.mean(end[field] for end in ends)
                        for field in ("slack", "margin", "launch_at", "capture_at", "buffer_delay", "bare_slack")}
                short = sum(len(served[end["pin"]]) for end in ends if end["bare_slack"] < 0)
                within = sum(len(served[end["pin"]]) for end in ends if 0 <= end["bare_slack"] < arguments.margin)
                # a slice output launches inside the slice, behind its view's clock-to-output arc
                skew = "-" if cause == "slice output" else f"{mean['capture_at'] - mean['launch_at']:.1f}"
                line += (f"{mean['slack']:>7.1f}{mean['margin']:>6.1f}{skew:>7}"
                         f"{mean['buffer_delay']:>8.1f}{mean['bare_slack']:>7.1f}{short:>6}{within:>8}")
            print(line)
    print(f"(means over the endpoints served, in ps: slack, library hold time, capture less launch clock arrival "
          f"with the pessimism removal, the hold buffers' delay on the path and the slack without it; then the buffers "
          f"of endpoints whose slack without them is below 0 and below the {arguments.margin:g} ps repair margin)")

    with open(out / "endpoints.csv", "w", newline="") as handle:
        table = csv.writer(handle, lineterminator="\n")
        fields = ["pin", "master", "class", "cause", "start", "slack", "margin", "launch_at", "capture_at",
                  "buffer_delay", "bare_slack", "buffers_on_path", "launch", "capture"]
        table.writerow(fields + ["buffers_owned"])
        for pin, names in sorted(served.items()):
            table.writerow([endpoints[pin][field] for field in fields] + [len(names)])

    # sample paths: the endpoint with the most buffers and a median one, for each class and cause
    samples = []
    for kind in CLASSES:
        for cause in CAUSES:
            ends = sorted((endpoints[pin] for pin in served if endpoints[pin]["class"] == kind
                           and endpoints[pin]["cause"] == cause), key=lambda end: len(served[end["pin"]]))
            if not ends:
                continue
            picked = [ends[-1], ends[len(ends) // 2]][:arguments.samples]
            for end in picked:
                if end["pin"] not in samples:
                    samples.append(end["pin"])
    if samples:
        environment["HOLD_SAMPLES"] = ",".join(samples)
        sample_lines = run(arguments, environment, out / "hold_samples.log")
        reports = []
        keep = False
        for line in sample_lines:
            if line.startswith("HOLD sample end"):
                keep = False
            elif line.startswith("HOLD sample "):
                pin = line[12:]
                reports.append(f"== {pin} ({endpoints[pin]['class']}, {endpoints[pin]['cause']}, "
                               f"{len(served[pin])} buffers)")
                keep = True
            elif keep:
                reports.append(line)
        if len([line for line in reports if line.startswith("== ")]) != len(samples):
            fail(f"not every sample path was reported (log {out / 'hold_samples.log'})")
        (out / "samples.txt").write_text("\n".join(reports) + "\n")
        print(f"\n{len(samples)} sample paths in {out / 'samples.txt'}")


if __name__ == "__main__":
    main()
