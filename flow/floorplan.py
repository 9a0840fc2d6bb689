#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

# TARGETS
UTILIZATION_BAND = (51.0, 53.0)     # percent of the core, routed
# Placement, the clock trees and hold repair add port, tie, clock and repair buffers: 12% of the
# cell area of the scan netlist in the first routed layout (674,826 to 757,013 um2, run R003).
ROUTED_GROWTH = 1.12
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005
VERTICAL_PITCH = 0.48       # Metal2 and Metal4 tracks
HORIZONTAL_PITCH = 0.42     # Metal3 and Metal5 tracks

# MACRO FIELD
TABLE = "RM_IHPSG13_1P_512x32_c2_bm_bist"
HISTOGRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"
COLUMN = 420.0
CHANNEL_MINIMUM = {"A": 40.0, "P": 120.0, "B": 40.0}
# Channels between the columns of a half, from west to east. The pass-through bus takes P.
CHANNELS = {4: "APB", 3: "AP"}
KEEPOUT = 10.0
PIN_CLEARANCE = 10.0        # from a macro corner to the first pin

# TOP STRAPS
STRAP_DIVISIONS = 24        # strap pairs sit on multiples of die width / 24
STRAP_WIDTH = 12.0
TAP_WIDTH = 30.0
PAIR_GAP = 5.0
NORTH_TAPS = (1 / 6, 1 / 2, 5 / 6)
SOUTH_TAPS = (1 / 4, 3 / 4)

# PIN ORDER
# Each edge lists its ports from west to east, or from north to south.
WEST_PINS = ["hit_data", "hit_valid", "hit_ready", "trk_data", "trk_valid", "trk_ready",
             "clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in_data", "ring_in_valid",
             "ring_out_data", "ring_out_valid", "mbist_en", "mbist_done", "mbist_fail",
             "scan_en", "test_mode", "scan_in"]
EAST_PINS = ["res_data", "res_valid", "res_ready"]
NORTH_PINS = ["pt_in_data", "pt_in_valid"]
SOUTH_PINS = ["pt_out_data", "pt_out_valid", "scan_out"]
PIN_LAYERS = {"west": ["Metal3"], "east": ["Metal3"],
              "north": ["Metal2", "Metal4"], "south": ["Metal2", "Metal4"]}

LANE_PATTERN = re.compile(r"lane\w*?[\[_]?(\d+)")
ANONYMOUS = re.compile(r"_\d+_$")
SPINE = -1


def snap(value, step, mode=round):
    return mode(value / step + 1e-9) * step


def grid(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lane_of(name):
    """Lane of a named cell or net, SPINE for other names, None for names that synthesis made up."""
    match = LANE_PATTERN.search(name)
    if match:
        return int(match.group(1))
    return None if ANONYMOUS.match(name) else SPINE


def read_netlist(path, sizes):
    text = open(path).read()
    ports = collections.OrderedDict()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = width
    cells = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    net_token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    for master, name, body in instance.findall(text):
        if master not in sizes:
            continue
        body = re.sub(r"\d+'[bdh][0-9a-fA-FxXzZ_]+", " ", body)
        body = re.sub(r"\.\w+\s*\(", " ", body)
        cells.append((master, name.lstrip("\\"), [net.lstrip("\\") for net in net_token.findall(body)]))
    return ports, cells


def label_lanes(cells):
    """Give each cell the lane of its own name, or of the nearest named cell."""
    labels = [lane_of(name) for _, name, _ in cells]
    users = collections.defaultdict(list)
    for index, (_, _, nets) in enumerate(cells):
        for net in nets:
            users[net].append(index)
    net_labels = {net: lane_of(net) for net in users}
    # Clock, reset and enable nets reach every lane and would carry any label anywhere.
    local = {net for net, members in users.items() if len(members) <= 16}
    frontier = collections.deque(i for i, label in enumerate(labels) if label is not None)
    # Nets in netlist order, so that the same netlist always gives the same labels.
    for net in users:
        if net in local and net_labels[net] is not None:
            for index in users[net]:
                if labels[index] is None:
                    labels[index] = net_labels[net]
                    frontier.append(index)
    while frontier:
        index = frontier.popleft()
        for net in cells[index][2]:
            if net not in local:
                continue
            for other in users[net]:
                if labels[other] is None:
                    labels[other] = labels[index]
                    frontier.append(other)
    return labels


def scan_twin(master, sizes):
    twin = master.replace("_df", "_sdf", 1)
    return twin if "_df" in master and twin in sizes else master


def build(args):
    sizes = read_lef_sizes(args.lef)
    ports, cells = read_netlist(args.netlist, sizes)
    if not cells:
        sys.exit(f"floorplan: no cell of the LEF libraries found in {args.netlist}")
    masters = collections.Counter(master for master, _, _ in cells)
    lanes = masters[TABLE]
    if masters[HISTOGRAM] != lanes or lanes // 2 not in CHANNELS or lanes % 2:
        sys.exit(f"floorplan: {masters[TABLE]} tables and {masters[HISTOGRAM]} histograms, expected "
                 f"one of each for 6 or 8 lanes")
    columns = lanes // 2
    names = CHANNELS[columns]

    # AREA
    labels = label_lanes(cells)
    area = collections.Counter()
    synth_area = 0.0
    macro_area = 0.0
    for (master, _, _), label in zip(cells, labels):
        width, height = sizes[master]
        if master in (TABLE, HISTOGRAM):
            macro_area += width * height
            continue
        synth_area += width * height
        twin_width, twin_height = sizes[scan_twin(master, sizes)]
        group = "spine" if label in (None, SPINE) else ("north" if label < columns else "south")
        area[group] += twin_width * twin_height
    cell_area = sum(area.values())

    # OUTLINE
    # The die and core are settings of the flow, fixed at RTL freeze, so a new netlist is only
    # judged against them: the routed area it is expected to give must stay within the band.
    die = args.die_area
    core = args.core_area
    if not (die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3]):
        sys.exit(f"floorplan: the core {core} does not lie inside the die {die}")
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    utilization = 100 * (cell_area * ROUTED_GROWTH + macro_area) / (core_width * core_height)
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        sys.exit(f"floorplan: the fixed core gives {utilization:.2f}% routed utilization (estimate), "
                 f"outside {UTILIZATION_BAND[0]:g}% to {UTILIZATION_BAND[1]:g}%")

    # COLUMNS AND CHANNELS
    spare = core_width - columns * COLUMN - sum(CHANNEL_MINIMUM[name] for name in names)
    if spare < 0:
        sys.exit(f"floorplan: core width {core_width:.2f} um leaves no room for {columns} columns and "
                 f"the narrowest channels; the lane rows must be redrawn")
    channel = {name: snap(CHANNEL_MINIMUM[name] + spare / len(names), SITE_WIDTH, math.floor)
               for name in names}
    channel["P"] = core_width - columns * COLUMN - sum(channel[name] for name in names if name != "P")
    # Columns west of P start at the core's west edge, those east of it end at its east edge.
    p_gap = names.index("P")
    column_x = [core[0] + sum(COLUMN + channel[name] for name in names[:column])
                for column in range(p_gap + 1)]
    column_x += [core[2] - COLUMN - sum(COLUMN + channel[name] for name in names[gap + 1:])
                 for gap in range(p_gap, len(names))]

    # ROWS
    table_width, table_height = sizes[TABLE]
    hist_width, hist_height = sizes[HISTOGRAM]
    free = core_height - 2 * (table_height + hist_height)
    # The west and east pins enter at spine height, two tracks apart.
    edge_bits = max(sum(ports.get(name, 1) for name in names) / len(PIN_LAYERS[edge])
                    for edge, names in (("west", WEST_PINS), ("east", EAST_PINS)))
    spine = max(free * area["spine"] / cell_area, edge_bits * 2 * HORIZONTAL_PITCH + 2 * PIN_CLEARANCE)
    band_north = (free - spine) * area["north"] / (area["north"] + area["south"])
    row_y = {
        "hist_north": core[3] - hist_height,
        "table_north": snap(core[3] - hist_height - band_north - table_height - core[1], ROW_HEIGHT) + core[1],
    }
    row_y["table_south"] = snap(row_y["table_north"] - spine - table_height - core[1], ROW_HEIGHT,
                                math.floor) + core[1]
    row_y["hist_south"] = core[1]
    spine_low = row_y["table_south"] + table_height
    spine_high = row_y["table_north"]
    band_south = row_y["table_south"] - row_y["hist_south"] - hist_height
    band_north = row_y["hist_north"] - row_y["table_north"] - table_height
    if min(band_south, band_north) < 2 * KEEPOUT + ROW_HEIGHT:
        sys.exit("floorplan: the bands are too low to hold the lanes")

    # MACROS
    # North to south: histograms R0, band N, tables MX, spine, tables R0, band S, histograms MX.
    # Each half holds lanes 0 to half - 1 (north) or the rest (south), one column a lane.
    rows = [("hist", "north", "R0", "hist_north", hist_width, hist_height, "bottom"),
            ("table", "north", "MX", "table_north", table_width, table_height, "top"),
            ("table", "south", "R0", "table_south", table_width, table_height, "bottom"),
            ("hist", "south", "MX", "hist_south", hist_width, hist_height, "top")]
    macros, keepouts = [], []
    for kind, half, orient, row, width, height, pin_edge in rows:
        for column in range(columns):
            lane = column + (0 if half == "north" else columns)
            x = column_x[column] if column <= p_gap else column_x[column] + COLUMN - width
            y = row_y[row]
            macros.append((kind, lane, grid(x), grid(y), orient, grid(x + width), grid(y + height)))
            if pin_edge == "bottom":
                keepouts.append((grid(x), grid(y - KEEPOUT), grid(x + width), grid(y)))
            else:
                keepouts.append((grid(x), grid(y + height), grid(x + width), grid(y + height + KEEPOUT)))

    # Channels A and B stay clear beside every macro row; P only beside the tables, because the
    # pass-through stages sit at its two ends.
    soft = []
    for kind, half, orient, row, width, height, pin_edge in rows:
        row_macros = sorted((m for m in macros if m[0] == kind and (m[1] < columns) == (half == "north")),
                            key=lambda m: m[2])
        for gap, name in enumerate(names):
            if name == "P" and kind == "hist":
                continue
            left, right = row_macros[gap][5], row_macros[gap + 1][2]
            soft.append((left, row_y[row], right, grid(row_y[row] + height)))

    # PASS-THROUGH STAGES
    # The first stage fills the top of channel P and the second its bottom, so that the
    # run across the die between them has a whole cycle.
    hist_row = sorted((m for m in macros if m[0] == "hist" and m[1] < columns), key=lambda m: m[2])
    p_west, p_east = hist_row[p_gap][5], hist_row[p_gap + 1][2]
    passthrough = {"first": (p_west, row_y["hist_north"], p_east, core[3]),
                   "second": (p_west, core[1], p_east, grid(core[1] + hist_height))}

    # PINS
    channel_p = (p_west + PIN_CLEARANCE, p_east - PIN_CLEARANCE)
    spine_span = (spine_low + PIN_CLEARANCE, spine_high - PIN_CLEARANCE)
    pins = [("west", spine_span, WEST_PINS), ("east", spine_span, EAST_PINS),
            ("north", channel_p, NORTH_PINS), ("south", channel_p, SOUTH_PINS)]
    for edge, (low, high), names in pins:
        missing = [name for name in names if name not in ports]
        if missing:
            sys.exit(f"floorplan: the netlist has no port {', '.join(missing)}")
        bits = sum(ports[name] for name in names)
        pitch = VERTICAL_PITCH if edge in ("north", "south") else HORIZONTAL_PITCH
        room = (high - low) * len(PIN_LAYERS[edge]) / (2 * pitch)
        if bits > room:
            sys.exit(f"floorplan: {bits} pins do not fit the {edge} segment of {high - low:.1f} um")
    unplaced = set(ports) - {name for _, _, names in pins for name in names}
    if unplaced:
        sys.exit(f"floorplan: no edge is given for port {', '.join(sorted(unplaced))}")

    # TOP STRAPS
    taps = {round(f * STRAP_DIVISIONS): "north" for f in NORTH_TAPS}
    taps.update({round(f * STRAP_DIVISIONS): "south" for f in SOUTH_TAPS})
    straps = []
    for k in range(1, STRAP_DIVISIONS):
        centre = die[2] * k / STRAP_DIVISIONS
        width = TAP_WIDTH if k in taps else STRAP_WIDTH
        vdd = grid(snap(centre - PAIR_GAP / 2 - width, MANUFACTURING_GRID))
        straps.append((vdd, width, taps.get(k, "")))

    return dict(lanes=lanes, die=die, core=core, utilization=utilization, cell_area=cell_area, synth_area=synth_area, macro_area=macro_area,
                area=area, channel=channel, column_x=column_x, spine=(spine_low, spine_high),
                band_north=band_north, band_south=band_south, macros=macros, keepouts=keepouts,
                soft=soft, passthrough=passthrough, pins=pins, straps=straps, cells=len(cells))


# Settings files of the flow, each with the files that it includes ahead of its own lines. An
# include names a file beside the including one.
INCLUDE = re.compile(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$")


def read_settings(path):
    settings = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        included = INCLUDE.match(line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_tcl(plan, path):
    lines = [f"set die_area {tcl_list(plan['die'])}",
             f"set core_area {tcl_list(plan['core'])}",
             f"set pair_gap {PAIR_GAP:g}",
             "set macro_sites [dict create]"]
    for kind, lane, x, y, orient, _, _ in plan["macros"]:
        lines.append(f"dict set macro_sites {kind} {lane} {{{x:g} {y:g} {orient}}}")
    lines.append("set macro_masters [dict create table " + TABLE + " hist " + HISTOGRAM + "]")
    lines.append("set keepouts {" + " ".join(tcl_list(r) for r in plan["keepouts"]) + "}")
    lines.append("set soft_blockages {" + " ".join(tcl_list(r) for r in plan["soft"]) + "}")
    lines.append("set macro_rows {" + " ".join(
        f"{{{y:g} {grid(y + h):g}}}" for y, h in sorted(set((m[3], m[6] - m[3]) for m in plan["macros"]))) + "}")
    lines.append("set passthrough_regions [dict create " + " ".join(
        f"{stage} {tcl_list(box)}" for stage, box in plan["passthrough"].items()) + "]")
    lines.append("set pin_segments {")
    for edge, (low, high), names in plan["pins"]:
        lines.append(f"  {{{edge} {grid(low):g} {grid(high):g} {{{' '.join(PIN_LAYERS[edge])}}} "
                     f"{{{' '.join(names)}}}}}")
    lines.append("}")
    lines.append("set top_straps {" + " ".join(f"{{{x:g} {w:g} {t or '-'}}}" for x, w, t in plan["straps"]) + "}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def report(plan):
    die, core = plan["die"], plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = plan["cell_area"] + plan["macro_area"]
    columns = plan["lanes"] // 2
    lines = [
        f"netlist cells           {plan['cells']}",
        f"cell area, synthesized  {plan['synth_area']:.0f} um2",
        f"cell area, scan flops   {plan['cell_area']:.0f} um2 (spine {plan['area']['spine']:.0f}, "
        f"lanes 0-{columns - 1} {plan['area']['north']:.0f}, lanes {columns}-{2 * columns - 1} "
        f"{plan['area']['south']:.0f})",
        f"macro area              {plan['macro_area']:.0f} um2",
        f"die                     {die[2]:.2f} x {die[3]:.2f} um, ratio {die[2] / die[3]:.4f}",
        f"core                    {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2",
        f"utilization, scan flops {100 * used / core_area:.2f} %",
        f"utilization, routed     {plan['utilization']:.2f} % (estimate, {UTILIZATION_BAND[0]:g} to "
        f"{UTILIZATION_BAND[1]:g} allowed)",
        f"{'channels ' + ', '.join(plan['channel']):23} {', '.join(f'{width:.2f}' for width in plan['channel'].values())} um",
        f"band N, spine, band S   {plan['band_north']:.2f}, {plan['spine'][1] - plan['spine'][0]:.2f}, "
        f"{plan['band_south']:.2f} um",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Place the macro rows, keep-outs, pin segments and top straps of bpe.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--tcl", required=True, help="geometry for the floorplan scripts")
    parser.add_argument("--config", required=True, help="flow settings with DIE_AREA and CORE_AREA")
    parser.add_argument("--report", help="figures, also printed")
    args = parser.parse_args()
    settings = read_settings(args.config)
    for name in ("DIE_AREA", "CORE_AREA"):
        values = settings.get(name, "").split()
        if len(values) != 4:
            sys.exit(f"floorplan: {args.config} gives no {name} of four numbers")
        setattr(args, name.lower(), tuple(float(value) for value in values))

    plan = build(args)
    write_tcl(plan, args.tcl)
    figures = report(plan)
    print(figures)
    if args.report:
        with open(args.report, "w") as out:
            out.write(figures + "\n")


if __name__ == "__main__":
    main()
