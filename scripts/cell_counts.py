#!/usr/bin/env python3
"""Cell counts of the routed slice and top, and of the block with four slices."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|assign|module|endmodule)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
MACROS = ("fakeram", "fakeregfile", "pme_slice")


def classify(master, name):
    if master.startswith(MACROS):
        return "macros"
    if PHYSICAL.match(master):
        return "physical"
    if master.startswith("TIE"):
        return "ties"
    # the kit's hold buffers (HB1xp67 to HB4xp67) count with the other buffers
    if master.startswith(("BUF", "HB")):
        # repair inside a kept module names its buffer under that module's path
        bare = name.lstrip("\\").rsplit("/", 1)[-1]
        if bare.startswith("hold"):
            return "hold buffers"
        if bare.startswith(("clkbuf", "clock_", "clkload", "clk_")):
            return "clock buffers"
        return "buffers"
    return "logic"


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cell counts: cannot read {path}: {error}")
    counts = {}
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"cell counts: unparsed statement in {path}: {statement[:80]}")
        kind = classify(match.group(1), match.group(2))
        counts[kind] = counts.get(kind, 0) + 1
    if not sum(counts.values()):
        sys.exit(f"cell counts: no cell in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    args = parser.parse_args()

    slice_counts = count(args.slice)
    top_counts = count(args.top)
    kinds = ["logic", "buffers", "hold buffers", "clock buffers", "ties", "macros"]
    block = {kind: top_counts.get(kind, 0) + 4 * slice_counts.get(kind, 0) for kind in kinds}
    block["macros"] -= 4
    rows = [("slice", slice_counts), ("top", top_counts), ("block", block)]
    print(f"{'level':8}" + "".join(f"{kind:>15}" for kind in kinds) + f"{'cells':>10}")
    for level, counts in rows:
        cells = sum(counts.get(kind, 0) for kind in kinds[:-1])
        print(f"{level:8}" + "".join(f"{counts.get(kind, 0):>15,}" for kind in kinds) + f"{cells:>10,}")
    print("cells: logic, buffers, hold and clock buffers and ties; macros apart; fill, tap and decap cells excluded")
    print("block: the top with its four slices counted as their cells")


if __name__ == "__main__":
    main()
