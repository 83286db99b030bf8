# run as: openroad -python -exit scripts/layout_picture.py DESIGN.odb PICTURE.png [WIDTH [X0 Y0 X1 Y1]]
# the optional window, in um, draws only that part of the die; clock tree and trunk cells
# (names starting clock or clkbuf) take a color of their own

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

    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), COLORS["core"])
    for inst in block.getInsts():
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "block" if master.getName().startswith("pme_") else "macro"
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS[kind])
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["edge"], outline=True)
        elif master.getType() == "CORE":
            kind = "flop" if master.isSequential() else "cell"
            if inst.getName().startswith(("clock", "clkbuf")):
                kind = "clock"
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS[kind])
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
