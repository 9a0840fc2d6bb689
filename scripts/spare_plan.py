#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

import numpy

FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")
REGISTER_PATTERN = re.compile(r"sg13g2_s?dfr")
CANDIDATE_PITCH = 20.0
MACRO_MARGIN = 12.0


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def mix_of(settings):
    mix = {}
    for item in settings["SPARE_MIX"].split():
        cell, count = item.split(":")
        mix[cell] = int(count)
    return mix


# LIBERTY AND WIRES

def liberty_cell(text, cell):
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not match:
        sys.exit(f"spare_plan: no cell {cell} in the Liberty file")
    end = re.search(r'\n\s*cell\s*\(', text[match.end():])
    return text[match.start():match.end() + (end.start() if end else len(text))]


def delay_tables(body, kind):
    tables = []
    for match in re.finditer(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', body, re.S):
        table = match.group(1)
        slews = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1).split(",")]
        loads = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1).split(",")]
        values = re.search(r'values\s*\((.*?)\)\s*;', table, re.S).group(1)
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
        tables.append((slews, loads, rows))
    if not tables:
        sys.exit(f"spare_plan: no {kind} table")
    return tables


def interpolate(points, values, x):
    for i in range(len(points) - 1):
        if points[i] <= x <= points[i + 1] or i == len(points) - 2:
            share = (x - points[i]) / (points[i + 1] - points[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[0]


def table_delay(table, slew, load):
    slews, loads, rows = table
    by_load = [interpolate(slews, [row[k] for row in rows], slew) for k in range(len(loads))]
    return interpolate(loads, by_load, load)


def gate_figures(liberty, cell, slew, load):
    """Delay at the load and drive resistance (ns/pF = kohm), the mean of rise and fall over the worst arc."""
    body = liberty_cell(liberty, cell)
    delays, slopes = [], []
    for kind in ("cell_rise", "cell_fall"):
        tables = delay_tables(body, kind)
        delays.append(max(table_delay(t, slew, load) for t in tables))
        slopes.append(max((table_delay(t, slew, 4 * load) - table_delay(t, slew, load)) / (3 * load) for t in tables))
    return sum(delays) / 2, sum(slopes) / 2


def signal_wire_rc(path):
    text = open(path).read()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        sys.exit(f"spare_plan: no signal wire RC in {path}")
    return float(match.group(1)), float(match.group(2))


def reach(settings, liberty, rc_path):
    slew = float(settings["SPARE_REFERENCE_SLEW_NS"])
    load = float(settings["SPARE_REFERENCE_LOAD_PF"])
    gate_ns, drive_kohm = gate_figures(liberty, settings["SPARE_REFERENCE_GATE"], slew, load)
    resistance, capacitance = signal_wire_rc(rc_path)
    capacitance *= float(settings["SPARE_CAPACITANCE_SCALE"])

    # Two legs of length d, each driven by a gate like the reference: 2 (R c d + r c d^2 / 2)
    budget = float(settings["SPARE_SLACK_NS"]) - float(settings["SPARE_RESERVE_NS"]) \
        - int(settings["SPARE_GATE_LEVELS"]) * gate_ns
    a = resistance * capacitance
    b = 2 * drive_kohm * capacitance
    distance = (-b + math.sqrt(b * b + 4 * a * budget)) / (2 * a)
    return {"gate_ns": gate_ns, "drive_kohm": drive_kohm, "wire_kohm_per_um": resistance,
            "wire_pf_per_um": capacitance, "wire_ns_per_mm": drive_kohm * capacitance * 1000,
            "budget_ns": budget, "reach_um": distance}


# PLACED DESIGN

def read_lef_sizes(paths):
    sizes, master = {}, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif words and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_components(path, sizes):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append({"name": name.replace("\\", ""), "master": master, "x": int(x) / dbu + width / 2,
                      "y": int(y) / dbu + height / 2, "box": (int(x) / dbu, int(y) / dbu, int(x) / dbu + width,
                                                              int(y) / dbu + height)})
    rows = [(int(x) / dbu, int(y) / dbu, orient, int(count), int(step) / dbu)
            for x, y, orient, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    blockages = []
    if "\nBLOCKAGES" in text:
        block = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for x0, y0, x1, y1 in re.findall(r"PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            blockages.append((int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
    return die, dbu, cells, rows, blockages


# FREE SITES
# Every row site that no cell but fill and no placement blockage takes, soft ones included.

class Sites:
    def __init__(self, rows, cells, blockages, height):
        self.rows = rows
        self.height = height
        self.free = [numpy.ones(count, dtype=bool) for _, _, _, count, _ in rows]
        for cell in cells:
            if not cell["master"].startswith(FILL_PREFIXES[0]):
                self.take(cell["box"])
        for box in blockages:
            self.take(box)

    def take(self, box):
        x0, y0, x1, y1 = box
        for index, (rx, ry, _, count, step) in enumerate(self.rows):
            if ry + self.height <= y0 + 1e-6 or ry >= y1 - 1e-6:
                continue
            first = max(0, int(math.floor((x0 - rx) / step + 1e-6)))
            last = min(count, int(math.ceil((x1 - rx) / step - 1e-6)))
            if first < last:
                self.free[index][first:last] = False

    def place(self, x, y, width, reach):
        """Lower-left corner and orientation of the free run of the width nearest to (x, y)."""
        best = None
        for index, (rx, ry, orient, count, step) in enumerate(self.rows):
            dy = abs(ry + self.height / 2 - y)
            if dy > reach or (best and dy >= best[0]):
                continue
            sites = int(round(width / step))
            free = self.free[index]
            if len(free) < sites:
                continue
            total = numpy.concatenate(([0], numpy.cumsum(free)))
            starts = numpy.nonzero(total[sites:] - total[:-sites] == sites)[0]
            if len(starts) == 0:
                continue
            centres = rx + (starts + sites / 2) * step
            pick = int(numpy.argmin(numpy.abs(centres - x)))
            cost = dy + abs(centres[pick] - x)
            if best is None or cost < best[0]:
                best = (cost, index, int(starts[pick]), sites)
        if best is None:
            sys.exit(f"spare_plan: no free run of {width} um within {reach} um of ({x:.1f}, {y:.1f})")
        _, index, start, sites = best
        self.free[index][start:start + sites] = False
        rx, ry, orient, _, step = self.rows[index]
        return rx + start * step, ry, orient


# CLUSTERS

def choose_clusters(registers, macros, die, radius):
    """Greedy cover: the candidate site that reaches most uncovered registers, until none is left."""
    xs = numpy.arange(die[0] + CANDIDATE_PITCH / 2, die[2], CANDIDATE_PITCH)
    ys = numpy.arange(die[1] + CANDIDATE_PITCH / 2, die[3], CANDIDATE_PITCH)
    grid = numpy.array([(x, y) for y in ys for x in xs])
    free = numpy.ones(len(grid), dtype=bool)
    for x0, y0, x1, y1 in macros:
        inside = (grid[:, 0] > x0 - MACRO_MARGIN) & (grid[:, 0] < x1 + MACRO_MARGIN) \
            & (grid[:, 1] > y0 - MACRO_MARGIN) & (grid[:, 1] < y1 + MACRO_MARGIN)
        free &= ~inside
    grid = grid[free]
    points = numpy.array(registers)
    reach = (numpy.abs(grid[:, None, 0] - points[None, :, 0]) + numpy.abs(grid[:, None, 1] - points[None, :, 1])) <= radius
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        gains = reach[:, uncovered].sum(axis=1)
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            sys.exit("spare_plan: a register lies out of reach of every free candidate")
        # Move the site to the middle of the registers that it takes, within their reach.
        taken = reach[best] & uncovered
        centre = points[taken].mean(axis=0)
        if (numpy.abs(points[taken] - centre).sum(axis=1) <= radius).all():
            site = centre
        else:
            site = grid[best]
        chosen.append((float(site[0]), float(site[1])))
        uncovered &= ~taken
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Plan the spare-cell clusters of bpe on a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cell library")
    parser.add_argument("--rc", required=True, help="the flow's wire RC settings")
    parser.add_argument("--settings", default="flow/spare.mk")
    parser.add_argument("--lane-patch", required=True, help="release 1.1's patch, for the cells of each lane")
    parser.add_argument("--plan", required=True, help="cells, nets and connections for the layout stage")
    parser.add_argument("--report", required=True, help="JSON figures of the plan")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefix = settings["SPARE_PREFIX"]
    mix = mix_of(settings)
    liberty = open(args.liberty).read()
    figures = reach(settings, liberty, args.rc)
    stated = float(settings["SPARE_REACH_UM"])
    if stated > figures["reach_um"]:
        sys.exit(f"spare_plan: SPARE_REACH_UM {stated} exceeds the derived reach {figures['reach_um']:.1f} um")
    radius = stated - float(settings["SPARE_SPREAD_UM"])

    sizes = read_lef_sizes(args.lef)
    die, dbu, cells, rows, blockages = read_components(args.def_file, sizes)
    if any(cell["name"].startswith(prefix) for cell in cells):
        sys.exit(f"spare_plan: the start database already holds cells named {prefix}*")
    macros = [cell["box"] for cell in cells if cell["master"].startswith("RM_")]
    logic = [cell for cell in cells if not cell["master"].startswith(FILL_PREFIXES + ("RM_",))]
    registers = numpy.array([(cell["x"], cell["y"]) for cell in logic if REGISTER_PATTERN.match(cell["master"])])
    height = sizes[settings["SPARE_TIE_CELL"]][1]
    free = Sites(rows, cells, blockages, height)
    pins = input_pins(args.lef)
    per_mix = int(settings["SPARE_LOGIC_PER_MIX"])

    # First round: the greedy cover, with a mix for each started share of the logic cells that are
    # nearest to a cluster. Later rounds add a cluster of one mix for registers that the placed
    # cells of the first round leave out of reach.
    sites = choose_clusters(registers, macros, die, radius)
    centres = numpy.array(sites)
    points = numpy.array([(cell["x"], cell["y"]) for cell in logic])
    nearest = numpy.argmin(numpy.abs(points[:, None, 0] - centres[None, :, 0])
                           + numpy.abs(points[:, None, 1] - centres[None, :, 1]), axis=1)
    served = numpy.bincount(nearest, minlength=len(sites))
    clusters = []
    for (x, y), logic_cells in zip(sites, served):
        clusters.append(build_cluster(len(clusters), x, y, max(1, math.ceil(logic_cells / per_mix)), int(logic_cells),
                                      mix, sizes, free, prefix))
    for round_number in range(2, 6):
        distance = cover_distance(registers, clusters, mix)
        uncovered = distance > stated
        if not uncovered.any():
            break
        print(f"round {round_number}: {int(uncovered.sum())} registers out of reach, adding clusters")
        for x, y in choose_clusters(registers[uncovered], macros, die, radius):
            clusters.append(build_cluster(len(clusters), x, y, 1, 0, mix, sizes, free, prefix))
    distance = cover_distance(registers, clusters, mix)
    if (distance > stated).any():
        sys.exit(f"spare_plan: {int((distance > stated).sum())} registers still lie out of reach")

    # LANE REGIONS
    # The spares within reach of a lane's patched registers must take that lane's part of release
    # 1.1's patch. A lane that is short gets a mix more in the cluster nearest to its registers.
    need, served = read_lane_patch(args.lane_patch)
    position = {cell["name"]: (cell["x"], cell["y"]) for cell in logic}
    buffers = int(settings["SPARE_LANE_BUFFERS"])
    lanes = []
    for lane in sorted(need):
        places = [position[name] for name in sorted(served[lane])]
        found, short = lane_cover(places, clusters, stated, need[lane], buffers)
        while short:
            nearest_cluster = min(clusters, key=lambda c: min(abs(c["x"] - px) + abs(c["y"] - py) for px, py in places))
            add_mixes(nearest_cluster, 1, mix, sizes, free)
            print(f"lane {lane}: short of {short}, a mix more in {nearest_cluster['name']}")
            found, short = lane_cover(places, clusters, stated, need[lane], buffers)
        lanes.append({"lane": lane, "need": need[lane], "buffers": buffers,
                      "found": {master: found.get(master, 0) for master in need[lane]},
                      "found_buffers": sum(count for master, count in found.items() if "_buf_" in master),
                      "spares_in_reach": sum(found.values())})

    # TIES
    tie_cell, tie_pin = settings["SPARE_TIE_CELL"], settings["SPARE_TIE_PIN"]
    fanout = int(settings["SPARE_TIE_FANOUT"])
    lines, counts = [], {}
    for cluster in clusters:
        inputs = []
        for name, master, x, y, orient in cluster["cells"]:
            lines.append(f"cell {name} {master} {x:.3f} {y:.3f} {orient}")
            inputs += [(name, pin) for pin in pins[master]]
            counts[master] = counts.get(master, 0) + 1
        cluster["inputs"] = len(inputs)
        cluster["ties"] = math.ceil(len(inputs) / fanout)
        for tie in range(cluster["ties"]):
            name, net = f"{cluster['name']}_tie{tie}", f"{cluster['name']}_tie{tie}_{tie_pin.lower()}"
            group = inputs[tie * fanout:(tie + 1) * fanout]
            x = numpy.mean([c[2] for c in cluster["cells"] if c[0] in {inst for inst, _ in group}])
            y = numpy.mean([c[3] for c in cluster["cells"] if c[0] in {inst for inst, _ in group}])
            tx, ty, orient = free.place(x, y + height / 2, sizes[tie_cell][0], 4 * stated)
            lines += [f"cell {name} {tie_cell} {tx:.3f} {ty:.3f} {orient}", f"net {net}", f"connect {name} {tie_pin} {net}"]
            lines += [f"connect {inst} {pin} {net}" for inst, pin in group]
        counts[tie_cell] = counts.get(tie_cell, 0) + cluster["ties"]

    with open(args.plan, "w") as plan:
        plan.write("\n".join(lines) + "\n")
    total = sum(counts.values())
    area = sum(sizes[master][0] * sizes[master][1] * count for master, count in counts.items())
    logic_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in logic)
    summary = [{key: cluster[key] for key in ("name", "x", "y", "logic_cells", "mixes", "inputs", "ties", "spread_um")}
               for cluster in clusters]
    report = {"reach": figures, "reach_um": stated, "cover_radius_um": radius, "clusters": summary,
              "mixes": sum(c["mixes"] for c in clusters), "cells": counts, "cells_added": total,
              "tie_nets": sum(c["ties"] for c in clusters), "placed_cells": len(logic),
              "registers": len(registers), "area_um2": round(area, 1), "placed_area_um2": round(logic_area, 1),
              "worst_register_um": round(float(distance.max()), 1), "lanes": lanes}
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    print(f"reach: gate {figures['gate_ns']:.3f} ns, drive {figures['drive_kohm']:.2f} kohm, "
          f"wire {figures['wire_ns_per_mm']:.3f} ns/mm, budget {figures['budget_ns']:.3f} ns, "
          f"derived {figures['reach_um']:.1f} um, used {stated:.0f} um")
    print(f"clusters: {len(clusters)}, mixes {report['mixes']}, cells {total}, area {area:.0f} um2 "
          f"({100 * area / logic_area:.2f}% of the placed cells' {logic_area:.0f} um2), tie nets {report['tie_nets']}")
    print(f"registers: {len(registers)}, farthest from a full mix {distance.max():.1f} um, "
          f"widest cluster {max(c['spread_um'] for c in clusters):.1f} um")
    return 0


def build_cluster(index, x, y, mixes, logic_cells, mix, sizes, free, prefix):
    cluster = {"name": f"{prefix}c{index:02d}", "x": round(x, 1), "y": round(y, 1), "mixes": 0,
               "logic_cells": logic_cells, "cells": [], "centres": [], "spread_um": 0.0}
    add_mixes(cluster, mixes, mix, sizes, free)
    return cluster


def add_mixes(cluster, mixes, mix, sizes, free):
    """Cells of more mixes in the free runs nearest to the cluster's site, the widest first."""
    wanted = [master for _ in range(mixes) for master, count in mix.items() for _ in range(count)]
    wanted.sort(key=lambda master: -sizes[master][0])
    for master in wanted:
        width, height = sizes[master]
        x, y, orient = free.place(cluster["x"], cluster["y"], width, 400.0)
        cluster["cells"].append((f"{cluster['name']}_{len(cluster['cells']):03d}", master, x, y, orient))
        cluster["centres"].append((x + width / 2, y + height / 2))
    cluster["mixes"] += mixes
    cluster["spread_um"] = round(max(abs(cx - cluster["x"]) + abs(cy - cluster["y"]) for cx, cy in cluster["centres"]), 1)


def read_lane_patch(path):
    """Cells of release 1.1's patch by lane and master, and the registers that they serve."""
    need, served = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "cell":
            match = re.search(r"g_lane\[(\d+)\]", words[3])
            if match:
                lane = int(match.group(1))
                need.setdefault(lane, {})
                need[lane][words[2]] = need[lane].get(words[2], 0) + 1
                served.setdefault(lane, set()).add(words[3].replace("\\", ""))
    if not need:
        sys.exit(f"spare_plan: no lane cell in {path}")
    return need, served


def lane_cover(places, clusters, reach, need, buffers):
    """Spares by master within reach of any of the places, and what they leave short of the need."""
    found = {}
    for cluster in clusters:
        for (x, y), cell in zip(cluster["centres"], cluster["cells"]):
            if any(abs(x - px) + abs(y - py) <= reach for px, py in places):
                found[cell[1]] = found.get(cell[1], 0) + 1
    short = {master: count - found.get(master, 0) for master, count in need.items() if found.get(master, 0) < count}
    spare_buffers = sum(count for master, count in found.items() if "_buf_" in master)
    if spare_buffers < buffers:
        short["buffers"] = buffers - spare_buffers
    return found, short


def cover_distance(registers, clusters, mix):
    """For each register, the least distance within which one cluster holds a full mix."""
    best = numpy.full(len(registers), numpy.inf)
    for cluster in clusters:
        worst = numpy.zeros(len(registers))
        for master, count in mix.items():
            places = numpy.array([centre for centre, cell in zip(cluster["centres"], cluster["cells"]) if cell[1] == master])
            distance = numpy.abs(registers[:, None, 0] - places[None, :, 0]) + numpy.abs(registers[:, None, 1] - places[None, :, 1])
            worst = numpy.maximum(worst, numpy.sort(distance, axis=1)[:, count - 1])
        best = numpy.minimum(best, worst)
    return best


def input_pins(paths):
    pins, master, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = []
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                if words[1] == "INPUT":
                    pins[master].append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return pins


if __name__ == "__main__":
    sys.exit(main())
