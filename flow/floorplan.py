# run as: openroad -python -exit flow/floorplan.py --level pme_slice --db 1_synth.odb --out DIR

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

import odb

ROW = 0.27
SITE = 0.054
# rows and M4 tracks (0.048 um from 0.012) meet every 2.16 um
TRACK_ROW = 2.16
MACRO_HALO = 1.08
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
FLOP_NAME = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

SLICE_UTILIZATION = 0.52
# 376 rows, which makes the block about 1.5:1 once four slices are stacked
SLICE_CORE_HEIGHT = 101.52
# core widths of the outlines fixed at RTL freeze; the area estimates below only check them
SLICE_CORE_WIDTH = 208.872
TOP_CORE_WIDTH = 277.992
TOP_UTILIZATION = 0.50
SLICE_MARGIN_X = 1.08
SLICE_MARGIN_Y = 0.54
PIN_BAND = 10.0
NODE_CHANNEL = 16.0
TOP_MARGIN = 1.08
SLICE_CHANNEL = 2.7
SLICE_GRID = 0.432
SLICE_GAP = 1.08
CONTEXT_CHANNEL = 8.0
STAGE_BAND = 17.0
BUMP_PITCH = 40.0
BUMP_PAD = 16.0


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def down(value, step):
    return math.floor(round(value / step, 6)) * step


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.db.getTech().getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def size(self, master):
        return self.um(master.getWidth()), self.um(master.getHeight())

    def master(self, name):
        found = self.db.findMaster(name)
        if found is None:
            sys.exit(f"floorplan: master {name} is not loaded")
        return found

    def macros(self, master_pattern, name_pattern="*"):
        found = [inst for inst in self.block.getInsts()
                 if inst.getMaster().isBlock()
                 and fnmatch.fnmatch(inst.getMaster().getName(), master_pattern)
                 and fnmatch.fnmatch(inst.getName(), name_pattern)]
        return sorted(found, key=lambda inst: natural_key(inst.getName()))

    def ports(self, pattern):
        found = [term for term in self.block.getBTerms()
                 if term.getSigType() not in ("POWER", "GROUND")
                 and fnmatch.fnmatch(term.getName(), pattern)]
        return sorted(found, key=lambda term: natural_key(term.getName()))

    def areas(self):
        """Standard-cell area with every flop counted as its scan twin, and macro area."""
        width, height = self.size(self.master(SCAN_FLOP))
        scan_area = width * height
        cells = 0.0
        macros = 0.0
        flops = 0
        count = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            width, height = self.size(master)
            if master.isBlock():
                macros += width * height
                continue
            count += 1
            if FLOP_NAME.match(master.getName()):
                flops += 1
                cells += max(width * height, scan_area)
            else:
                cells += width * height
        return cells, macros, count, flops


class Plan:
    def __init__(self, design):
        self.design = design
        self.macro_lines = []
        self.pin_lines = []
        self.blockage_lines = []
        self.placed = []

    def place(self, inst, x, y, orientation, on_tracks=True, keepout=False):
        # on the site and row grid, or the rows cut around the macro end off their sites
        x0, y0 = self.outline[2][0], self.outline[2][1]
        x = x0 + down(x - x0, SITE)
        y = y0 + down(y - y0, ROW)
        width, height = self.design.size(inst.getMaster())
        # an sram's pins are 24 nm squares on M4, which the detailed router cannot
        # reach off the track grid, so the macro moves up (or down at the north edge)
        if on_tracks:
            y = up(y, TRACK_ROW)
            if y + height > self.outline[2][3]:
                y -= TRACK_ROW
        name = inst.getName()
        self.macro_lines.append(
            f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
            f"-orientation {orientation} -exact")
        self.placed.append((inst.getName(), x, y, width, height, orientation))
        if keepout:
            self.pin_side_keepout(inst, x, y, orientation)

    def pin_group(self, edge, start, end, terms, order=True):
        names = " ".join("{" + term.getName() + "}" for term in terms)
        self.pin_lines.append(
            f"set_io_pin_constraint -region {edge}:{start:.3f}-{end:.3f} -pin_names {{{names}}}")
        if order and len(terms) > 1:
            self.pin_lines.append(
                f"set_io_pin_constraint -group -order -pin_names {{{names}}}")

    # M5 takes only the widths of its width table (0.024, 0.12, ...), and a wider pin
    # leaves the router no access point
    def pin_at(self, term, layer, x, y):
        self.pin_lines.append(
            f"place_pin -pin_name {{{term.getName()}}} -layer {layer} "
            f"-location {{{x:.3f} {y:.3f}}} -pin_size {{0.024 0.192}} -force_to_die_boundary")

    def partial_blockage(self, x0, y0, x1, y1, density):
        self.blockage_lines.append(
            f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} "
            f"-max_density {density}")

    def soft_blockage(self, x0, y0, x1, y1):
        self.blockage_lines.append(
            f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} -soft")

    def pin_side_keepout(self, inst, x, y, orientation, depth=3.0):
        """Half-density strip in front of a macro's pin edge, for hold buffers."""
        width, height = self.design.size(inst.getMaster())
        if orientation in ("R0", "MX"):
            self.partial_blockage(x - depth - MACRO_HALO, y, x - MACRO_HALO, y + height, 50)
        else:
            self.partial_blockage(x + width + MACRO_HALO, y, x + width + MACRO_HALO + depth,
                                  y + height, 50)


def claim_ports(design, groups, rest_allowed=()):
    """Ports by group; every signal port must land in exactly one group."""
    claimed = {}
    for label, patterns in groups:
        terms = []
        for pattern in patterns:
            terms += [term for term in design.ports(pattern) if term.getName() not in claimed]
            for term in terms:
                claimed[term.getName()] = label
        yield label, sorted(set(terms), key=lambda term: natural_key(term.getName()))
    missing = [term.getName() for term in design.ports("*")
               if term.getName() not in claimed and term.getName() not in rest_allowed]
    if missing:
        sys.exit(f"floorplan: ports with no place: {' '.join(missing[:10])}")


def slice_plan(design):
    cells, macro_area, count, flops = design.areas()
    # low half first in each bank, so that it stands south
    node = sorted(design.macros("fakeram_256x64"),
                  key=lambda inst: (natural_key(inst.getName().rsplit("/", 1)[0]),
                                    "low" not in inst.getName().rsplit("/", 1)[-1]))
    staging = design.macros("fakeregfile_128x64")
    class_maps = design.macros("fakeram_32x46")
    roots = design.macros("fakeram7_256x32")
    if len(node) != 4 or len(staging) != 2 or not roots or len(class_maps) != 2 * len(roots):
        sys.exit(f"floorplan: unexpected slice macros: {len(node)} node, {len(staging)} staging, "
                 f"{len(class_maps)} class map, {len(roots)} root")
    lanes = len(roots)

    node_width, node_height = design.size(node[0].getMaster())
    stage_width, stage_height = design.size(staging[0].getMaster())
    map_width, map_height = design.size(class_maps[0].getMaster())
    root_width, root_height = design.size(roots[0].getMaster())

    # the core is taller than the node table, to give the block its outline
    stack_height = 2 * up(node_height, ROW)
    core_height = max(SLICE_CORE_HEIGHT, stack_height)
    core_area = (cells + macro_area) / SLICE_UTILIZATION
    macro_span = (PIN_BAND + stage_width + 2 * MACRO_HALO + map_width + 20.0
                  + root_width + 2 * node_width + NODE_CHANNEL)
    estimate = up(max(core_area / core_height, macro_span), 4 * SITE)
    core_width = SLICE_CORE_WIDTH
    print(f"floorplan: slice core {core_width:.3f} um wide, {estimate:.3f} um at "
          f"{100 * SLICE_UTILIZATION:.0f}% of the measured areas")
    die_width = core_width + 2 * SLICE_MARGIN_X
    die_height = core_height + 2 * SLICE_MARGIN_Y
    x0, y0 = SLICE_MARGIN_X, SLICE_MARGIN_Y
    x1, y1 = x0 + core_width, y0 + core_height

    plan = Plan(design)
    plan.outline = (die_width, die_height, (x0, y0, x1, y1))
    plan.summary = {
        "cells": count, "flops": flops, "cell_area_scan_um2": round(cells, 1),
        "macro_area_um2": round(macro_area, 1), "core_um": (round(core_width, 3), round(core_height, 3)),
        "utilization_pct": round(100 * (cells + macro_area) / (core_width * core_height), 1),
    }

    # node banks
    # bank columns face each other across the crossbar channel, low half south,
    # centered so that the channel opens both ways
    east_x = x1 - node_width
    west_x = east_x - NODE_CHANNEL - node_width
    stack_y = y0 + down((core_height - stack_height) / 2, ROW)
    for column, (x, orientation) in enumerate(((west_x, "MY"), (east_x, "R0"))):
        bank = node[2 * column:2 * column + 2]
        for level, inst in enumerate(bank):
            y = stack_y + level * up(node_height, TRACK_ROW)
            plan.place(inst, x, y, orientation, keepout=True)

    # root tables
    # one per lane, backed against the west bank column, lane 0 south
    root_x = west_x - root_width
    for lane, inst in enumerate(roots):
        y = y0 if lane == 0 else y1 - root_height
        if lanes == 3 and lane == 1:
            y = y0 + (core_height - root_height) / 2
        plan.place(inst, root_x, y, "R0", keepout=True)

    # staging buffer
    # both halves by the west edge, pins toward the port registers
    stage_x = x0 + PIN_BAND
    middle = y0 + core_height / 2
    for half, inst in enumerate(staging):
        y = down(middle - stage_height - 1.0, ROW) if half == 0 else up(middle + 1.0, ROW)
        plan.place(inst, stage_x, y, "R0", keepout=True)

    # class maps
    # two per lane at the lane's edge of the slice, pins east toward the lane
    map_x = stage_x + stage_width + 20.0
    for lane in range(lanes):
        for position in range(2):
            inst = class_maps[2 * lane + position]
            offset = position * (map_height + 2 * MACRO_HALO)
            if lane == 0:
                y = y0 + offset
            elif lane == lanes - 1:
                y = y1 - map_height - offset
            else:
                y = middle - map_height - MACRO_HALO + offset
            y = down(y, ROW) if lane else y
            plan.place(inst, map_x, y, "MY", keepout=True)

    # signal pins on the west edge, clock at mid-width on the north edge
    groups = [("hit", ["hit_*"]), ("event", ["evt_*"]), ("context", ["ctx_*"]),
              ("segment", ["seg_*"]), ("table", ["tbl_*"]),
              ("control", ["rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"])]
    grouped = list(claim_ports(design, groups, rest_allowed=("core_clk",)))
    everything = [term for _, terms in grouped for term in terms]
    plan.pin_group("left", y0 + 1.0, y1 - 1.0, everything, order=False)
    for label, terms in grouped:
        plan.pin_lines.append("set_io_pin_constraint -group -order -pin_names {"
                              + " ".join("{" + term.getName() + "}" for term in terms) + "}")
    for term in design.ports("core_clk"):
        plan.pin_at(term, "M5", die_width / 2, die_height)
    return plan


def top_plan(design):
    cells, macro_area, count, flops = design.areas()
    slices = design.macros("pme_slice")
    if len(slices) != 4:
        sys.exit(f"floorplan: expected four slices, found {len(slices)}")
    slice_width, slice_height = design.size(slices[0].getMaster())
    slice_area = slice_width * slice_height
    top_macro_area = macro_area - 4 * slice_area

    contexts = design.macros("fakeram7_2048x39", "*context*")
    match_list = [inst for inst in design.macros("fakeram7_2048x39") if inst not in contexts]
    fifo = design.macros("fakeregfile_64x64")
    if len(contexts) != 2 or len(match_list) != 1 or len(fifo) != 1:
        sys.exit(f"floorplan: unexpected top macros: {len(contexts)} context, "
                 f"{len(match_list)} match list, {len(fifo)} report fifo")
    table_width, table_height = design.size(contexts[0].getMaster())
    fifo_width, fifo_height = design.size(fifo[0].getMaster())

    # slices in a column, channels between them
    core_height = up(4 * slice_height + 3 * SLICE_CHANNEL, ROW)
    needed = (cells + top_macro_area) / TOP_UTILIZATION
    strip = max((needed + 4 * slice_area) / core_height - slice_width,
                2 * table_width + CONTEXT_CHANNEL + STAGE_BAND)
    estimate = up(slice_width + strip, 4 * SITE)
    core_width = TOP_CORE_WIDTH
    print(f"floorplan: top core {core_width:.3f} um wide, {estimate:.3f} um at "
          f"{100 * TOP_UTILIZATION:.0f}% of the measured areas")
    die_width = core_width + 2 * TOP_MARGIN
    die_height = core_height + 2 * TOP_MARGIN
    x0, y0 = TOP_MARGIN, TOP_MARGIN
    x1, y1 = x0 + core_width, y0 + core_height

    plan = Plan(design)
    plan.outline = (die_width, die_height, (x0, y0, x1, y1))
    free = core_width * core_height - 4 * slice_area
    plan.summary = {
        "cells": count, "flops": flops, "cell_area_scan_um2": round(cells, 1),
        "macro_area_um2": round(top_macro_area, 1), "core_um": (round(core_width, 3), round(core_height, 3)),
        "strip_um": round(core_width - slice_width, 3),
        "utilization_pct": round(100 * (cells + top_macro_area) / free, 1),
    }

    # slices
    # flush east, pins west; 1 and 3 mirrored so that each pair's clock pins meet
    # the slice's own M5 tracks must fall on the top's, or its clock pin on M5 has no access
    # point, so its origin is on both the site grid and the 0.048 um track pitch
    slice_x = down(x1 - slice_width, SLICE_GRID)
    # each slice's origin stands on a multiple of 2.16 um, where the rows meet the M4 tracks, so
    # that its west pins lie on the top's tracks in either orientation; a pin off them next to
    # the top's supply straps had no access point
    below = None
    for index, inst in enumerate(slices):
        y = up(y0 if below is None else below + SLICE_GAP, TRACK_ROW)
        plan.place(inst, slice_x, y, "MX" if index % 2 else "R0", on_tracks=False)
        if below is not None:
            plan.soft_blockage(slice_x, below, x1, y)
        else:
            plan.soft_blockage(slice_x, y0, x1, y)
        below = y + slice_height
    # the band above the last slice holds only the clock port's buffer
    plan.soft_blockage(slice_x, below, x1, y1)

    # flow-context tables
    # north half, pins facing each other across the arbiter channel
    context_y = y1 - table_height
    plan.place(contexts[0], x0, context_y, "MY")
    plan.place(contexts[1], x0 + table_width + CONTEXT_CHANNEL, context_y, "R0")

    # match list and report fifo
    # south half; the list faces the expander, the fifo faces the report pins
    list_x = x0 + table_width + CONTEXT_CHANNEL
    plan.place(match_list[0], list_x, y0, "R0", keepout=True)
    fifo_x = x0 + PIN_BAND
    fifo_y = down(y0 + core_height / 2 - fifo_height - 12.0, ROW)
    plan.place(fifo[0], fifo_x, fifo_y, "R0", keepout=True)

    # ingress and reports mid-west, apb and test south, clock at the northeast corner
    middle = die_height / 2
    ingress = design.ports("in_*")
    reports = design.ports("rpt_*")
    plan.pin_group("left", middle - 45.0, middle + 5.0, ingress)
    plan.pin_group("left", middle + 5.0, middle + 30.0, reports)
    south = [("apb", ["apb_p*"]), ("apb_control", ["apb_clk", "apb_rst_n", "core_rst_n"]),
             ("test", ["test_mode", "scan_en"]), ("scan_in", ["scan_in*"]),
             ("scan_out", ["scan_out*"])]
    grouped = list(claim_ports(design, [("ingress", ["in_*"]), ("reports", ["rpt_*"])] + south,
                               rest_allowed=("core_clk",)))
    # south pins only along the strip: under the slices the band below slice 0 has no
    # horizontal track free, and the nets of pins there overflowed across slice 0
    position = 4.0
    span = (slice_x - MACRO_HALO - 2.0 - position) / sum(len(terms) for label, terms in grouped[2:])
    for label, terms in grouped[2:]:
        length = span * len(terms)
        plan.pin_group("bottom", position, position + length, terms)
        position += length
    for term in design.ports("core_clk"):
        plan.pin_at(term, "M5", die_width - 2.0, die_height)
    return plan


def write_plan(plan, out):
    out.mkdir(parents=True, exist_ok=True)
    die_width, die_height, core = plan.outline
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
    (out / "macros.tcl").write_text("\n".join(plan.macro_lines) + "\n")
    # the constraints stay in the database, so the placement step places the pins again by connectivity
    (out / "pin_constraints.tcl").write_text("\n".join(plan.pin_lines) + "\n")
    (out / "pins.tcl").write_text(
        f"source {out.resolve() / 'pin_constraints.tcl'}\n"
        "place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks\n")
    (out / "blockages.tcl").write_text("\n".join(plan.blockage_lines) + "\n")
    rows = ["instance,x,y,width,height,orientation"]
    rows += [f"{name},{x:.3f},{y:.3f},{width:.3f},{height:.3f},{orientation}"
             for name, x, y, width, height, orientation in plan.placed]
    (out / "macros.csv").write_text("\n".join(rows) + "\n")
    summary = "\n".join(f"{key} = {value}" for key, value in plan.summary.items())
    (out / "summary.txt").write_text(summary + "\n")
    print(summary)


def write_bumps(design, out):
    """Feed points under a bump of each rail every 40 um, on the M9 straps under the pad."""
    straps = {"VDD": [], "VSS": []}
    for net in design.block.getNets():
        if net.getName() not in straps:
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M9":
                    continue
                straps[net.getName()].append(
                    (design.um(box.xMin()), design.um(box.xMax()),
                     design.um(box.yMin()), design.um(box.yMax())))
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("floorplan: no M9 straps to feed")
    die = design.block.getDieArea()
    width, height = design.um(die.xMax()), design.um(die.yMax())
    lines = []
    for index, net in enumerate(("VDD", "VSS")):
        shift = index * BUMP_PITCH / 2
        points = []
        y = BUMP_PITCH / 4 + shift
        while y < height:
            x = BUMP_PITCH / 4 + shift
            while x < width:
                for x_min, x_max, y_min, y_max in straps[net]:
                    center = (x_min + x_max) / 2
                    if abs(center - x) > BUMP_PAD / 2:
                        continue
                    for dy in (-BUMP_PAD / 2 + 1, 0.0, BUMP_PAD / 2 - 1):
                        if y_min <= y + dy <= y_max:
                            points.append(f'["M9", {center:.3f}, {y + dy:.3f}]')
                x += BUMP_PITCH
            y += BUMP_PITCH
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    out.mkdir(parents=True, exist_ok=True)
    (out / "bumps.toml").write_text("\n".join(lines) + "\n")
    print(f"bumps: {sum(line.count('M9') for line in lines)} feed points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("pme_slice", "pme_top"), required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bumps", action="store_true")
    args = parser.parse_args()

    if not Path(args.db).is_file():
        sys.exit(f"floorplan: cannot read {args.db}")
    design = Design(args.db)
    if args.bumps:
        write_bumps(design, Path(args.out))
        return
    plan = slice_plan(design) if args.level == "pme_slice" else top_plan(design)
    write_plan(plan, Path(args.out))


if __name__ == "__main__":
    main()
