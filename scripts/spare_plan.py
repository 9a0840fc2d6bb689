#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import re
import sys

import numpy

FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")
REGISTER_PATTERN = re.compile(r"sg13g2_s?dfr")
CANDIDATE_PITCH = 20.0
CLEAR_SEARCH_UM = 30.0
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


def wire_model(settings, liberty, rc_path):
    slew = float(settings["SPARE_REFERENCE_SLEW_NS"])
    load = float(settings["SPARE_REFERENCE_LOAD_PF"])
    gate_ns, drive_kohm = gate_figures(liberty, settings["SPARE_MODEL_GATE"], slew, load)
    resistance, capacitance = signal_wire_rc(rc_path)
    capacitance *= float(settings["SPARE_CAPACITANCE_SCALE"])
    fixed = float(settings["SPARE_RESERVE_NS"]) + int(settings["SPARE_GATE_LEVELS"]) * gate_ns
    return {"gate_ns": gate_ns, "drive_kohm": drive_kohm, "wire_kohm_per_um": resistance,
            "wire_pf_per_um": capacitance, "wire_ns_per_mm": drive_kohm * capacitance * 1000, "fixed_ns": fixed}


def reach_of(slack, model, cap):
    """Two legs of length d, each driven by the model gate: 2 (R c d + r c d^2 / 2) = slack - fixed."""
    budget = slack - model["fixed_ns"]
    if budget <= 0:
        return 0.0
    a = model["wire_kohm_per_um"] * model["wire_pf_per_um"]
    b = 2 * model["drive_kohm"] * model["wire_pf_per_um"]
    return min(cap, (-b + math.sqrt(b * b + 4 * a * budget)) / (2 * a))


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"spare_plan: cannot read '{line.strip()}' in {path}")
        slacks[words[0].replace("\\", "")] = math.inf if words[1] == "INF" else float(words[1])
    return slacks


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
    wires = []
    if "\nNETS " in text:
        section = text[text.index("\nNETS "):text.index("END NETS")]
        for statement in section.split(";")[1:]:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for shape in re.findall(r"(?:ROUTED|NEW) Metal2 ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", statement):
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", shape)
                x0, y0 = int(points[0][0]) / dbu, int(points[0][1]) / dbu
                x1, y1 = x0, y0
                if len(points) > 1:
                    x1 = x0 if points[1][0] == "*" else int(points[1][0]) / dbu
                    y1 = y0 if points[1][1] == "*" else int(points[1][1]) / dbu
                wires.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), words[1]))
    blockages = []
    if "\nBLOCKAGES" in text:
        block = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for x0, y0, x1, y1 in re.findall(r"PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            blockages.append((int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
    return die, dbu, cells, rows, blockages, wires


# FREE SITES
# Every row site that no cell but fill and no placement blockage takes, soft ones included. A site
# is also clear where no routed Metal2 runs over it: a spare's pins there need no wire moved.

class Sites:
    def __init__(self, rows, cells, blockages, wires, height):
        self.rows = rows
        self.height = height
        self.free = [numpy.ones(count, dtype=bool) for _, _, _, count, _ in rows]
        self.clear = [numpy.ones(count, dtype=bool) for _, _, _, count, _ in rows]
        for cell in cells:
            if not cell["master"].startswith(FILL_PREFIXES[0]):
                self.take(cell["box"], self.free)
        for box in blockages:
            self.take(box, self.free)
        order = sorted(range(len(rows)), key=lambda index: rows[index][1])
        bottoms = [rows[index][1] for index in order]
        for x0, y0, x1, y1, _ in wires:
            # A wire on a track covers the sites on both sides of it.
            first = bisect.bisect_left(bottoms, y0 - self.height)
            last = bisect.bisect_right(bottoms, y1)
            for index in order[first:last]:
                self.take_row(index, x0 - 0.01, y0, x1 + 0.01, y1, self.clear)

    def take(self, box, sites):
        for index in range(len(self.rows)):
            self.take_row(index, *box, sites)

    def take_row(self, index, x0, y0, x1, y1, sites):
        rx, ry, _, count, step = self.rows[index]
        if ry + self.height <= y0 + 1e-6 or ry >= y1 - 1e-6:
            if not (y0 == y1 and ry <= y0 <= ry + self.height):
                return
        first = max(0, int(math.floor((x0 - rx) / step + 1e-6)))
        last = min(count, int(math.ceil((x1 - rx) / step - 1e-6)))
        if first < last:
            sites[index][first:last] = False

    def place(self, x, y, width, reach, clear_reach):
        """Lower-left corner and orientation of the free and clear run of the width nearest to
        (x, y), or of the nearest free run where no clear one lies within the clear reach."""
        spot = self.nearest(x, y, width, clear_reach, True) or self.nearest(x, y, width, reach, False)
        if spot is None:
            sys.exit(f"spare_plan: no free run of {width} um within {reach} um of ({x:.1f}, {y:.1f})")
        _, index, start, sites = spot
        self.free[index][start:start + sites] = False
        self.clear[index][start:start + sites] = False
        rx, ry, orient, _, step = self.rows[index]
        return rx + start * step, ry, orient

    def nearest(self, x, y, width, reach, clear):
        best = None
        for index, (rx, ry, orient, count, step) in enumerate(self.rows):
            dy = abs(ry + self.height / 2 - y)
            if dy > reach or (best and dy >= best[0]):
                continue
            sites = int(round(width / step))
            free = self.free[index] & self.clear[index] if clear else self.free[index]
            if len(free) < sites:
                continue
            total = numpy.concatenate(([0], numpy.cumsum(free)))
            starts = numpy.nonzero(total[sites:] - total[:-sites] == sites)[0]
            if len(starts) == 0:
                continue
            centres = rx + (starts + sites / 2) * step
            pick = int(numpy.argmin(numpy.abs(centres - x)))
            cost = dy + abs(centres[pick] - x)
            if cost <= reach and (best is None or cost < best[0]):
                best = (cost, index, int(starts[pick]), sites)
        return best


# CLUSTERS

def choose_clusters(registers, macros, die, radius):
    """Greedy cover: the candidate site that reaches most uncovered registers, each within its own
    radius, until none is left."""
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
    radius = numpy.asarray(radius)
    reach = (numpy.abs(grid[:, None, 0] - points[None, :, 0]) + numpy.abs(grid[:, None, 1] - points[None, :, 1])) <= radius[None, :]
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
        if (numpy.abs(points[taken] - centre).sum(axis=1) <= radius[taken]).all():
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
    parser.add_argument("--lane-patch", help="release 1.1's patch, for the cells of each lane; without it no lane rule")
    parser.add_argument("--plan", required=True, help="cells, nets and connections for the layout stage")
    parser.add_argument("--report", required=True, help="JSON figures of the plan")
    parser.add_argument("--slacks", required=True, help="setup slack of every register at the slow corner")
    parser.add_argument("--reach", required=True, help="the reach of every register, written for the checks")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefix = settings["SPARE_PREFIX"]
    mix = mix_of(settings)
    liberty = open(args.liberty).read()
    model = wire_model(settings, liberty, args.rc)
    cap = float(settings["SPARE_REACH_CAP_UM"])
    spread = float(settings["SPARE_SPREAD_UM"])
    slacks = read_slacks(args.slacks)

    sizes = read_lef_sizes(args.lef)
    die, dbu, cells, rows, blockages, wires = read_components(args.def_file, sizes)
    if any(cell["name"].startswith(prefix) for cell in cells):
        sys.exit(f"spare_plan: the start database already holds cells named {prefix}*")
    macros = [cell["box"] for cell in cells if cell["master"].startswith("RM_")]
    logic = [cell for cell in cells if not cell["master"].startswith(FILL_PREFIXES + ("RM_",))]
    register_cells = [cell for cell in logic if REGISTER_PATTERN.match(cell["master"])]
    missing = [cell["name"] for cell in register_cells if cell["name"] not in slacks]
    if missing:
        sys.exit(f"spare_plan: no slack for {len(missing)} registers, such as {missing[0]}")
    registers = numpy.array([(cell["x"], cell["y"]) for cell in register_cells])
    reach = numpy.array([reach_of(slacks[cell["name"]], model, cap) for cell in register_cells])
    if (reach <= spread).any():
        worst = register_cells[int(numpy.argmin(reach))]["name"]
        sys.exit(f"spare_plan: {worst} has too little slack for a fix through spares")
    radius = reach - spread
    height = sizes[settings["SPARE_TIE_CELL"]][1]
    free = Sites(rows, cells, blockages, wires, height)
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
        uncovered = distance > reach
        if not uncovered.any():
            break
        print(f"round {round_number}: {int(uncovered.sum())} registers out of reach, adding clusters")
        for x, y in choose_clusters(registers[uncovered], macros, die, radius[uncovered]):
            clusters.append(build_cluster(len(clusters), x, y, 1, 0, mix, sizes, free, prefix))
    distance = cover_distance(registers, clusters, mix)
    if (distance > reach).any():
        sys.exit(f"spare_plan: {int((distance > reach).sum())} registers still lie out of reach")

    # R23 COVER
    # Every register that R23's patch changed must find one cluster within its reach that holds all
    # of its patch cells, and the two registers of a lane together a number of buffers. A register
    # that is short gets a mix more in the nearest cluster, or a cluster of its own where no
    # cluster's site lies within its reach.
    need = read_patch(args.lane_patch) if args.lane_patch else {}
    index_of = {cell["name"]: number for number, cell in enumerate(register_cells)}
    buffers = int(settings["SPARE_LANE_BUFFERS"])

    def grow(place, limit):
        cluster = nearest_site(place, clusters)
        if abs(cluster["x"] - place[0]) + abs(cluster["y"] - place[1]) + spread <= limit:
            add_mixes(cluster, 1, mix, sizes, free)
        else:
            clusters.append(build_cluster(len(clusters), place[0], place[1], 1, 0, mix, sizes, free, prefix))
            cluster = clusters[-1]
        return cluster["name"]

    patched = []
    for register in sorted(need):
        if register not in index_of:
            sys.exit(f"spare_plan: the patched register {register} is not in the database")
        lane, cells = need[register]
        number = index_of[register]
        place, limit = tuple(registers[number]), float(reach[number])
        while covering_cluster(place, limit, clusters, cells) is None:
            print(f"{register}: no cluster in reach holds {cells}, a mix more in {grow(place, limit)}")
        patched.append({"register": register, "lane": lane, "cells": cells, "reach_um": round(limit, 1),
                        "cluster": covering_cluster(place, limit, clusters, cells)["name"]})
    lanes = []
    for lane in sorted({entry["lane"] for entry in patched}):
        mine = [index_of[entry["register"]] for entry in patched if entry["lane"] == lane]

        def lane_buffers():
            return sum(1 for cluster in clusters for (x, y), cell in zip(cluster["centres"], cluster["cells"])
                       if "_buf_" in cell[1] and any(abs(x - registers[n][0]) + abs(y - registers[n][1]) <= reach[n]
                                                     for n in mine))
        while lane_buffers() < buffers:
            print(f"lane {lane}: short of buffers, a mix more in {grow(tuple(registers[mine[0]]), float(reach[mine[0]]))}")
        lanes.append({"lane": lane, "buffers": lane_buffers(),
                      "registers": [entry for entry in patched if entry["lane"] == lane]})

    # TIES
    tie_cell, tie_pin = settings["SPARE_TIE_CELL"], settings["SPARE_TIE_PIN"]
    fanout = int(settings["SPARE_TIE_FANOUT"])
    lines, counts, tie_boxes = [], {}, []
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
            tx, ty, orient = free.place(x, y + height / 2, sizes[tie_cell][0], 4 * cap, CLEAR_SEARCH_UM)
            tie_boxes.append((tx, ty, tx + sizes[tie_cell][0], ty + sizes[tie_cell][1]))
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
    final = cover_distance(registers, clusters, mix)
    at_risk = nets_over(clusters, wires, sizes, tie_boxes)
    margin = reach - final
    bands = {f"under {limit} um": int((reach < limit).sum()) for limit in (100, 150, 200, 300)}
    report = {"model": model, "reach_cap_um": cap, "spread_um": spread, "reach_bands": bands,
              "clusters": summary, "mixes": sum(c["mixes"] for c in clusters), "cells": counts,
              "cells_added": total, "spares": total - counts.get(tie_cell, 0), "tie_nets": sum(c["ties"] for c in clusters),
              "placed_cells": len(logic), "registers": len(registers), "area_um2": round(area, 1),
              "placed_area_um2": round(logic_area, 1), "least_margin_um": round(float(margin.min()), 1),
              "least_margin_register": register_cells[int(numpy.argmin(margin))]["name"],
              "farthest_um": round(float(final.max()), 1), "nets_over_spares": len(at_risk), "lanes": lanes}
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    with open(args.reach, "w") as out:
        out.write("".join(f"{cell['name']} {value:.1f}\n" for cell, value in zip(register_cells, reach)))
    print(f"model: {settings['SPARE_MODEL_GATE']} {model['gate_ns']:.3f} ns, drive {model['drive_kohm']:.2f} kohm, "
          f"wire {model['wire_ns_per_mm']:.3f} ns/mm, fixed {model['fixed_ns']:.3f} ns")
    print(f"reach: least {reach.min():.1f} um, registers {bands}")
    print(f"clusters: {len(clusters)}, mixes {report['mixes']}, cells {total}, area {area:.0f} um2 "
          f"({100 * area / logic_area:.2f}% of the placed cells' {logic_area:.0f} um2), tie nets {report['tie_nets']}")
    print(f"routed nets over spare and tie cells: {len(at_risk)}")
    print(f"registers: {len(registers)}, least margin to the reach {margin.min():.1f} um "
          f"({report['least_margin_register']}), farthest from a full mix {final.max():.1f} um, "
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
        x, y, orient = free.place(cluster["x"], cluster["y"], width, 400.0, CLEAR_SEARCH_UM)
        cluster["cells"].append((f"{cluster['name']}_{len(cluster['cells']):03d}", master, x, y, orient))
        cluster["centres"].append((x + width / 2, y + height / 2))
    cluster["mixes"] += mixes
    cluster["spread_um"] = round(max(abs(cx - cluster["x"]) + abs(cy - cluster["y"]) for cx, cy in cluster["centres"]), 1)


def read_patch(path):
    """Cells of release 1.1's patch by the lane register that they serve, counted by master."""
    need = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "cell":
            match = re.search(r"g_lane\[(\d+)\]", words[3])
            if match:
                register = words[3].replace("\\", "")
                lane, cells = need.setdefault(register, (int(match.group(1)), {}))
                cells[words[2]] = cells.get(words[2], 0) + 1
    if not need:
        sys.exit(f"spare_plan: no lane cell in {path}")
    return need


def within(cluster, place, limit):
    """Cells of the cluster by master within the limit of the place."""
    found = {}
    for (x, y), cell in zip(cluster["centres"], cluster["cells"]):
        if abs(x - place[0]) + abs(y - place[1]) <= limit:
            found[cell[1]] = found.get(cell[1], 0) + 1
    return found


def covering_cluster(place, limit, clusters, cells):
    for cluster in sorted(clusters, key=lambda c: abs(c["x"] - place[0]) + abs(c["y"] - place[1])):
        found = within(cluster, place, limit)
        if all(found.get(master, 0) >= count for master, count in cells.items()):
            return cluster
    return None


def nets_over(clusters, wires, sizes, tie_boxes):
    """Nets whose Metal2 runs over a spare or tie cell: the router may move them for its pins."""
    bucket = 20.0
    grid = {}
    boxes = [(x, y, x + sizes[master][0], y + sizes[master][1])
             for cluster in clusters for _, master, x, y, _ in cluster["cells"]] + tie_boxes
    for number, (x0, y0, x1, y1) in enumerate(boxes):
        for bx in range(int(x0 // bucket), int(x1 // bucket) + 1):
            for by in range(int(y0 // bucket), int(y1 // bucket) + 1):
                grid.setdefault((bx, by), []).append(number)
    names = set()
    for x0, y0, x1, y1, name in wires:
        near = set()
        for bx in range(int((x0 - 0.5) // bucket), int((x1 + 0.5) // bucket) + 1):
            for by in range(int(y0 // bucket), int(y1 // bucket) + 1):
                near.update(grid.get((bx, by), ()))
        for number in near:
            bx0, by0, bx1, by1 = boxes[number]
            if x0 - 0.25 < bx1 and x1 + 0.25 > bx0 and y0 < by1 and y1 > by0:
                names.add(name)
                break
    return names


def nearest_site(place, clusters):
    return min(clusters, key=lambda c: abs(c["x"] - place[0]) + abs(c["y"] - place[1]))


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
