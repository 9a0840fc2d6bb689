#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_plan import read_components, read_lef_sizes, read_settings  # noqa: E402

BUFFERS = ("sg13g2_buf_4", "sg13g2_buf_2")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# INPUTS

def read_patch(path):
    patch = {"cells": [], "nets": [], "connects": [], "reconnects": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "cell" and len(words) == 4:
            patch["cells"].append({"name": words[1], "master": words[2], "register": words[3].replace("\\", "")})
        elif words[0] == "net" and len(words) == 2:
            patch["nets"].append(words[1])
        elif words[0] == "connect" and len(words) == 4:
            patch["connects"].append(tuple(words[1:]))
        elif words[0] == "reconnect" and len(words) == 4:
            patch["reconnects"].append((words[1].replace("\\", ""), words[2], words[3].replace("\\", "")))
        else:
            sys.exit(f"metal_plan: {path}:{number}: cannot read '{line.strip()}'")
    return patch


def read_pin_directions(paths):
    directions, master, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def read_nets(path):
    """Every signal net with its instance pins, and the net on each instance pin."""
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets, on_pin = {}, {}
    for statement in section.split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        head = statement.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = pins
        for inst, pin in pins:
            if inst != "PIN":
                on_pin[(inst, pin)] = name
    return nets, on_pin


def read_reach(path):
    reach = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            reach[words[0].replace("\\", "")] = float(words[1])
    return reach


# SPARES

class Spares:
    def __init__(self, cells, prefix):
        self.cells = {c["name"]: c for c in cells}
        self.free = {}
        for cell in cells:
            match = re.match(re.escape(prefix) + r"(c\d+)_", cell["name"])
            if match and not cell["master"].startswith(("sg13g2_tie", "sg13g2_fill")):
                self.free.setdefault(match.group(1), []).append(cell)
        self.clusters = {}
        for cluster, members in self.free.items():
            self.clusters[cluster] = (sum(c["x"] for c in members) / len(members),
                                      sum(c["y"] for c in members) / len(members))
        self.used = []

    def take(self, cluster, master, near, role):
        choices = [c for c in self.free[cluster] if c["master"] == master]
        cell = min(choices, key=lambda c: distance((c["x"], c["y"]), near))
        self.free[cluster].remove(cell)
        self.used.append({"name": cell["name"], "master": master, "cluster": cluster, "role": role,
                          "x": round(cell["x"], 2), "y": round(cell["y"], 2)})
        return cell

    def count(self, cluster, master):
        return sum(1 for c in self.free[cluster] if c["master"] == master)

    def buffers_within(self, place, limit):
        for cluster, members in self.free.items():
            for cell in members:
                if cell["master"] in BUFFERS and distance((cell["x"], cell["y"]), place) <= limit:
                    yield cluster, cell


def place_cones(patch, cells_by_name, spares, reach, mix):
    """Each register's cells go to one cluster within its reach, the nearest first."""
    chosen = {}
    by_register = {}
    for cell in patch["cells"]:
        if cell["master"] not in mix:
            sys.exit(f"metal_plan: {cell['name']} is a {cell['master']}, which the spare mix lacks")
        by_register.setdefault(cell["register"], []).append(cell)
    for register, cells in sorted(by_register.items()):
        if register not in cells_by_name:
            sys.exit(f"metal_plan: register {register} is not in the layout")
        home = (cells_by_name[register]["x"], cells_by_name[register]["y"])
        limit = reach.get(register)
        if limit is None:
            sys.exit(f"metal_plan: no reach for register {register}")
        need = {}
        for cell in cells:
            need[cell["master"]] = need.get(cell["master"], 0) + 1
        for cluster, centre in sorted(spares.clusters.items(), key=lambda item: distance(item[1], home)):
            if distance(centre, home) > limit:
                break
            if all(spares.count(cluster, master) >= count for master, count in need.items()):
                for cell in cells:
                    chosen[cell["name"]] = spares.take(cluster, cell["master"], home, f"{cell['master']} for {register}")
                break
        else:
            sys.exit(f"metal_plan: no cluster within {limit:.0f} um of {register} holds {need}")
    return chosen


def repeaters(start, end, spares, cap, role):
    """Spare buffers from start towards end, so that no leg is longer than the cap."""
    chain = []
    place = start
    while distance(place, end) > cap:
        options = list(spares.buffers_within(place, cap))
        if not options:
            sys.exit(f"metal_plan: no spare buffer within {cap:.0f} um of {place} on the way to {end}")
        cluster, cell = min(options, key=lambda item: (distance((item[1]["x"], item[1]["y"]), end),
                                                       BUFFERS.index(item[1]["master"])))
        if distance((cell["x"], cell["y"]), end) >= distance(place, end):
            sys.exit(f"metal_plan: no spare buffer brings the leg from {place} nearer to {end}")
        spares.free[cluster].remove(cell)
        spares.used.append({"name": cell["name"], "master": cell["master"], "cluster": cluster,
                            "role": role, "x": round(cell["x"], 2), "y": round(cell["y"], 2)})
        chain.append(cell)
        place = (cell["x"], cell["y"])
    return chain


def main():
    parser = argparse.ArgumentParser(description="Maps a functional patch onto spare cells for a metal-only change.")
    parser.add_argument("--patch", required=True, help="the patch from the two netlists")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/spare.mk")
    parser.add_argument("--reach", required=True, help="each register's reach")
    parser.add_argument("--net-prefix", required=True, help="names of the new nets")
    parser.add_argument("--plan", required=True, help="lines for the layout stage")
    parser.add_argument("--report", required=True, help="JSON of the used spares, legs and touched nets")
    parser.add_argument("--used", required=True, help="the used spares, one a line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefix = settings["SPARE_PREFIX"]
    cap = float(settings["SPARE_REACH_CAP_UM"])
    tie_master = settings["SPARE_TIE_CELL"]
    mix = {item.split(":")[0] for item in settings["SPARE_MIX"].split()}
    sizes = read_lef_sizes(args.lef)
    directions = read_pin_directions(args.lef)
    _, _, cells, _, _, _ = read_components(args.def_file, sizes)
    cells_by_name = {c["name"]: c for c in cells}
    nets, on_pin = read_nets(args.def_file)
    patch = read_patch(args.patch)
    spares = Spares(cells, prefix)
    reach = read_reach(args.reach)

    # CONES ONTO SPARES
    chosen = place_cones(patch, cells_by_name, spares, reach, mix)
    names = {net: f"{args.net_prefix}_{number}" for number, net in enumerate(patch["nets"], 1)}
    moves = []
    for cell, pin, net in patch["connects"]:
        moves.append((chosen[cell]["name"], pin, names.get(net, net.replace("\\", ""))))
    moves += [(inst, pin, names.get(net, net)) for inst, pin, net in patch["reconnects"]]

    def place_of(inst):
        if inst not in cells_by_name:
            sys.exit(f"metal_plan: no cell {inst} in the layout")
        return (cells_by_name[inst]["x"], cells_by_name[inst]["y"])

    # DRIVERS
    drivers = {}
    for inst, pin, net in moves:
        master = cells_by_name[inst]["master"] if inst in cells_by_name else None
        if directions.get((master, pin)) == "OUTPUT":
            drivers[net] = inst
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in cells_by_name and directions.get((cells_by_name[inst]["master"], pin)) == "OUTPUT":
                drivers.setdefault(net, inst)

    # LEGS
    # A leg longer than the reach cap is split by spare buffers of the clusters on its way.
    plan_moves, legs = [], []
    extra_nets = []
    for inst, pin, net in moves:
        master = cells_by_name[inst]["master"]
        if directions.get((master, pin)) == "OUTPUT":
            plan_moves.append((inst, pin, net))
            continue
        if net not in drivers:
            sys.exit(f"metal_plan: net {net} has no driver")
        start, end = place_of(drivers[net]), place_of(inst)
        chain = repeaters(start, end, spares, cap, f"repeater on {net} to {inst}/{pin}")
        source = net
        for buffer in chain:
            extra = f"{args.net_prefix}_{len(names) + len(extra_nets) + 1}"
            extra_nets.append(extra)
            plan_moves.append((buffer["name"], "A", source))
            plan_moves.append((buffer["name"], "X", extra))
            source = extra
        plan_moves.append((inst, pin, source))
        points = [start] + [(b["x"], b["y"]) for b in chain] + [end]
        legs.append({"net": net, "load": f"{inst}/{pin}", "direct_um": round(distance(start, end), 1),
                     "legs_um": [round(distance(a, b), 1) for a, b in zip(points, points[1:])],
                     "repeaters": [b["name"] for b in chain]})

    # TOUCHED NETS
    # The old net of every moved pin and every net that gains a pin lose their wires.
    touched = set()
    for inst, pin, net in plan_moves:
        old = on_pin.get((inst, pin))
        if old:
            touched.add(old)
        touched.add(net)
    released_ties = sorted({on_pin[(inst, pin)] for inst, pin, _ in plan_moves if (inst, pin) in on_pin
                            and cells_by_name.get(drivers.get(on_pin[(inst, pin)], ""), {}).get("master") == tie_master})

    new_nets = [names[n] for n in patch["nets"]] + extra_nets
    with open(args.plan, "w") as plan:
        for net in new_nets:
            plan.write(f"net {net}\n")
        for inst, pin, net in plan_moves:
            plan.write(f"connect {inst} {pin} {net}\n")
        for net in sorted(touched):
            plan.write(f"reroute {net}\n")
    report = {"used": spares.used, "legs": legs, "new_nets": new_nets, "touched_nets": sorted(touched),
              "tie_nets": released_ties, "connections": [list(m) for m in plan_moves]}
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(args.used, "w") as handle:
        handle.writelines(f"{used['name']} {used['master']}\n" for used in spares.used)
    print(f"patch: {len(patch['cells'])} cells, {len(patch['reconnects'])} reconnected pins")
    print(f"spares used: {len(spares.used)}")
    for used in spares.used:
        print(f"  {used['name']} {used['master']} at ({used['x']}, {used['y']}): {used['role']}")
    for leg in legs:
        print(f"leg: {leg['net']} to {leg['load']}, {leg['direct_um']} um direct, legs {leg['legs_um']} um")
    print(f"nets touched: {len(touched)} ({len(released_ties)} tie nets, {len(new_nets)} new)")


if __name__ == "__main__":
    main()
