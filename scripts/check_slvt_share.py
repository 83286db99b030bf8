#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of mapped netlists; fails above the limit."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL|SRAM))\s+\S+\s*\(", re.M)
FILLERS = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.I)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    options = parser.parse_args()

    failed = False
    for path in options.netlists:
        if not path.is_file():
            print(f"check_slvt_share: {path} does not exist")
            failed = True
            continue
        cells = [name for name in CELL.findall(path.read_text(errors="replace")) if not FILLERS.match(name)]
        if not cells:
            print(f"check_slvt_share: {path} holds no ASAP7 cell")
            failed = True
            continue
        slvt = sum(name.endswith("_SL") for name in cells)
        share = 100.0 * slvt / len(cells)
        verdict = "PASS" if share <= options.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {path}: {slvt} of {len(cells)} cells SLVT, {share:.1f}% (limit {options.limit:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
