# run as: openroad -python -exit scripts/layout_picture.py DESIGN.odb PICTURE.png [WIDTH [X0 Y0 X1 Y1]]
#   [--block BLOCK.odb]
# the optional window, in um, draws only that part of the die; clock tree and trunk cells
# (names starting clock or clkbuf) take a color of their own; with --block, every instance of
# that hardened block is drawn with the block's own cells and macros

import struct
import sys
import zlib
from pathlib import Path

import odb

COLORS = {
    "background": (255, 255, 255),
    "core": (238, 238, 238),
    "cell": (90, 140, 200),
    "flop": (40, 80, 150),
    "macro": (200, 120, 60),
    "block": (150, 190, 120),
    "pin": (200, 30, 30),
    "clock": (230, 180, 0),
    "edge": (0, 0, 0),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    inner = None
    if "--block" in sys.argv:
        index = sys.argv.index("--block")
        if index + 1 >= len(sys.argv) or not Path(sys.argv[index + 1]).is_file():
            sys.exit("layout_picture: --block needs the block's database")
        inner_db = odb.dbDatabase.create()
        odb.read_db(inner_db, sys.argv[index + 1])
        inner = inner_db.getChip().getBlock()
        del sys.argv[index:index + 2]
    if len(sys.argv) < 3 or not Path(sys.argv[1]).is_file():
        sys.exit("layout_picture: give a database and a picture name")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    if len(sys.argv) > 4:
        if len(sys.argv) != 8:
            sys.exit("layout_picture: a window takes four figures, X0 Y0 X1 Y1 in um")
        unit = block.getDbUnitsPerMicron()
        x0, y0, x1, y1 = (int(float(value) * unit) for value in sys.argv[4:8])
        if not (die.xMin() <= x0 < x1 <= die.xMax() and die.yMin() <= y0 < y1 <= die.yMax()):
            sys.exit("layout_picture: the window lies outside the die")
        die = odb.Rect(x0, y0, x1, y1)
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(COLORS["background"] * (width * height))

    def fill(x0, y0, x1, y1, color, outline=False):
        left = max(0, int((x0 - die.xMin()) * scale))
        right = min(width - 1, int((x1 - die.xMin()) * scale))
        bottom = max(0, int((y0 - die.yMin()) * scale))
        top = min(height - 1, int((y1 - die.yMin()) * scale))
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            for x in range(left, right + 1):
                if outline and left < x < right and bottom < y < top:
                    continue
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(color)

    def draw_cell(inst, box, place):
        master = inst.getMaster()
        x0, y0, x1, y1 = place(box)
        if master.isBlock():
            kind = "block" if master.getName().startswith("pme_") else "macro"
            fill(x0, y0, x1, y1, COLORS[kind])
            fill(x0, y0, x1, y1, COLORS["edge"], outline=True)
        elif master.getType() == "CORE":
            kind = "flop" if master.isSequential() else "cell"
            if inst.getName().startswith(("clock", "clkbuf")):
                kind = "clock"
            fill(x0, y0, x1, y1, COLORS[kind])

    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), COLORS["core"])
    if inner is not None:
        drawn = 0
        for inst in block.getInsts():
            if inst.getMaster().getName() != inner.getName():
                continue
            box = inst.getBBox()
            orient = inst.getOrient()
            if orient not in ("R0", "MX"):
                sys.exit(f"layout_picture: {inst.getName()} is {orient}, not R0 or MX")

            def place(rect, box=box, orient=orient):
                if orient == "R0":
                    return (box.xMin() + rect.xMin(), box.yMin() + rect.yMin(),
                            box.xMin() + rect.xMax(), box.yMin() + rect.yMax())
                return (box.xMin() + rect.xMin(), box.yMax() - rect.yMax(),
                        box.xMin() + rect.xMax(), box.yMax() - rect.yMin())

            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["core"])
            for cell in inner.getInsts():
                if cell.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
                    draw_cell(cell, cell.getBBox(), place)
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["edge"], outline=True)
            drawn += 1
        if not drawn:
            sys.exit(f"layout_picture: no instance of {inner.getName()}")
    for inst in block.getInsts():
        if inner is not None and inst.getMaster().getName() == inner.getName():
            continue
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        draw_cell(inst, inst.getBBox(), lambda rect: (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = term.getBBox()
        grow = int(2 / scale)
        fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, COLORS["pin"])
    fill(die.xMin(), die.yMin(), die.xMax(), die.yMax(), COLORS["edge"], outline=True)
    write_png(sys.argv[2], width, height, pixels)
    print(f"layout_picture: {sys.argv[2]} ({width} by {height})")


if __name__ == "__main__":
    main()
