#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("estimated", type=Path, help="arrivals at the tree step (placement estimate)")
parser.add_argument("extracted", type=Path, help="arrivals on the final database (extracted)")
parser.add_argument("--clock-uncertainty", type=float, default=8.0)
args = parser.parse_args()


def read(path):
    if not path.is_file():
        sys.exit(f"sram hold uncertainty: {path} is missing")
    rows = {}
    with path.open() as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                rows[row["clock_pin"]] = (float(row["clock_late_ps"]), float(row["launch_early_ps"]),
                                          row["launch_flop"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"sram hold uncertainty: unreadable line in {path}: {row}")
    if not rows:
        sys.exit(f"sram hold uncertainty: {path} has no SRAM clock pin")
    return rows


estimated = read(args.estimated)
extracted = read(args.extracted)
if estimated.keys() != extracted.keys():
    sys.exit("sram hold uncertainty: the two files name different SRAM clock pins")

# a pin's hold gets worse by what its capture clock gained on its earliest launch
worst = None
print(f"{'SRAM clock pin':48} {'capture':>8} {'launch':>8} {'error':>7}")
for pin in sorted(estimated):
    capture = extracted[pin][0] - estimated[pin][0]
    launch = extracted[pin][1] - estimated[pin][1]
    error = capture - launch
    print(f"{pin:48} {capture:8.1f} {launch:8.1f} {error:7.1f}")
    if worst is None or error > worst:
        worst = error

margin = max(0.0, worst)
print(f"worst estimate error at an SRAM clock pin: {worst:.1f} ps")
print(f"hold uncertainty for the SRAM clock pins: {math.ceil(args.clock_uncertainty + margin)} ps")
