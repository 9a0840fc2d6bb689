#!/usr/bin/env python3
import argparse
import collections
import os
import re
import struct
import sys
import time
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

# UNITS
# Named cells take the unit of their hierarchy. Cells without a hierarchical name (synthesis,
# buffering, clock tree, hold repair) take the most common unit among their neighbours on nets
# of up to NET_PINS pins, round by round, so that clock, reset and enable nets carry no unit.
UNITS = [("north", "lanes 0-3", 0x2f6fd0),
         ("south", "lanes 4-7", 0xe8901c),
         ("spine", "spine", 0x2e9e4a),
         ("peak", "peak finder", 0x9046c8),
         ("passthrough", "pass-through", 0xd7263d),
         ("other", "other", 0x9a9a9a)]
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
# The north half holds the lower half of the lanes, which the macros' names give.
LANES_NORTH = 4
HIERARCHY = [(re.compile(r"^u_peak\."), "peak"),
             (re.compile(r"^u_passthrough\."), "passthrough"),
             (re.compile(r"^u_(ingress|geometry|dispatch|control|ring|ring_core|mbist|reset_\w+)\."), "spine")]
NET_PINS = 24
MACRO_KIND = re.compile(r"\.u_(\w+)\.u_macro$")

# PINS
PIN_GROUPS = [(re.compile(r"^(hit|trk)_"), "hit/trk"),
              (re.compile(r"^(clk|rst_n)$"), "clk/rst"),
              (re.compile(r"^ring_"), "ring"),
              (re.compile(r"^mbist_"), "mbist"),
              (re.compile(r"^(scan_|test_mode)"), "scan"),
              (re.compile(r"^res_"), "res"),
              (re.compile(r"^pt_in_"), "pt_in"),
              (re.compile(r"^pt_out_"), "pt_out")]
PIN_COLOURS = (0x202020, 0x808080)

# SUPPLY GRID
GRID_LAYERS = [("TopMetal1", "VDD", "TopMetal1 VDD", 0xd03030, 2),
               ("TopMetal1", "VSS", "TopMetal1 VSS", 0x2050c0, 2),
               ("Metal5", None, "Metal5", 0xe070d0, 0)]
GRID_CELLS = 0xb4b4b4
SUPPLY_NETS = ("VDD", "VSS")

# PICTURE
# Sizes in pixels. The viewer's bitmap font does not scale, so labels are placed by its cell size.
MARGIN = {"left": 78, "right": 44, "top": 30, "bottom": 30}
FOOTER = 46
TICK = 5
LEADER = 9
CHARACTER = (8, 13)
BACKGROUND = 0xffffff
INK = 0x101010
MACRO_FILL = 0xe6e6e6
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def def_section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.find(f"\nEND {name}", start.end())
    return text[start.end():end]


def point_list(text):
    points, last = [], (0, 0)
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        points.append(last)
    return points


def read_def(path, macros):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    outline = re.search(r"DIEAREA([^;]*);", text)
    if not (units and outline):
        sys.exit(f"picture: {path} gives no units or no die area")
    scale = float(units.group(1))
    corners = point_list(outline.group(1))
    xs, ys = [x / scale for x, _ in corners], [y / scale for _, y in corners]
    die = db.DBox(min(xs), min(ys), max(xs), max(ys))

    # COMPONENTS
    cells = []
    component = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in def_section(text, "COMPONENTS").split(";"):
        match = component.search(statement)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in macros:
            sys.exit(f"picture: {master} of {name} is in no LEF file")
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        cells.append({"name": name.replace("\\", ""), "master": master, "class": macros[master]["class"],
                      "box": db.DBox(x, y, x + width, y + height)})

    # PINS
    pins = []
    for statement in def_section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)", statement)
        if not match:
            continue
        ports = re.split(r"\+\s*PORT\b", statement)
        for port in ports[1:] or ports:
            shape = re.search(r"LAYER\s+(\S+)[^(]*(\([^)]*\))\s*(\([^)]*\))", port)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s*(\([^)]*\))\s*(\w+)", port)
            if not (shape and place):
                continue
            (x1, y1), (x2, y2) = point_list(shape.group(2) + shape.group(3))
            (x, y), = point_list(place.group(1))
            trans = db.DTrans(ORIENTATIONS[place.group(2)], db.DVector(x / scale, y / scale))
            pins.append({"name": match.group(1).replace("\\", ""), "net": match.group(2), "layer": shape.group(1),
                         "box": trans * db.DBox(x1 / scale, y1 / scale, x2 / scale, y2 / scale)})

    # SUPPLY WIRES
    wires = []
    for statement in def_section(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+", statement)[1:]:
            words = segment.split()
            if len(words) < 2 or not words[1].isdigit() or int(words[1]) == 0:
                continue
            points = point_list(segment)
            half = int(words[1]) / scale / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                box = db.DBox(min(x1, x2) / scale, min(y1, y2) / scale, max(x1, x2) / scale, max(y1, y2) / scale)
                wires.append({"net": match.group(1), "layer": words[0],
                              "box": box.enlarged(half if x1 == x2 else 0, half if y1 == y2 else 0)})

    # CONNECTIONS
    nets = []
    for statement in def_section(text, "NETS").split(";"):
        head = statement.split("+", 1)[0]
        members = [instance.replace("\\", "") for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                   if instance != "PIN"]
        if members:
            nets.append(members)
    return die, cells, pins, wires, nets


# UNIT ASSIGNMENT

def split_lanes(blocks):
    global LANES_NORTH
    lanes = {int(match.group(1)) for match in (LANE.match(block["name"]) for block in blocks) if match}
    if not lanes or lanes != set(range(len(lanes))) or len(lanes) % 2:
        sys.exit(f"picture: the macros name lanes {sorted(lanes)}, not an even count from 0")
    LANES_NORTH = len(lanes) // 2
    UNITS[0] = ("north", f"lanes 0-{LANES_NORTH - 1}", UNITS[0][2])
    UNITS[1] = ("south", f"lanes {LANES_NORTH}-{len(lanes) - 1}", UNITS[1][2])


def unit_of_name(name):
    match = LANE.match(name)
    if match:
        return "north" if int(match.group(1)) < LANES_NORTH else "south"
    for pattern, unit in HIERARCHY:
        if pattern.match(name):
            return unit
    return "other" if "." in name else None


def assign_units(cells, nets):
    index = {cell["name"]: number for number, cell in enumerate(cells)}
    units = [unit_of_name(cell["name"]) for cell in cells]
    by_name = list(units)
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > NET_PINS:
            continue
        numbers = [index[name] for name in members if name in index]
        for number in numbers:
            neighbours[number].extend(other for other in numbers if other != number)

    frontier = {number for number, unit in enumerate(units) if unit is None and neighbours[number]}
    order = [unit for unit, _, _ in UNITS]
    while frontier:
        found = {}
        for number in frontier:
            votes = collections.Counter(units[other] for other in neighbours[number] if units[other])
            if votes:
                found[number] = max(votes, key=lambda unit: (votes[unit], -order.index(unit)))
        if not found:
            break
        for number, unit in found.items():
            units[number] = unit
        frontier = {other for number in found for other in neighbours[number] if units[other] is None}
    return [unit or "other" for unit in by_name], [unit or "other" for unit in units]


def unit_table(cells, by_name, by_nets):
    area_name, area_nets, count = collections.Counter(), collections.Counter(), collections.Counter()
    for cell, first, final in zip(cells, by_name, by_nets):
        area = cell["box"].area()
        area_name[first] += area
        area_nets[final] += area
        count[final] += 1
    total = sum(area_nets.values())
    lines = [f"{'unit':14} {'cells':>7} {'area um2':>10} {'by name':>8} {'with nets':>10}"]
    for unit, legend, _ in UNITS:
        lines.append(f"{legend:14} {count[unit]:7d} {area_nets[unit]:10.0f} "
                     f"{100 * area_name[unit] / total:7.1f}% {100 * area_nets[unit] / total:9.1f}%")
    strays = collections.Counter(cell["name"].split(".")[0] for cell, unit in zip(cells, by_name)
                                 if unit == "other" and "." in cell["name"])
    for prefix, number in strays.most_common():
        lines.append(f"no unit for hierarchy {prefix} ({number} cells)")
    return "\n".join(lines)


# DRAWING

class Picture:
    def __init__(self, die, width):
        self.die = die
        self.scale = die.width() / (width - MARGIN["left"] - MARGIN["right"])
        self.width = width
        self.height = round(die.height() / self.scale) + MARGIN["top"] + MARGIN["bottom"] + FOOTER
        self.frame = db.DBox(die.left - MARGIN["left"] * self.scale,
                             die.top + MARGIN["top"] * self.scale - self.height * self.scale,
                             die.right + MARGIN["right"] * self.scale,
                             die.top + MARGIN["top"] * self.scale)
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def pixels(self, count):
        return count * self.scale

    def layer(self, fill, frame=None, pattern=0):
        number = len(self.styles)
        self.styles.append((self.layout.layer(number + 1, 0), fill, fill if frame is None else frame, pattern))
        return self.top.shapes(self.styles[-1][0])

    def text(self, shapes, string, x, y, halign="left", valign="center"):
        label = db.DText(string, x, y)
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[halign]
        label.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                        "top": db.VAlign.VAlignTop}[valign]
        shapes.insert(label)

    def cell(self, shapes, box):
        # A row is about 1.3 pixels high, so every cell is drawn half a pixel taller on each side,
        # or the rows would show as stripes with gaps between them.
        shapes.insert(box.enlarged(0, self.pixels(0.5)))

    def line(self, shapes, points):
        shapes.insert(db.DPath([db.DPoint(x, y) for x, y in points], self.scale))

    def footer(self, ink, swatches, caption):
        row = self.die.bottom - self.pixels(MARGIN["bottom"] + 12)
        x = self.die.left
        for shapes, legend in swatches:
            shapes.insert(db.DBox(x, row - self.pixels(5), x + self.pixels(10), row + self.pixels(5)))
            self.text(ink, legend, x + self.pixels(14), row)
            x += self.pixels(14 + CHARACTER[0] * len(legend) + 16)
        self.text(ink, caption, self.die.left, row - self.pixels(20))

    def render(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("default-font-size", "0")
        view.set_config("text-color", f"#{INK:06x}")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.max_hier()
        # The layer list is drawn from its end, so the first entry is on top.
        for layer, fill, frame, pattern in reversed(self.styles):
            style = lay.LayerPropertiesNode()
            style.source_layer_index = layer
            style.source_cellview = 0
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = pattern
            view.insert_layer(view.end_layers(), style)
        buffer = view.get_pixels_with_options(self.width, self.height, 1, 1, 1, self.frame)
        write_palette_png(buffer, path)


def write_palette_png(buffer, path):
    width, height = buffer.width(), buffer.height()
    pixels = numpy.frombuffer(buffer.to_bytes()[8:], dtype=numpy.uint32).reshape(height, width) & 0xffffff
    colours, indices = numpy.unique(pixels, return_inverse=True)
    indices = indices.reshape(height, width)
    # Rare colours go to the nearest of the 256 most frequent ones.
    if len(colours) > 256:
        common = numpy.argsort(numpy.bincount(indices.ravel()))[::-1][:256]
        channels = numpy.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], -1).astype(int)
        nearest = numpy.argmin(((channels[:, None, :] - channels[common][None, :, :]) ** 2).sum(-1), 1)
        colours, indices = colours[common], nearest[indices]
    depth = 8 if len(colours) > 16 else 4
    rows = indices.astype(numpy.uint8)
    if depth == 4:
        rows = numpy.pad(rows, ((0, 0), (0, width % 2)))
        rows = (rows[:, 0::2] << 4) | rows[:, 1::2]
    raw = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), rows]).tobytes()
    palette = b"".join(struct.pack(">I", int(colour))[1:] for colour in colours)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, depth, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", palette))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def spread(items, gap):
    """Centres for labels of the given (wanted centre, length), kept apart by at least gap."""
    order = sorted(range(len(items)), key=lambda number: items[number][0])
    clusters = []
    for number in order:
        clusters.append([number])
        while len(clusters) > 1:
            first, second = clusters[-2], clusters[-1]
            start, end = placed(first, items, gap)[1], placed(second, items, gap)[0]
            if start + gap <= end:
                break
            clusters[-2:] = [first + second]
    centres = {}
    for cluster in clusters:
        start = placed(cluster, items, gap)[0]
        for number in cluster:
            centres[number] = start + items[number][1] / 2
            start += items[number][1] + gap
    return [centres[number] for number in range(len(items))]


def placed(cluster, items, gap):
    length = sum(items[number][1] for number in cluster) + gap * (len(cluster) - 1)
    centre = sum(items[number][0] for number in cluster) / len(cluster)
    return centre - length / 2, centre + length / 2


def edge_of(box, die):
    distances = {"west": box.center().x - die.left, "east": die.right - box.center().x,
                 "south": box.center().y - die.bottom, "north": die.top - box.center().y}
    return min(distances, key=distances.get)


def outward(picture, edge, offset, along):
    """A point offset pixels outside the die edge, at a coordinate along the edge."""
    die, distance = picture.die, picture.pixels(offset)
    return {"west": (die.left - distance, along), "east": (die.right + distance, along),
            "south": (along, die.bottom - distance), "north": (along, die.top + distance)}[edge]


def group_of(pin):
    for pattern, group in PIN_GROUPS:
        if pattern.match(pin):
            return group
    return re.sub(r"\[\d+\]$", "", pin)


def draw_pins(picture, pins, ink):
    ticks = [picture.layer(colour) for colour in PIN_COLOURS]
    leaders = picture.layer(INK)
    runs = collections.defaultdict(list)
    for pin in pins:
        edge = edge_of(pin["box"], picture.die)
        along = pin["box"].center().y if edge in ("west", "east") else pin["box"].center().x
        runs[edge].append((along, group_of(pin["name"])))

    for edge, members in runs.items():
        members.sort()
        groups = []
        for along, group in members:
            if groups and groups[-1][0] == group:
                groups[-1][2] = along
            else:
                groups.append([group, along, along])
        half = picture.pixels(0.5)
        for number, (group, low, high) in enumerate(groups):
            (x1, y1), (x2, y2) = outward(picture, edge, 0, low - half), outward(picture, edge, TICK, high + half)
            ticks[number % 2].insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

        vertical = edge in ("west", "east")
        lengths = [picture.pixels(CHARACTER[1] if vertical else CHARACTER[0] * len(group)) for group, _, _ in groups]
        centres = spread([((low + high) / 2, length) for (_, low, high), length in zip(groups, lengths)],
                         picture.pixels(2 if vertical else 8))
        for (group, low, high), centre in zip(groups, centres):
            picture.line(leaders, [outward(picture, edge, TICK, (low + high) / 2),
                                   outward(picture, edge, TICK + LEADER - 2, centre)])
            x, y = outward(picture, edge, TICK + LEADER, centre)
            halign = {"west": "right", "east": "left"}.get(edge, "center")
            valign = {"north": "bottom", "south": "top"}.get(edge, "center")
            picture.text(ink, group, x, y, halign, valign)


def label_macros(picture, macros):
    # Texts take the view's text colour and their anchor dot the layer colour, which is the plate
    # under them so that the dot does not show.
    ink = picture.layer(MACRO_FILL)
    plates = picture.layer(MACRO_FILL)
    for macro in macros:
        lane = LANE.match(macro["name"])
        kind = MACRO_KIND.search(macro["name"])
        label = " ".join(part.group(1) for part in (kind, lane) if part) or macro["master"]
        centre = macro["box"].center()
        picture.text(ink, label, centre.x, centre.y, "center")
        plates.insert(db.DBox(centre, centre).enlarged(picture.pixels(CHARACTER[0] * len(label) / 2 + 3),
                                                       picture.pixels(CHARACTER[1] / 2 + 1)))


def outline_macros(picture, macros):
    outline = picture.layer(MACRO_FILL, INK)
    for macro in macros:
        outline.insert(macro["box"])


def caption(title, args):
    words = [f"Penang-BPE {title}", f"run {args.run}"] + ([f"commit {args.commit}"] if args.commit else [])
    return ", ".join(words + [os.path.basename(args.def_file)])


def draw_units(die, macros, cells, units, pins, path, args):
    picture = Picture(die, args.width)
    ink = picture.layer(BACKGROUND)
    draw_pins(picture, [pin for pin in pins if pin["net"] not in SUPPLY_NETS], ink)
    label_macros(picture, macros)
    outline_macros(picture, macros)
    layers = {unit: picture.layer(colour) for unit, _, colour in UNITS}
    for cell, unit in zip(cells, units):
        picture.cell(layers[unit], cell["box"])
    picture.layer(BACKGROUND, INK).insert(die)
    picture.footer(ink, [(layers[unit], legend) for unit, legend, _ in UNITS],
                   caption("units", args))
    picture.render(path)


def draw_grid(die, macros, cells, pins, wires, path, args):
    picture = Picture(die, args.width)
    ink = picture.layer(BACKGROUND)
    label_macros(picture, macros)
    swatches = []
    for layer, net, legend, colour, pattern in GRID_LAYERS:
        shapes = picture.layer(colour, colour, pattern)
        for wire in wires:
            if wire["layer"] == layer and net in (None, wire["net"]):
                shapes.insert(wire["box"])
        for pin in pins:
            if pin["layer"] == layer and net in (None, pin["net"]):
                shapes.insert(pin["box"])
                edge = edge_of(pin["box"], die)
                along = pin["box"].center().x if edge in ("north", "south") else pin["box"].center().y
                half = pin["box"].width() / 2 if edge in ("north", "south") else pin["box"].height() / 2
                (x1, y1), (x2, y2) = outward(picture, edge, 0, along - half), outward(picture, edge, TICK, along + half)
                shapes.insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        swatches.append((picture.layer(colour, colour, 0), legend))
    outline_macros(picture, macros)
    standard = picture.layer(GRID_CELLS)
    for cell in cells:
        picture.cell(standard, cell["box"])
    picture.layer(BACKGROUND, INK).insert(die)
    swatches.append((standard, "standard cells"))
    picture.footer(ink, swatches, caption("supply grid", args))
    picture.render(path)


def main():
    parser = argparse.ArgumentParser(description="Draw the units and the supply grid of a placed or routed bpe.")
    parser.add_argument("--def", dest="def_file", default=os.environ.get("DEF"), help="placed or routed DEF (or DEF)")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("LEFS", "").split(),
                        help="technology, cell and macro LEF files (or LEFS)")
    parser.add_argument("--units", required=True, help="PNG of the units")
    parser.add_argument("--grid", required=True, help="PNG of the supply grid")
    parser.add_argument("--run", default=os.environ.get("RUN"), help="run name for the caption (or RUN)")
    parser.add_argument("--commit", default=os.environ.get("COMMIT"), help="commit for the caption (or COMMIT)")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    if not args.run:
        sys.exit("picture: no run name, give --run or RUN")
    if not (args.def_file and args.lef):
        sys.exit("picture: give the DEF and the LEF files")

    start = time.time()
    macros = read_lef(args.lef)
    die, cells, pins, wires, nets = read_def(args.def_file, macros)
    blocks = [cell for cell in cells if cell["class"].startswith("BLOCK")]
    standard = [cell for cell in cells if cell["class"].startswith("CORE") and cell["class"] != "CORE SPACER"]
    if not blocks or not standard:
        sys.exit(f"picture: {args.def_file} holds no placed macros or no standard cells")
    for layer, net, legend, _, _ in GRID_LAYERS:
        if not any(wire["layer"] == layer and net in (None, wire["net"]) for wire in wires):
            sys.exit(f"picture: {args.def_file} holds no {legend} wires")
    split_lanes(blocks)
    by_name, by_nets = assign_units(blocks + standard, nets)
    print(unit_table(standard, by_name[len(blocks):], by_nets[len(blocks):]))

    draw_units(die, blocks, standard, by_nets[len(blocks):], pins, args.units, args)
    draw_grid(die, blocks, standard, pins, wires, args.grid, args)
    print(f"{len(cells)} components, {len(pins)} pin shapes, {len(wires)} supply wires, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
