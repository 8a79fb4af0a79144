#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "pmh_top"
NETS = ("VDD", "VSS")
SUPPLY = 0.7
SCALE = 1.25
LIMIT = 0.03
BIN_UM = 2.0
DBU = 0.001
WIDTH_PX = 1160
PANEL_GAP = 14.0
MARGIN = 4.0
LABEL_UM = 3.6
LEVELS = 96

# viridis at eight even steps
COLOUR_STOPS = ("#440154", "#46327e", "#365c8d", "#277f8e", "#1fa187", "#4ac16d", "#a0da39", "#fde725")


class Failure(Exception):
    pass


def absolute(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def lines_of(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise Failure(f"{path} is empty")
    return lines


def read_map(path):
    lines = lines_of(path)
    if lines[0].strip() != "x_um,y_um,vdd_drop_mv,vss_drop_mv":
        raise Failure(f"{path}:1: unexpected header {lines[0]!r}")
    bins = {}
    for number, line in enumerate(lines[1:], start=2):
        try:
            x, y, vdd, vss = (float(field) for field in line.split(","))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
        if not all(math.isfinite(value) for value in (x, y, vdd, vss)) or x < 0 or y < 0:
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
        bins[(round(x / BIN_UM), round(y / BIN_UM))] = (vdd, vss)
    if not bins:
        raise Failure(f"{path} holds no bins")
    return bins


def read_solver(path):
    results = {}
    for number, line in enumerate(lines_of(path), start=1):
        try:
            net, watts, average, worst = line.split()
            results[net] = (float(average) * 1e3, float(worst) * 1e3)
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
    if sorted(results) != sorted(NETS):
        raise Failure(f"{path} does not hold one result for each of VDD and VSS")
    return results


def read_load(path):
    period = None
    for line in lines_of(path):
        match = re.match(r"grade \S+, clk period ([0-9.]+) ns", line)
        if match:
            period = match.group(1)
        match = re.match(r"load ([0-9.]+) mW: [0-9.]+ x \(cells ([0-9.]+) mW .*, macros ([0-9.]+) mW with (\d+) of (\d+) "
                         r"enabled\)", line)
        if match and period:
            return match.group(1), match.group(2), match.group(3), f"{match.group(4)} of {match.group(5)}", period
    raise Failure(f"{path} has no clk period and load lines")


def read_bumps(path):
    lines_of(path)
    try:
        sources = tomllib.loads(path.read_text()).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    bumps = {}
    for net in NETS:
        if not sources.get(net):
            raise Failure(f"{path} gives no source points for {net}")
        try:
            bumps[net] = [(float(x), float(y)) for layer, x, y in sources[net]]
        except (TypeError, ValueError):
            raise Failure(f"{path}: cannot parse the source points of {net}")
    return bumps


def block_size(lef):
    if not lef.is_file():
        return None
    text = lef.read_text()
    size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    if not re.search(r"\bCLASS\s+BLOCK\b", text) or not size:
        return None
    return float(size.group(1)), float(size.group(2))


def read_def(path, lef_dir):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    if path.stat().st_size == 0:
        raise Failure(f"{path} is empty")
    units = None
    die = None
    macros = []
    keepout = set()
    sizes = {}
    section = None
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    xs = [int(x) / units for x, y in points]
                    ys = [int(y) / units for x, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                fields = text.split()
                master = fields[2]
                if master not in sizes:
                    sizes[master] = block_size(lef_dir / f"{master}.lef")
                if sizes[master] is None:
                    continue
                place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if not place:
                    raise Failure(f"{path}:{number}: macro {fields[1]} is not placed")
                width, height = sizes[master]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                macros.append((fields[1].replace("\\", ""), (x, y, x + width, y + height)))
            else:
                rect = re.search(r"LAYER\s+\S+.*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if rect:
                    keepout.add(tuple(int(value) / units for value in rect.groups()))
    if units is None or die is None:
        raise Failure(f"{path} has no UNITS or DIEAREA line")
    if not macros:
        raise Failure(f"{path} places no macro with a block LEF in {lef_dir}")
    if not keepout:
        raise Failure(f"{path} has no routing blockage for the keep-out")
    return die, sorted(macros), sorted(keepout)


# shortest run of two hierarchy levels or more that names exactly one macro
def short_names(names):
    parts = {name: name.split(".") for name in names}
    labels = {}
    for name, part in parts.items():
        runs = [part[start:start + count] for count in range(min(2, len(part)), len(part) + 1)
                for start in range(len(part) - count + 1)]
        unique = [run for run in runs
                  if sum(any(other[i:i + len(run)] == run for i in range(len(other))) for other in parts.values()) == 1]
        labels[name] = ".".join(min(unique, key=lambda run: len(".".join(run))) if unique else part)
    return labels


def colour_at(share):
    share = min(max(share, 0.0), 1.0) * (len(COLOUR_STOPS) - 1)
    low = min(int(share), len(COLOUR_STOPS) - 2)
    fraction = share - low
    a, b = (int(COLOUR_STOPS[index][1:], 16) for index in (low, low + 1))
    channels = [round(((a >> shift) & 255) * (1 - fraction) + ((b >> shift) & 255) * fraction) for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def nice_top(worst):
    for step in (1, 2, 5, 10, 20, 50):
        if worst / step <= 12:
            return step * math.ceil(worst / step + 1e-9), step
    return 100 * math.ceil(worst / 100), 100


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def compass(point, die):
    u = (point[0] - die[0]) / (die[2] - die[0])
    v = (point[1] - die[1]) / (die[3] - die[1])
    north = "north" if v > 2 / 3 else "south" if v < 1 / 3 else ""
    east = "east" if u > 2 / 3 else "west" if u < 1 / 3 else ""
    return (north + east) or "centre"


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell(DESIGN)
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, pattern, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def circle(self, layer, x, y, radius):
        points = [db.DPoint(x + radius * math.cos(a * math.pi / 16), y + radius * math.sin(a * math.pi / 16))
                  for a in range(32)]
        self.top.shapes(layer).insert(db.DPolygon(points))

    def line(self, layer, points, width=0.3):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, text, x, y, size, align="left", rotate=False):
        shape = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        shape.size = size
        shape.halign = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter}[align]
        shape.valign = db.Text.VAlignCenter
        self.top.shapes(layer).insert(shape)

    # the view draws the last layer of its list on top, and text in the text colour with a dot at its origin in the
    # frame colour, so text layers take a white frame
    def save(self, path, area):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, width in self.styles:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(WIDTH_PX * area.height() / area.width())
        view.save_image_with_options(str(path), WIDTH_PX, height, 0, 2, 0, area, False)


# advance of the view's sans stroke font, in text heights
def text_width(text, size):
    narrow = {"i": 0.43, "j": 0.43, "l": 0.43, "I": 0.43, "'": 0.43, ".": 0.52, ",": 0.52, ":": 0.52, "t": 0.52,
              "f": 0.67, "r": 0.67, "[": 0.67, "]": 0.67, "(": 0.67, ")": 0.67, " ": 0.76, "v": 0.76, "y": 0.76,
              "s": 0.81, "c": 0.86, "e": 0.86, "x": 0.86, "z": 0.86, "m": 1.48, "w": 1.14, "%": 1.14, "M": 1.14,
              "W": 1.24, "-": 1.24, "=": 1.19, "/": 1.1}
    return size * sum(narrow.get(character, 0.95) for character in text)


def gap(a, b):
    return math.hypot(max(0.0, a[0] - b[2], b[0] - a[2]), max(0.0, a[1] - b[3], b[1] - a[3]))


def covered(box, data):
    i1, j1 = int(box[0] // BIN_UM), int(box[1] // BIN_UM)
    i2, j2 = int(math.ceil(box[2] / BIN_UM)), int(math.ceil(box[3] / BIN_UM))
    return float(data[max(i1, 0):max(i2, 0), max(j1, 0):max(j2, 0)].sum()) * BIN_UM ** 2


# a label outside its object goes where it hides the fewest bins with data and the least of other macros, close by
# and not nearer another macro, never over another label or marker and never past the die
def place_label(width, height, target, die, taken, data, others):
    best = None
    for dx in numpy.arange(-60.0, 60.1, 1.0):
        for dy in numpy.arange(-45.0, 45.1, 1.0):
            cx = (target[0] + target[2]) / 2 + dx
            cy = (target[1] + target[3]) / 2 + dy
            box = (cx - width / 2, cy - height / 2, cx + width / 2, cy + height / 2)
            if box[0] < die[0] + 0.5 or box[1] < die[1] + 0.5 or box[2] > die[2] - 0.5 or box[3] > die[3] - 0.5:
                continue
            if any(overlap(box, other) > 0 for other in taken):
                continue
            own = gap(box, target)
            cost = covered(box, data) + sum(overlap(box, other) for other in others) + 20.0 * own
            cost += 500.0 * any(gap(box, other) < own + 1.0 for other in others)
            if best is None or cost < best[0]:
                best = (cost, box)
    if best is None:
        raise Failure(f"no room for a label of {width:.0f} x {height:.0f} um")
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default=os.environ.get("BUILD", "build/pmh"))
    parser.add_argument("output")
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()
    build = absolute(arguments.build)
    output = absolute(arguments.output)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"))

    folder = absolute(os.environ.get("IR_OUT", build / "ir"))
    bins = read_map(folder / "ir_map.csv")
    solver = read_solver(folder / "ir.txt")
    load = read_load(folder / "ir_summary.txt")
    bumps = read_bumps(absolute(build / "pdn/sources.toml"))
    die, macros, keepout = read_def(build / f"final/{DESIGN}.def", platform / "lef")
    names = short_names([name for name, box in macros])

    # worst bin of each net, held to the solver's own worst figure
    worst = {}
    for column, net in enumerate(NETS):
        key, drops = max(bins.items(), key=lambda item: item[1][column])
        drop = drops[column]
        average, expected = solver[net]
        if abs(drop - expected) > 0.01 * expected + 0.01:
            raise Failure(f"the map's worst {net} drop {drop:.2f} mV differs from the solver's {expected:.2f} mV")
        worst[net] = (drop, ((key[0] + 0.5) * BIN_UM, (key[1] + 0.5) * BIN_UM))
    top, step = nice_top(max(drop for drop, point in worst.values()))
    limit_mv = LIMIT * SUPPLY * 1e3

    for net in NETS:
        drop, point = worst[net]
        name, box = min(macros, key=lambda macro: distance(point, macro[1]))
        away = distance(point, box)
        place = f"inside {name}" if away == 0 else f"{away:.1f} um from {name}"
        if any(distance(point, rect) == 0 for rect in keepout):
            place = "inside the keep-out"
        bump = min(math.hypot(point[0] - x, point[1] - y) for x, y in bumps[net])
        print(f"{net} worst {drop:.2f} mV ({drop / (SUPPLY * 1e3):.2%} of {SUPPLY} V, limit {limit_mv:.0f} mV) "
              f"at ({point[0]:.1f}, {point[1]:.1f}) um, {place}, {compass(point, die)} part of the die, "
              f"{bump:.1f} um from the nearest {net} bump")

    canvas = Canvas()
    empty = canvas.layer(0xd0d0d0)
    levels = [canvas.layer(colour_at((level + 0.5) / LEVELS)) for level in range(LEVELS)]
    keepout_layer = canvas.layer(0x909090, 0x303030, pattern=5)
    outline = canvas.layer(0x000000, pattern=1, width=2)
    leader = canvas.layer(0x000000)
    other_bump = canvas.layer(0xffffff, 0x000000)
    own_bump = canvas.layer(0xff8c00, 0x000000)
    worst_ring = canvas.layer(0xff0000, pattern=1, width=4)
    limit_mark = canvas.layer(0xff0000)
    label_box = canvas.layer(0xffffff, 0x404040)
    ink = canvas.layer(0x000000, 0xffffff, width=2)
    bold = canvas.layer(0x000000, 0xffffff, width=3)

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    pad = 0.8
    for panel, net in enumerate(NETS):
        dx = panel * (die_width + PANEL_GAP) - die[0]
        dy = -die[1]

        def shift(box):
            return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)

        def label(text, box, size=LABEL_UM, rotate=False):
            canvas.box(label_box, *shift(box))
            canvas.text(ink, text, (box[0] + box[2]) / 2 + dx, (box[1] + box[3]) / 2 + dy, size, "centre", rotate)

        # drop map, where an exact zero means no pin of the net in that bin
        canvas.box(empty, *shift(die))
        data = numpy.zeros((int(math.ceil(die[2] / BIN_UM)) + 1, int(math.ceil(die[3] / BIN_UM)) + 1))
        for (i, j), drops in bins.items():
            drop = drops[panel]
            if drop <= 0.0:
                continue
            data[i, j] = 1.0
            level = min(int(drop / top * LEVELS), LEVELS - 1)
            x, y = i * BIN_UM, j * BIN_UM
            canvas.box(levels[level], *shift((x, y, min(x + BIN_UM, die[2]), min(y + BIN_UM, die[3]))))

        # floorplan
        for rect in keepout:
            canvas.box(keepout_layer, *shift(rect))
        canvas.box(outline, *shift(die))
        for name, box in macros:
            canvas.box(outline, *shift(box))

        # bumps and worst drop
        for other in NETS:
            for x, y in bumps[other]:
                if other == net:
                    canvas.circle(own_bump, x + dx, y + dy, 1.8)
                else:
                    canvas.box(other_bump, x - 1.3 + dx, y - 1.3 + dy, x + 1.3 + dx, y + 1.3 + dy)
        drop, (x, y) = worst[net]
        canvas.circle(worst_ring, x + dx, y + dy, 2.8)
        taken = [(x - 3.2, y - 3.2, x + 3.2, y + 3.2)]
        taken += [(bx - 2.2, by - 2.2, bx + 2.2, by + 2.2) for other in NETS for bx, by in bumps[other]]

        # names inside their outline where they fit, lying or standing, at full or nine tenths size
        outside = []
        for name, macro in macros:
            text = names[name]
            centre = ((macro[0] + macro[2]) / 2, (macro[1] + macro[3]) / 2)
            room = (macro[2] - macro[0] - 1.0, macro[3] - macro[1] - 1.0)
            for size, rotate in ((LABEL_UM, False), (LABEL_UM, True), (0.9 * LABEL_UM, False), (0.9 * LABEL_UM, True)):
                width, height = text_width(text, size) + 1.0, 1.3 * size + 1.0
                if rotate:
                    width, height = height, width
                box = (centre[0] - width / 2, centre[1] - height / 2, centre[0] + width / 2, centre[1] + height / 2)
                if width <= room[0] and height <= room[1] and not any(overlap(box, other) for other in taken):
                    taken.append(box)
                    label(text, box, size, rotate)
                    break
            else:
                outside.append((name, macro))

        # worst drop's value, then the names that did not fit, each beside its object on a leader
        text = f"worst {drop:.2f} mV"
        box = place_label(text_width(text, LABEL_UM) + 2 * pad, 1.3 * LABEL_UM + 2 * pad, taken[0], die, taken,
                          data, [box for name, box in macros])
        taken.append(box)
        canvas.line(leader, [(x + dx, y + dy), ((box[0] + box[2]) / 2 + dx, (box[1] + box[3]) / 2 + dy)])
        label(text, box)
        for name, macro in outside:
            text = names[name]
            others = [other for other_name, other in macros if other_name != name]
            box = place_label(text_width(text, LABEL_UM) + 2 * pad, 1.3 * LABEL_UM + 2 * pad, macro, die, taken,
                              data, others)
            if gap(box, macro) > 0.0:
                middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                near = (min(max(middle[0], macro[0]), macro[2]), min(max(middle[1], macro[1]), macro[3]))
                canvas.line(leader, [(near[0] + dx, near[1] + dy), (middle[0] + dx, middle[1] + dy)])
            taken.append(box)
            label(text, box)

        heading = f"{net}: worst {drop:.2f} mV ({drop / (SUPPLY * 1e3):.2%}), average {solver[net][0]:.2f} mV"
        canvas.text(bold, heading, die[0] + dx, die[3] + dy + 4.5, 4.2)

    # title
    full_width = 2 * die_width + PANEL_GAP
    run = f", run {arguments.run}" if arguments.run else ""
    total, cells, sram, enabled, period = load
    canvas.text(bold, f"Static IR drop at {SCALE} x walk-storm power (clk {period} ns), {total} mW{run}",
                0.0, die_height + 19.0, 5.2)
    canvas.text(ink, f"Estimate (typical-only SRAM power): {SCALE} x (cells {cells} mW, macros {sram} mW with {enabled} "
                f"enabled)", 0.0, die_height + 12.0, 4.2)

    # colour scale
    bar = (0.0, -14.0, 130.0, -9.0)
    for level in range(LEVELS):
        x1 = bar[0] + (bar[2] - bar[0]) * level / LEVELS
        x2 = bar[0] + (bar[2] - bar[0]) * (level + 1) / LEVELS
        canvas.box(levels[level], x1, bar[1], x2, bar[3])
    canvas.box(outline, *bar)
    for value in numpy.arange(0.0, top + step / 2, step):
        x = bar[0] + (bar[2] - bar[0]) * value / top
        canvas.line(leader, [(x, bar[1]), (x, bar[1] - 1.5)])
        canvas.text(ink, f"{value:g}", x, bar[1] - 4.0, LABEL_UM, "centre")
    if limit_mv <= top:
        x = bar[0] + (bar[2] - bar[0]) * limit_mv / top
        canvas.line(limit_mark, [(x, bar[1] - 1.0), (x, bar[3] + 1.0)], 0.8)
    canvas.text(ink, f"drop (mV), worst cell pin in each {BIN_UM:g} um bin", bar[0], bar[3] + 4.0, LABEL_UM)
    where = "red mark on the scale" if limit_mv <= top else "above the scale"
    canvas.text(ink, f"limit {LIMIT:.0%} of {SUPPLY} V = {limit_mv:.0f} mV, {where}", bar[0], bar[1] - 10.0,
                LABEL_UM)

    # key
    rows = (bar[3] + 4.0, bar[1] + 2.5, bar[1] - 4.0, bar[1] - 10.0)
    first = die_width + PANEL_GAP
    canvas.circle(own_bump, first + 2.0, rows[0], 1.8)
    canvas.text(ink, "bump of the panel's net", first + 6.0, rows[0], LABEL_UM)
    canvas.box(other_bump, first + 0.7, rows[1] - 1.3, first + 3.3, rows[1] + 1.3)
    canvas.text(ink, "bump of the other net", first + 6.0, rows[1], LABEL_UM)
    canvas.circle(worst_ring, first + 2.0, rows[2], 2.0)
    canvas.text(ink, "worst drop", first + 6.0, rows[2], LABEL_UM)
    second = first + 82.0
    canvas.box(empty, second, rows[0] - 1.6, second + 4.0, rows[0] + 1.6)
    canvas.text(ink, "no pin of the net", second + 6.0, rows[0], LABEL_UM)
    canvas.box(keepout_layer, second, rows[1] - 1.6, second + 4.0, rows[1] + 1.6)
    canvas.text(ink, "keep-out", second + 6.0, rows[1], LABEL_UM)
    canvas.box(outline, second, rows[2] - 1.6, second + 4.0, rows[2] + 1.6)
    canvas.text(ink, "SRAM macro", second + 6.0, rows[2], LABEL_UM)

    area = db.DBox(-MARGIN, rows[3] - 5.0, full_width + MARGIN, die_height + 24.0)
    output.parent.mkdir(parents=True, exist_ok=True)
    canvas.save(output, area)
    if not output.is_file() or output.stat().st_size == 0:
        raise Failure(f"{output} was not written")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
