#!/usr/bin/env python3
"""Fail when a netlist or GDS names the withdrawn SRAM macro.

Usage: check_withdrawn_macro.py PATH...  (files, or folders searched for
*.v, *.gds and *.gds.gz)
"""

import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
NETLIST_SUFFIXES = (".v", ".sv")
GDS_SUFFIXES = (".gds", ".gds.gz", ".gds2")


def gds_cell_names(path):
    try:
        import klayout.db as kdb
    except ImportError:
        kdb = None
    if kdb is not None:
        layout = kdb.Layout()
        layout.read(str(path))
        return [cell.name for cell in layout.each_cell()]
    import gdstk
    library = gdstk.read_gds(str(path))
    return [cell.name for cell in library.cells]


def netlist_hits(path):
    opener = gzip.open if path.suffix == ".gz" else open
    pattern = re.compile(r"\b" + WITHDRAWN + r"\b")
    hits = []
    with opener(path, "rt", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("//", 1)[0]
            if pattern.search(code):
                hits.append(f"{path}:{number}: {line.strip()}")
    return hits


def collect(arguments):
    files = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            for candidate in sorted(path.rglob("*")):
                if candidate.is_file() and candidate.name.endswith(NETLIST_SUFFIXES + GDS_SUFFIXES):
                    files.append(candidate)
        elif path.is_file():
            files.append(path)
        else:
            print(f"check_withdrawn_macro: {argument} does not exist", file=sys.stderr)
            sys.exit(1)
    return files


def main(arguments):
    files = collect(arguments)
    if not files:
        print("check_withdrawn_macro: no netlist or GDS to read", file=sys.stderr)
        return 1

    hits = []
    for path in files:
        if path.name.endswith(GDS_SUFFIXES):
            try:
                names = gds_cell_names(path)
            except Exception as error:
                print(f"check_withdrawn_macro: cannot read {path}: {error}", file=sys.stderr)
                return 1
            hits += [f"{path}: cell {name}" for name in names if WITHDRAWN in name]
        else:
            hits += netlist_hits(path)
        print(f"read {path}")

    if hits:
        print("\n".join(hits))
        print(f"FAIL: {WITHDRAWN} found in {len(hits)} place(s)")
        return 1
    print(f"PASS: {WITHDRAWN} in none of {len(files)} file(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
