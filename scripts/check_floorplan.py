# run as: openroad -python -exit scripts/check_floorplan.py --level pme_slice --db 3_3_place_gp.odb --config flow/pme_slice/config.mk

import argparse
import re
import sys
from pathlib import Path

import odb

TARGETS = {
    "pme_slice": {"utilization": 52.0, "top_layer": "M6", "chains": 8},
    "pme_top": {"utilization": 50.0, "top_layer": "M7", "chains": 40},
}
UTILIZATION_TOLERANCE = 2.0
# slices stand where the top's rows meet its M4 tracks, on the M5 track pitch across
SLICE_GRID_X = 0.432
SLICE_GRID_Y = 2.16
ORIENTATIONS = {"R0", "MX", "MY", "R180"}
MAX_CHANNEL = 12.0
SCAN_FLOP_AREA = 1.35 * 0.27
FLOP_NAME = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
TOP_PIN_SIDES = [("in_*", "west"), ("rpt_*", "west"), ("apb_*", "south"), ("scan_*", "south"),
                 ("test_mode", "south"), ("core_rst_n", "south"), ("core_clk", "north")]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {label}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def settings(config):
    """Exported variables of a flow config and the common file that it includes."""
    values = {}
    files = [Path(config).parent.parent / "common.mk", Path(config)]
    for path in files:
        if not path.is_file():
            sys.exit(f"check_floorplan: cannot read {path}")
        for line in path.read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def boxes_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    target = TARGETS[args.level]

    if not Path(args.db).is_file():
        sys.exit(f"check_floorplan: cannot read {args.db}")
    values = settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    if db.getChip() is None:
        sys.exit(f"check_floorplan: {args.db} holds no design")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    grid = max(tech.getManufacturingGrid(), 1)
    die = block.getDieArea()
    core = block.getCoreArea()
    um = lambda value: value / dbu
    report = Report()

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    slices = [inst for inst in macros if inst.getMaster().getName() == "pme_slice"]
    if not macros:
        sys.exit("check_floorplan: the design has no macros")

    # utilization by the plan's measure
    cell_area = 0.0
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        area = um(master.getWidth()) * um(master.getHeight())
        cell_area += max(area, SCAN_FLOP_AREA) if FLOP_NAME.match(master.getName()) else area
    macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                     for inst in macros if inst not in slices)
    core_area = um(core.dx()) * um(core.dy())
    core_area -= sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in slices)
    utilization = 100 * (cell_area + macro_area) / core_area
    report.check(abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.1f}% against {target['utilization']:.0f}%")

    # macros: orientation, status, grid, inside the core, no overlap
    for inst in macros:
        box = inst.getBBox()
        x, y = inst.getLocation()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        legal = (inst.getOrient() in ORIENTATIONS and inst.isFixed()
                 and x % grid == 0 and y % grid == 0 and inside)
        report.check(legal, f"macro {inst.getName()}",
                     f"{inst.getOrient()} {inst.getPlacementStatus()} at ({um(x):.3f}, {um(y):.3f})")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            first_box, second_box = first.getBBox(), second.getBBox()
            overlap = boxes_overlap((first_box.xMin(), first_box.yMin(), first_box.xMax(), first_box.yMax()),
                                    (second_box.xMin(), second_box.yMin(), second_box.xMax(), second_box.yMax()))
            if overlap:
                report.check(False, "macro overlap", f"{first.getName()} and {second.getName()}")

    # keep-outs: no row within the flow's halo of a macro
    try:
        halo_x = float(values["MACRO_ROWS_HALO_X"])
        halo_y = float(values["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        sys.exit("check_floorplan: the flow's settings give no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
    reach_x = int(round(halo_x * dbu)) - 1
    reach_y = int(round(halo_y * dbu)) - 1
    blocked = 0
    for row in block.getRows():
        row_box = row.getBBox()
        row_rect = (row_box.xMin(), row_box.yMin(), row_box.xMax(), row_box.yMax())
        for inst in macros:
            box = inst.getBBox()
            if boxes_overlap(row_rect, (box.xMin() - reach_x, box.yMin() - reach_y,
                                        box.xMax() + reach_x, box.yMax() + reach_y)):
                blocked += 1
    report.check(blocked == 0, "macro keep-outs",
                 f"{blocked} row(s) inside a halo of {halo_x} um across and {halo_y} um up and down")

    # node banks face the crossbar channel
    nodes = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    if args.level == "pme_slice":
        pin_edges = sorted({inst.getBBox().xMax() if inst.getOrient() in ("MY", "R180") else inst.getBBox().xMin()
                            for inst in nodes})
        facing = (len(nodes) == 4 and len(pin_edges) == 2
                  and all(inst.getOrient() in ("MY", "R180") for inst in nodes
                          if inst.getBBox().xMin() < min(pin_edges)))
        report.check(facing, "node banks face their channel",
                     f"pin edges at {[round(um(edge), 3) for edge in pin_edges]}")

    # pin sides
    def side(term):
        box = term.getBBox()
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        if box.yMin() <= die.yMin():
            return "south"
        if box.yMax() >= die.yMax():
            return "north"
        return "inside"

    signals = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    wrong = []
    for term in signals:
        name = term.getName()
        if args.level == "pme_slice":
            expected = "north" if name == "core_clk" else "west"
        else:
            expected = next((where for pattern, where in TOP_PIN_SIDES
                             if re.fullmatch(pattern.replace("*", ".*"), name)), "south")
        if side(term) != expected:
            wrong.append(f"{name} on {side(term)}")
    report.check(not wrong, "pin sides", ", ".join(wrong[:5]))
    if args.level == "pme_top":
        clock = block.findBTerm("core_clk")
        near = clock is not None and die.xMax() - clock.getBBox().xMax() <= 10 * dbu
        report.check(near, "core_clk at the northeast corner")

    # routing layers
    top_layer = values.get("MAX_ROUTING_LAYER", "")
    report.check(top_layer == target["top_layer"], "top routing layer", f"{top_layer or 'unset'}")
    allowed = tech.findLayer(target["top_layer"]).getRoutingLevel()
    high = [term.getName() for term in signals for pin in term.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > allowed]
    report.check(not high, "pin layers", ", ".join(high[:5]))

    # channels between slices
    if args.level == "pme_top":
        ordered = sorted(slices, key=lambda inst: inst.getBBox().yMin())
        gaps = [um(upper.getBBox().yMin() - lower.getBBox().yMax()) for lower, upper in zip(ordered, ordered[1:])]
        report.check(len(slices) == 4 and all(0 <= gap <= MAX_CHANNEL for gap in gaps), "slice channels",
                     f"{[round(gap, 3) for gap in gaps]} um")
        flipped = [inst.getOrient() for inst in ordered]
        report.check(flipped == ["R0", "MX", "R0", "MX"], "slice orientations", " ".join(flipped))
        off_grid = [inst.getName() for inst in slices
                    if inst.getBBox().xMin() % round(SLICE_GRID_X * dbu) or inst.getBBox().yMin() % round(SLICE_GRID_Y * dbu)]
        report.check(not off_grid, "slice grid", f"{SLICE_GRID_X} by {SLICE_GRID_Y} um"
                     + (f", off it: {' '.join(off_grid)}" if off_grid else ""))

    # scan chains
    scan_in = [term for term in signals if term.getName().startswith("scan_in")]
    scan_out = [term for term in signals if term.getName().startswith("scan_out")]
    report.check(len(scan_in) == target["chains"] and len(scan_out) == target["chains"], "scan ports",
                 f"{len(scan_in)} in, {len(scan_out)} out")

    # every scan flip-flop on one chain from scan_in to scan_out, its enable on scan_en
    scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
    on_chain = set()
    for index in range(target["chains"]):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        length, through, ends = 0, False, False
        for _ in range(len(insts) + 1):
            if net is None:
                break
            if any(term.getName() == f"scan_out[{index}]" for term in net.getBTerms()):
                ends = True
                break
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            step = None
            for iterm in sorted(loads, key=lambda iterm: iterm.getMTerm().getName() != "SI"):
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                if inst.getMaster().getName().startswith("SDFH") and pin == "SI":
                    step = inst.findITerm("QN")
                    on_chain.add(inst.getName())
                    length += 1
                    break
                elif inst.getMaster().getName().startswith("BUF") and (
                        len(loads) == 1 or any(term.getName() == f"scan_out[{index}]"
                                               for term in inst.findITerm("Y").getNet().getBTerms())):
                    step = inst.findITerm("Y")
                elif inst.getMaster().getName() == "pme_slice" and len(loads) == 1:
                    step = inst.findITerm(pin.replace("scan_in", "scan_out"))
                    through = True
            net = step.getNet() if step else None
        report.check(ends and (length > 0 or through), f"scan chain {index}",
                     f"{length} flip-flops{', through a slice' if through else ''}, "
                     f"{'ends on' if ends else 'does not reach'} scan_out[{index}]")
    report.check(len(on_chain) == len(scan_flops), "scan flip-flops on chains",
                 f"{len(on_chain)} of {len(scan_flops)}")
    scan_en = block.findNet("scan_en")
    loose = [inst.getName() for inst in scan_flops
             if inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getName() != "scan_en"]
    report.check(scan_en is not None and not loose, "scan enables",
                 f"{len(loose)} flip-flop(s) not on scan_en" + (f", such as {loose[0]}" if loose else ""))

    print(f"check_floorplan: {report.failures} failure(s)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
