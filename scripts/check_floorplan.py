#!/usr/bin/env python3
import argparse
import collections
import copy
import os
import re
import sys

# TARGETS
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01         # relative
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0     # points
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
KEEPOUT_DEPTH = (9.0, 11.0)     # um along each macro pin edge
CENTRE_SPAN = 0.1               # at 8 lanes, north and south pins within this share of the width from the middle
TAP_WIDTH = 30.0
MANUFACTURING_GRID = 0.005
NORTH_TAPS = (1 / 6, 1 / 2, 5 / 6)
SOUTH_TAPS = (1 / 4, 3 / 4)
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
TABLE = "RM_IHPSG13_1P_512x32_c2_bm_bist"
HISTOGRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"
CORE_CHAINS = 7

# Sides of the ports, first match wins.
PIN_SIDES = [("pt_in_*", "north"), ("pt_out_*", "south"), ("scan_out*", "south"), ("res_*", "east"),
             ("hit_*", "west"), ("trk_*", "west"), ("ring_*", "west"), ("mbist_*", "west"),
             ("scan_en", "west"), ("test_mode", "west"), ("scan_in*", "west"), ("clk", "west"),
             ("rst_n", "west")]

# Expected orientation (DEF names) and row of each macro by lane.
MACRO_ROWS = {(HISTOGRAM, True): ("N", 0), (TABLE, True): ("FS", 1),
              (TABLE, False): ("N", 2), (HISTOGRAM, False): ("FS", 3)}
LANE_PATTERN = re.compile(r"lane\w*?[\[_]?(\d+)")

# SPARE CELLS
REGISTER_PATTERN = re.compile(r"sg13g2_s?dfr")
BUFFER_PATTERN = re.compile(r"sg13g2_buf_\d+$")
LANES = 8
# Release 1.1 took about three repair buffers a lane besides the cells of its patch.


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    return [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
            os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
            os.path.join(sram, TABLE + ".lef"), os.path.join(sram, HISTOGRAM + ".lef")]


def read_lefs(paths):
    """Sizes, classes and signal pins (direction, lowest y) of every macro; site sizes."""
    masters, sites = {}, {}
    for path in paths:
        master = site = pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] != "END"
                elif properties:
                    continue
                elif words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": (0, 0), "class": "", "pins": {}})
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and site and master is None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not pin:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "low": None, "signal": True}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    pin["signal"] = words[1] in ("SIGNAL", "CLOCK")
                elif words[0] == "RECT" and pin:
                    low = float(words[2])
                    pin["low"] = low if pin["low"] is None else min(pin["low"], low)
                elif words[0] == "END" and pin and len(words) > 1 and words[1] in master["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                    master = None
    return masters, sites


def statements(lines):
    """Joins the lines of a DEF section into statements that end in ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": collections.defaultdict(list), "blockages": [],
              "rows": [], "nets": {}, "layers": set(), "regions": 0}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section, body = words[0], []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            place = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
            design["components"][words[1]] = (words[2], place)
        elif section == "PINS":
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
                if not layer or not place:
                    continue
                design["layers"].add(layer.group(1))
                x, y = int(place.group(1)), int(place.group(2))
                x1, y1, x2, y2 = (int(layer.group(i)) for i in range(2, 6))
                design["pins"][words[1]].append({
                    "net": words[4] if len(words) > 4 and words[3] == "NET" else words[1],
                    "direction": direction.group(1) if direction else "",
                    "layer": layer.group(1), "x": x, "y": y,
                    "box": (x + x1, y + y1, x + x2, y + y2)})
        elif section == "BLOCKAGES":
            box = [int(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for n in n]
            if "PLACEMENT" in statement and len(box) == 4:
                design["blockages"].append(("+ SOFT" in statement or "+ PARTIAL" in statement, tuple(box)))
            elif "LAYER" in statement:
                design["layers"].add(words[words.index("LAYER") + 1])
        elif section == "SPECIALNETS":
            design["layers"].update(re.findall(r"(?:NEW|ROUTED|FIXED|COVER) (\w+) \d+", statement))
        elif section == "NETS":
            # Connections come before the first property; routed points after it look alike.
            connections = statement.split(" + ")[0]
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", connections)
            design["layers"].update(re.findall(r"(?:NEW|ROUTED|FIXED|COVER) (\w+) ", statement))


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


class Check:
    def __init__(self):
        self.misses = []
        self.passes = []
        self.notes = []

    def expect(self, condition, passed, missed):
        (self.passes if condition else self.misses).append(passed if condition else missed)
        return condition


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def lane_of(name):
    match = LANE_PATTERN.search(name.replace("\\", ""))
    return int(match.group(1)) if match else None


def check_outline(check, design, masters, sites, cell_growth, settings):
    dbu = design["dbu"]
    die = design["die"]
    outline = settings.get("DIE_AREA", "").split()
    if check.expect(len(outline) == 4, "DIE_AREA set", "the flow settings give no DIE_AREA of four numbers"):
        want = tuple(round(float(value) * dbu) for value in outline)
        check.expect(tuple(die) == want, f"die {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um "
                     f"as set", f"the die {tuple(v / dbu for v in die)} is not DIE_AREA {outline}")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"outline ratio {ratio:.4f}",
                 f"outline ratio {ratio:.4f} is not {ASPECT} within {100 * ASPECT_TOLERANCE:g}%")

    if not check.expect(design["rows"], "rows present", "the DEF has no rows"):
        return None
    left = bottom = float("inf")
    right = top = float("-inf")
    for row in design["rows"]:
        site_width, site_height = sites[row[2]]
        x, y, columns, rows = int(row[3]), int(row[4]), int(row[7]), int(row[9])
        step_x = int(row[11]) if len(row) > 11 else round(site_width * dbu)
        step_y = int(row[12]) if len(row) > 12 else round(site_height * dbu)
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + columns * step_x)
        top = max(top, y + (rows - 1) * step_y + round(site_height * dbu))
    core = (left, bottom, right, top)
    used = 0.0
    for master, _ in design["components"].values():
        if master.startswith(FILL_PREFIXES):
            continue
        width, height = masters[master]["size"]
        used += width * height * (1.0 if master in (TABLE, HISTOGRAM) else cell_growth)
    core_area = (right - left) * (top - bottom) / dbu ** 2
    utilization = 100 * used / core_area
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.2f}%",
                 f"utilization {utilization:.2f}% is not {UTILIZATION:g}% within "
                 f"{UTILIZATION_TOLERANCE:g} point")
    return core


def check_macros(check, design, masters, core, lanes):
    dbu = design["dbu"]
    half = lanes // 2
    macros = {(master, lane_of(name)): (name, place)
              for name, (master, place) in design["components"].items() if master in (TABLE, HISTOGRAM)}
    expected = {(master, lane) for master in (TABLE, HISTOGRAM) for lane in range(lanes)}
    complete = check.expect(set(macros) == expected, f"{2 * lanes} macros, one table and one histogram per lane",
                            f"macros found {sorted(macros, key=str)}, expected a table and a histogram "
                            f"for lanes 0 to {lanes - 1}")

    rows = collections.defaultdict(set)
    keepouts = [box for soft, box in design["blockages"] if not soft]
    for (master, lane), (name, place) in sorted(macros.items(), key=str):
        if lane not in range(lanes):
            continue
        x, y, orient = place
        want, row = MACRO_ROWS[(master, lane < half)]
        check.expect(orient == want, f"{name} {orient}", f"{name} is {orient}, expected {want}")
        grid = round(MANUFACTURING_GRID * dbu)
        check.expect(x % grid == 0 and y % grid == 0, f"{name} on the manufacturing grid",
                     f"{name} is off the {MANUFACTURING_GRID:g} um grid")
        rows[row].add(y)
        width, height = (round(v * dbu) for v in masters[master]["size"])

        # Keep-out strip along the edge that holds the pins.
        lows = [p["low"] for p in masters[master]["pins"].values() if p["signal"] and p["low"] is not None]
        pins_at_bottom = bool(lows) and min(lows) < 1.0
        edge_low = pins_at_bottom == (orient in ("N", "FN"))
        edge = y if edge_low else y + height
        found = [(b[3] - b[1]) / dbu for b in keepouts
                 if b[0] <= x + dbu and b[2] >= x + width - dbu and (b[3] if edge_low else b[1]) == edge]
        check.expect(any(KEEPOUT_DEPTH[0] <= depth <= KEEPOUT_DEPTH[1] for depth in found),
                     f"{name} keep-out at its pin edge",
                     f"{name} has no keep-out of {KEEPOUT_DEPTH[0]:g} to {KEEPOUT_DEPTH[1]:g} um "
                     f"along its pin edge")

    if not complete:
        return
    row_y = [rows[r] for r in range(4)]
    check.expect(all(len(ys) == 1 for ys in row_y), "macro rows aligned", "a macro row is not aligned")
    heights = [max(ys) for ys in row_y]
    check.expect(heights == sorted(heights, reverse=True),
                 f"rows north to south: histograms 0-{half - 1}, tables 0-{half - 1}, tables {half}-{lanes - 1}, "
                 f"histograms {half}-{lanes - 1}",
                 "macro rows are out of order north to south")
    for master in (TABLE, HISTOGRAM):
        for first in (0, half):
            xs = [macros[(master, lane)][1][0] for lane in range(first, first + half)]
            check.expect(xs == sorted(xs), f"{master} lanes {first}-{first + half - 1} west to east",
                         f"{master} lanes {first} to {first + half - 1} are not in column order")
    if core:
        hist_height = round(masters[HISTOGRAM]["size"][1] * dbu)
        north = macros[(HISTOGRAM, 0)][1][1] + hist_height
        south = macros[(HISTOGRAM, half)][1][1]
        west = min(macros[(m, lane)][1][0] for m in (TABLE, HISTOGRAM) for lane in (0, half))
        east = max(macros[(m, lane)][1][0] + round(masters[m]["size"][0] * dbu)
                   for m in (TABLE, HISTOGRAM) for lane in (half - 1, lanes - 1))
        check.expect((north, south, west, east) == (core[3], core[1], core[0], core[2]),
                     "macros flush with the core edges",
                     "the outer macros are not flush with the core edges")


def check_pins(check, design, masters, lanes):
    die = design["die"]
    width = die[2] - die[0]

    # The pass-through bus enters and leaves in the widest channel between the histograms.
    hist = sorted((place[0], place[0] + round(masters[master]["size"][0] * design["dbu"]))
                  for master, place in design["components"].values() if master == HISTOGRAM and place)
    gaps = sorted(((hist[k + 1][0] - hist[k][1], hist[k][1], hist[k + 1][0]) for k in range(len(hist) - 1)
                   if hist[k + 1][0] > hist[k][1]), reverse=True)
    channel = gaps[0][1:] if gaps else None
    for name, ports in sorted(design["pins"].items()):
        if ports[0]["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        want = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name)),
                    None)
        port = ports[0]
        got = side_of(port["x"], port["y"], die)
        if not check.expect(want == got, f"{name} {got}", f"{name} is on the {got} edge, expected {want}"):
            continue
        if want in ("north", "south") and lanes == 8:
            check.expect(abs(port["x"] - die[0] - width / 2) <= CENTRE_SPAN * width,
                         f"{name} central", f"{name} is not in the centre of the {want} edge")
        if want in ("north", "south"):
            check.expect(channel and channel[0] < port["x"] < channel[1], f"{name} in the pass-through channel",
                         f"{name} does not lie in the widest channel between the histograms")
        check.expect(port["layer"] in SIGNAL_LAYERS, f"{name} on {port['layer']}",
                     f"{name} is on {port['layer']}, not on a signal layer")

    # Supply taps: five per rail, VDD and VSS side by side on TopMetal1.
    dbu = design["dbu"]
    taps = {"VDD": design["pins"].get("VDD", []), "VSS": design["pins"].get("VSS", [])}
    for net, ports in taps.items():
        check.expect(len(ports) == len(NORTH_TAPS) + len(SOUTH_TAPS), f"{net} has {len(ports)} pins",
                     f"{net} has {len(ports)} pins, expected {len(NORTH_TAPS) + len(SOUTH_TAPS)} taps")
        for port in ports:
            box_width = (port["box"][2] - port["box"][0]) / dbu
            check.expect(port["layer"] == SUPPLY_PIN_LAYER and abs(box_width - TAP_WIDTH) < 0.01,
                         f"{net} tap on {SUPPLY_PIN_LAYER}",
                         f"{net} pin on {port['layer']}, {box_width:g} um wide, is no "
                         f"{TAP_WIDTH:g} um tap on {SUPPLY_PIN_LAYER}")
    for side, fractions in (("north", NORTH_TAPS), ("south", SOUTH_TAPS)):
        for fraction in fractions:
            centre = die[0] + fraction * width
            pair = [next((p for p in taps[net] if side_of(p["x"], p["y"], die) == side
                          and abs(p["x"] - centre) <= (TAP_WIDTH + 10) * dbu), None) for net in ("VDD", "VSS")]
            check.expect(all(pair), f"{side} tap pair at {fraction:.3f} of the width",
                         f"no VDD and VSS tap pair at {fraction:.3f} of the {side} edge")


def check_layers(check, design, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(top == SIGNAL_LAYERS[-1], f"signals up to {top}",
                 f"MAX_ROUTING_LAYER is '{top}', expected {SIGNAL_LAYERS[-1]}")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    check.expect(bottom in SIGNAL_LAYERS, f"signals from {bottom}",
                 f"MIN_ROUTING_LAYER is '{bottom}', not one of Metal1 to Metal5")
    check.expect(CHIP_LAYER not in design["layers"], f"nothing on {CHIP_LAYER}",
                 f"the layout has shapes on {CHIP_LAYER}, which belongs to the chip")


def check_scan(check, design, masters, settings, spare_prefix=None, used=()):
    for hook in ("POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_TCL"):
        check.expect(bool(settings.get(hook)), f"{hook} set", f"{hook} is not set, so scan is left out")
    flops = [name for name, (master, _) in design["components"].items() if re.search(r"_s?df", master)]
    plain = [name for name in flops if "_sdf" not in design["components"][name][0]]
    check.expect(flops and not plain, f"{len(flops)} flip-flops, all scan flops",
                 f"{len(plain)} of {len(flops)} flip-flops are no scan flops, such as {plain[:3]}")

    # Chains: walk each from scan_in[k] over SCD and Q to scan_out[k].
    pin_net = {ports[0]["net"]: name for name, ports in design["pins"].items()}
    drivers = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                continue
            master = masters[design["components"][component][0]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = component
    q_net = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if pin == "Q":
                q_net[component] = net
    port_nets = {name: ports[0]["net"] for name, ports in design["pins"].items()}

    # The clock of a flop is the input port found back through buffers and clock gates.
    clock_input = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component != "PIN" and pin in ("CLK", "A"):
                clock_input.setdefault(component, net)

    def clock_port(component):
        net = clock_input.get(component)
        for _ in range(64):
            if net is None:
                return None
            if net in pin_net and design["pins"][pin_net[net]][0]["direction"] == "INPUT":
                return pin_net[net]
            net = clock_input.get(drivers.get(net))
        return None

    # Repair may have put buffers into a chain, so each step looks through them.
    buffer_output = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component != "PIN" and pin in ("X", "Y") and re.search(
                    r"_(buf|inv|dlygate4sd\d)_", design["components"][component][0]):
                buffer_output[component] = net
    loads_of = collections.defaultdict(list)
    for net, terms in design["nets"].items():
        for component, pin in terms:
            loads_of[net].append((component, pin))

    def next_stage(net, end):
        frontier, seen = [net], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                return "end"
            for component, pin in loads_of[net]:
                if pin == "SCD":
                    return component
                if pin == "A" and component in buffer_output:
                    frontier.append(buffer_output[component])
        return None

    visited = set()
    for chain in range(CORE_CHAINS + 1):
        end = port_nets.get(f"scan_out[{chain}]")
        net, length, clocks = port_nets.get(f"scan_in[{chain}]"), 0, set()
        stage = next_stage(net, end) if net else None
        while stage not in (None, "end") and stage not in visited:
            visited.add(stage)
            clocks.add(clock_port(stage))
            length += 1
            net = q_net.get(stage)
            stage = next_stage(net, end) if net else None
        want = "ring_clk" if chain == CORE_CHAINS else "clk"
        check.expect(stage == "end" and length > 0 and clocks == {want},
                     f"chain {chain}: {length} flops on {want}",
                     f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] over "
                     f"{want} flops alone (walked {length}, clocks {sorted(map(str, clocks))})")
    if not spare_prefix:
        scan_flops = len(flops) - len(plain)
        check.expect(len(visited) == scan_flops, "every scan flop in a chain",
                     f"{scan_flops - len(visited)} of {scan_flops} scan flops are in no chain")
        return

    # Spares off the chains
    # A spare flop that a fix took is a scan flop like any other, on a chain.
    spares = {name for name in flops if name.startswith(spare_prefix) and name not in used}
    scan_flops = set(flops) - set(plain) - spares
    loose = sorted(scan_flops - visited)
    stitched = sorted(spares & visited)
    check.expect(not loose, f"every scan flop in a chain, {len(spares)} spare flops ({spare_prefix}*) not stitched",
                 f"{len(loose)} of {len(scan_flops)} scan flops are in no chain, such as {', '.join(loose[:3])}")
    check.expect(not stitched, "no spare flop in a chain",
                 f"{len(stitched)} spare flops are stitched into a chain, such as {', '.join(stitched[:3])}")


def centre_of(design, masters, name):
    """Centre of a placed cell in um."""
    master, place = design["components"][name]
    width, height = masters[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] / design["dbu"] + width / 2, place[1] / design["dbu"] + height / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_mix(settings):
    mix = {}
    for item in settings["SPARE_MIX"].split():
        master, count = item.split(":")
        mix[master] = int(count)
    return mix


def spare_clusters(design, prefix):
    """Spares and tie cells of each cluster, and the cells of the prefix that fit neither name."""
    pattern = re.compile(re.escape(prefix) + r"(c\d+)_(tie)?\d+$")
    clusters = collections.defaultdict(lambda: {"spares": [], "ties": []})
    strays = []
    for name in design["components"]:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if match:
            clusters[prefix + match.group(1)]["ties" if match.group(2) else "spares"].append(name)
        else:
            strays.append(name)
    return clusters, strays


def check_spare_cells(check, design, masters, settings, clusters, strays, depleted=(), used=()):
    prefix = settings["SPARE_PREFIX"]
    mix = read_mix(settings)
    spares = [name for cluster in clusters.values() for name in cluster["spares"]]
    ties = [name for cluster in clusters.values() for name in cluster["ties"]]
    check.expect(spares, f"{len(clusters)} spare clusters, {len(spares)} spares, {len(ties)} tie cells",
                 f"the DEF holds no spares named {prefix}cNN_MMM")
    check.expect(not strays, f"every {prefix}* cell named as a spare or a tie cell",
                 f"{len(strays)} cells named {prefix}* are neither {prefix}cNN_MMM nor {prefix}cNN_tieK, "
                 f"such as {', '.join(sorted(strays)[:3])}")
    unplaced = sorted(name for name in spares + ties if design["components"][name][1] is None)
    check.expect(not unplaced, "every spare and tie cell placed",
                 f"{len(unplaced)} spare or tie cells are not placed, such as {', '.join(unplaced[:3])}")
    tie_cell = settings["SPARE_TIE_CELL"]
    wrong = sorted(name for name in ties if design["components"][name][0] != tie_cell)
    check.expect(not wrong, f"every tie cell a {tie_cell}",
                 f"{len(wrong)} tie cells are no {tie_cell}, such as {', '.join(wrong[:3])}")

    # Full mix in every cluster
    for cluster, cells in sorted(clusters.items()):
        counts = collections.Counter(design["components"][name][0] for name in cells["spares"])
        short = {master: count - counts[master] for master, count in mix.items() if counts[master] < count}
        mixes = min(counts[master] // count for master, count in mix.items())
        if short and cluster in depleted:
            check.notes.append(f"{cluster}: {mixes} full mixes left, since a fix used {depleted[cluster]}")
            continue
        check.expect(not short, f"{cluster}: {mixes} full mix{'es' if mixes > 1 else ''}",
                     f"{cluster} lacks {', '.join(f'{count} {master}' for master, count in sorted(short.items()))} "
                     f"for a full mix")

    # Tied inputs and open outputs
    if not check.expect(design["nets"], "nets present", "the DEF has no nets, so the spare ties cannot be read"):
        return
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    tie_pin = settings["SPARE_TIE_PIN"]
    tie_nets = {net_of[(name, tie_pin)]: name for name in ties if (name, tie_pin) in net_of}
    spare_names = set(spares)
    untied, driving = [], []
    for name in sorted(spares):
        for pin, figures in sorted(masters[design["components"][name][0]]["pins"].items()):
            if not figures["signal"]:
                continue
            net = net_of.get((name, pin))
            if figures["direction"] == "INPUT" and net not in tie_nets:
                untied.append(f"{name}/{pin} on {net or 'no net'}")
            elif figures["direction"] != "INPUT" and net and len(design["nets"][net]) > 1:
                driving.append(f"{name}/{pin} on {net}")
    check.expect(not untied, f"every spare input tied to a {tie_cell} of the spares",
                 f"{len(untied)} spare inputs are not tied to a {tie_cell} of the spares, such as "
                 f"{', '.join(untied[:3])}")
    check.expect(not driving, "every spare output open",
                 f"{len(driving)} spare outputs drive a net, such as {', '.join(driving[:3])}")

    # Tie fanout
    fanout = int(settings["SPARE_TIE_FANOUT"])
    loads = {net: [term for term in design["nets"][net] if term != (tie, tie_pin)] for net, tie in tie_nets.items()}
    crowded = sorted(f"{net} ({len(terms)})" for net, terms in loads.items() if len(terms) > fanout)
    check.expect(not crowded, f"no tie net has more than {fanout} loads",
                 f"{len(crowded)} tie nets have more than {fanout} loads, such as {', '.join(crowded[:3])}")
    # A used spare may keep a tied input only while its output drives the fix, as a constant.
    constants = {name for name in used if name in design["components"] and any(
        figures["direction"] != "INPUT" and figures["signal"] and net_of.get((name, pin))
        and len(design["nets"][net_of[(name, pin)]]) > 1
        for pin, figures in masters[design["components"][name][0]]["pins"].items())}
    foreign = sorted(f"{component}/{pin}" for terms in loads.values() for component, pin in terms
                     if component not in spare_names and component not in constants)
    check.expect(not foreign, "tie nets tie spares alone",
                 f"{len(foreign)} loads of the tie nets are no spare inputs, such as {', '.join(foreign[:3])}")


def mix_reach(point, cells, mix):
    """Smallest distance from a point within which a cluster holds the full mix."""
    farthest = 0.0
    for master, count in mix.items():
        distances = sorted(distance(point, centre) for centre in cells.get(master, ()))
        if len(distances) < count:
            return float("inf")
        farthest = max(farthest, distances[count - 1])
    return farthest


def read_reach(path):
    """Reach of each register in um, as the spare plan derived it from the register's slack."""
    reach = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"check_floorplan: FAIL, cannot read '{line.strip()}' in {path}")
            reach[words[0]] = float(words[1])
    return reach


def check_spare_reach(check, design, masters, settings, clusters, reach, before=None):
    prefix = settings["SPARE_PREFIX"]
    mix = read_mix(settings)
    if before is not None:
        # Registers that had their cover before a fix took spares lose it to the fix alone.
        lost = Check()
        check_spare_reach(lost, design, masters, settings, before, reach)
        if lost.misses:
            check.misses.append(f"before the fix: {lost.misses[0]}")
            return

    # Cluster boxes
    placed = []
    for cells in clusters.values():
        by_master = collections.defaultdict(list)
        for name in cells["spares"]:
            if design["components"][name][1]:
                by_master[design["components"][name][0]].append(centre_of(design, masters, name))
        centres = [centre for group in by_master.values() for centre in group]
        if centres:
            box = (min(x for x, _ in centres), min(y for _, y in centres),
                   max(x for x, _ in centres), max(y for _, y in centres))
            placed.append((box, by_master))
    registers = sorted(name for name, (master, place) in design["components"].items()
                       if place and REGISTER_PATTERN.match(master) and not name.startswith(prefix))
    if not check.expect(registers and placed, f"{len(registers)} registers and {len(placed)} placed clusters",
                        "the DEF has no registers or no placed spares"):
        return

    unknown = [name for name in registers if name.replace("\\", "") not in reach]
    if not check.expect(not unknown, f"a reach for each of {len(registers)} registers",
                        f"{len(unknown)} registers have no reach, such as {', '.join(unknown[:3])}"):
        return

    # Clusters are tried nearest box first, until no box is nearer than the best mix found.
    least, least_name, farthest, beyond = float("inf"), None, 0.0, []
    for name in registers:
        point = centre_of(design, masters, name)
        limit = reach[name.replace("\\", "")]
        gaps = sorted((max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3]),
                       index) for index, (box, _) in enumerate(placed))
        best = float("inf")
        for gap, index in gaps:
            if gap >= best:
                break
            best = min(best, mix_reach(point, placed[index][1], mix))
        if best > limit:
            beyond.append(f"{name} at {best:.1f} um of {limit:g}")
            continue
        farthest = max(farthest, best)
        if limit - best < least:
            least, least_name = limit - best, f"{name}, {best:.1f} um of {limit:g}"
    if beyond and before is not None:
        check.notes.append(f"{len(beyond)} registers lost their full spare mix within reach to the fix, such as "
                           f"{', '.join(beyond[:3])}; of the others the least margin is {least:.1f} um")
        return
    check.expect(not beyond, f"every register within its reach of a full spare mix, the least margin "
                             f"{least:.1f} um ({least_name}), the farthest {farthest:.1f} um",
                 f"{len(beyond)} registers have no full spare mix within their reach, such as {', '.join(beyond[:3])}")


def read_used(path):
    with open(path) as lines:
        return [line.split()[0] for line in lines if line.strip()]


def check_used_spares(check, design, masters, settings, clusters, used):
    """Spares that a fix rewired: each is taken out of its cluster and must carry the fix's nets."""
    net_of = {term: net for net, terms in design["nets"].items() for term in terms}
    tie_cell = settings["SPARE_TIE_CELL"]
    depleted = {}
    for name in used:
        cluster = next((key for key, cells in clusters.items() if name in cells["spares"]), None)
        if not check.expect(cluster, f"{name} is a spare", f"{name} is named as used but is no spare of the DEF"):
            continue
        clusters[cluster]["spares"].remove(name)
        master = design["components"][name][0]
        depleted[cluster] = ", ".join(filter(None, [depleted.get(cluster), master]))
        idle = []
        for pin, figures in sorted(masters[master]["pins"].items()):
            net = net_of.get((name, pin))
            if not figures["signal"]:
                continue
            drivers = [component for component, _ in design["nets"].get(net, ())
                       if design["components"].get(component, ("",))[0] == tie_cell]
            if figures["direction"] == "INPUT" and net is None:
                idle.append(f"{pin} open")
            elif figures["direction"] == "INPUT" and drivers:
                idle.append(f"{pin} tied")
            elif figures["direction"] != "INPUT" and (net is None or len(design["nets"][net]) < 2):
                idle.append(f"{pin} open")
        # A spare whose inputs all stay tied and whose output is wired gives a constant.
        inputs = [pin for pin, figures in masters[master]["pins"].items()
                  if figures["signal"] and figures["direction"] == "INPUT"]
        if inputs and all(f"{pin} tied" in idle for pin in inputs) and len(idle) == len(inputs):
            idle = []
        check.expect(not idle, f"used spare {name} ({master}) wired into the fix",
                     f"used spare {name} is not wired into the fix: {', '.join(idle)}")
    return depleted


def read_patch(path):
    """Cells of a patch and the register each serves: lines 'cell NAME MASTER NEAR'."""
    cells = []
    with open(path) as patch:
        for line in patch:
            words = line.split()
            if len(words) == 4 and words[0] == "cell":
                cells.append((words[1], words[2], words[3]))
    return cells


def unassigned(demands):
    """Demands left without a supply of their own; each demand lists the supplies it may take."""
    owner = {}

    def take(demand, seen):
        for supply in demands[demand][1]:
            if supply in seen:
                continue
            seen.add(supply)
            if supply not in owner or take(owner[supply], seen):
                owner[supply] = demand
                return True
        return False

    return [demands[demand][0] for demand in range(len(demands)) if not take(demand, set())]


def check_r23_cover(check, design, masters, settings, clusters, patch_path, reach):
    mix = read_mix(settings)
    patch = read_patch(patch_path)
    if not check.expect(patch, f"{len(patch)} cells in {patch_path}", f"{patch_path} names no cells"):
        return
    plain_names = {name.replace("\\", ""): name for name in design["components"]}
    spares = {name: centre_of(design, masters, name) for cells in clusters.values() for name in cells["spares"]
              if design["components"][name][1] and design["components"][name][0] in mix}

    def kind(master):
        return "buffer" if BUFFER_PATTERN.match(master) else master

    # Each cell of the patch takes a spare of its master within reach of the register that it serves,
    # and one cluster must hold all of a register's cells; the extra buffers may lie near either
    # register of the lane.
    cluster_of = {name: cluster for cluster, cells in clusters.items() for name in cells["spares"]}
    demands = []
    for lane in range(LANES):
        cells = [(master, near) for _, master, near in patch if lane_of(near) == lane]
        registers = sorted({near for _, near in cells})
        missing = [near for near in registers if near not in plain_names]
        absent = f"the patch names no cell for lane {lane}" if not cells else \
            f"lane {lane}: patched registers {', '.join(missing)} are not in the DEF"
        if not check.expect(cells and not missing, f"lane {lane}: {len(cells)} patch cells, {len(registers)} registers",
                            absent):
            continue
        missing = [near for near in registers if near.replace("\\", "") not in reach]
        if not check.expect(not missing, f"lane {lane}: a reach for each patched register",
                            f"lane {lane}: no reach for {', '.join(missing)}"):
            continue
        within = {}
        for near in registers:
            point = centre_of(design, masters, plain_names[near])
            limit = reach[near.replace("\\", "")]
            within[near] = [name for name, centre in spares.items() if distance(centre, point) <= limit]
            wanted = collections.Counter(kind(master) for master, register in cells if register == near)
            held = collections.defaultdict(collections.Counter)
            for name in within[near]:
                held[cluster_of[name]][kind(design["components"][name][0])] += 1
            whole = sorted(cluster for cluster, counts in held.items()
                           if all(counts[master] >= count for master, count in wanted.items()))
            check.expect(whole, f"{near}: its {sum(wanted.values())} patch cells in one cluster within "
                                f"{limit:g} um ({whole[0] if whole else ''})",
                         f"{near}: no one cluster within {limit:g} um holds its patch cells "
                         f"{dict(sorted(wanted.items()))}")
        anywhere = sorted(set().union(*within.values()))
        lane_demands = [(f"{master} for {near}", [name for name in within[near]
                                                  if kind(design["components"][name][0]) == kind(master)])
                        for master, near in cells]
        lane_demands += [("buffer", [name for name in anywhere
                                     if kind(design["components"][name][0]) == "buffer"])] * int(settings["SPARE_LANE_BUFFERS"])
        demands += lane_demands

        # Need and have by master
        need = collections.Counter(kind(master) for master, _ in cells)
        need["buffer"] += int(settings["SPARE_LANE_BUFFERS"])
        have = collections.Counter(kind(design["components"][name][0]) for name in anywhere)
        figures = ", ".join(f"{master} {need[master]}/{have[master]}" for master in sorted(need))
        left = unassigned(lane_demands)
        check.expect(not left, f"lane {lane} R23 cover within reach, need/have: {figures}",
                     f"lane {lane} is short of R23 cover within reach: no spare for "
                     f"{', '.join(left)} (need/have: {figures})")
    left = unassigned(demands)
    check.expect(not left, f"R23 cover on all lanes at once: {len(demands)} cells on distinct spares",
                 f"R23 on all lanes at once finds no distinct spare for {len(left)} of {len(demands)} cells, "
                 f"such as {', '.join(left[:3])}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings of bpe to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/flow/bpe_placed.def", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--lef", nargs="+", default=default_lefs(), help="technology, cell and macro LEF")
    parser.add_argument("--cell-growth", type=float, default=1.0,
                        help="factor on the standard-cell area for what the later stages add")
    parser.add_argument("--lanes", type=int, choices=(6, 8), default=8, help="lanes of the design")
    parser.add_argument("--spares", help="spare-cell settings; checks the spares and their reach")
    parser.add_argument("--reach", help="reach of each register from the spare plan; needed with --spares")
    parser.add_argument("--r23-patch", help="release 1.1's patch; checks that the spares could make it again")
    parser.add_argument("--used", help="spares that a fix rewired, one a line; counted apart from the unused ones")
    parser.add_argument("-v", "--verbose", action="store_true", help="print what passed too")
    args = parser.parse_args()
    if args.r23_patch and not args.spares:
        parser.error("--r23-patch needs --spares")
    if args.spares and not args.reach:
        parser.error("--spares needs --reach")
    if args.used and not args.spares:
        parser.error("--used needs --spares")

    for path in [args.def_file, args.config] + args.lef + [path for path in (args.spares, args.reach, args.r23_patch, args.used) if path]:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: FAIL, cannot read {path}")
    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    unknown = {master for master, _ in design["components"].values()} - set(masters)
    if unknown:
        sys.exit(f"check_floorplan: FAIL, no LEF for {sorted(unknown)[:5]}")

    check = Check()
    core = check_outline(check, design, masters, sites, args.cell_growth, settings)
    check_macros(check, design, masters, core, args.lanes)
    check_pins(check, design, masters, args.lanes)
    check_layers(check, design, settings)
    if not args.spares:
        check_scan(check, design, masters, settings)
    else:
        spare_settings = read_settings(args.spares)
        used = read_used(args.used) if args.used else []
        check_scan(check, design, masters, settings, spare_settings["SPARE_PREFIX"], set(used))
        clusters, strays = spare_clusters(design, spare_settings["SPARE_PREFIX"])
        before, depleted = None, {}
        if args.used:
            before = copy.deepcopy(clusters)
            check.expect(used, f"{len(used)} used spares in {args.used}", f"{args.used} names no spare")
            depleted = check_used_spares(check, design, masters, spare_settings, clusters, used)
        check_spare_cells(check, design, masters, spare_settings, clusters, strays, depleted, set(used))
        reach = read_reach(args.reach)
        check_spare_reach(check, design, masters, spare_settings, clusters, reach, before)
        if args.r23_patch:
            check_r23_cover(check, design, masters, spare_settings, clusters, args.r23_patch, reach)

    if args.verbose:
        for line in check.passes:
            print(f"pass: {line}")
    for line in check.notes:
        print(f"note: {line}")
    for line in check.misses:
        print(f"miss: {line}")
    print(f"check_floorplan: {len(check.passes)} passed, {len(check.misses)} failed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
