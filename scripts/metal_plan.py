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
    patch = {"cells": [], "nets": [], "connects": [], "reconnects": [], "registers": [], "clocks": [], "tiehighs": []}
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
        elif words[0] == "register" and len(words) == 3:
            patch["registers"].append({"name": words[1], "register": words[2]})
        elif words[0] == "clock" and len(words) == 4:
            patch["clocks"].append(tuple(words[1:]))
        elif words[0] == "tiehigh" and len(words) == 3:
            patch["tiehighs"].append(tuple(words[1:]))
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


def drivers_of(nets, cells_by_name, directions, net):
    for inst, pin in nets.get(net.replace("\\", ""), []):
        if inst in cells_by_name and directions.get((cells_by_name[inst]["master"], pin)) == "OUTPUT":
            return inst
    return None


# SPARES

class Spares:
    def __init__(self, cells, prefix, taken=()):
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
        for members in self.free.values():
            members[:] = [cell for cell in members if cell["name"] not in taken]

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


def place_cones(patch, cells_by_name, spares, reach, mix, homes, cap):
    """Each register's cells go to the nearest cluster within its reach that holds them, or else to
    the nearest two. A register that the patch adds has its spare flip-flop's place and the cap."""
    chosen = {}
    by_register = {}
    for cell in patch["cells"]:
        if cell["master"] not in mix:
            sys.exit(f"metal_plan: {cell['name']} is a {cell['master']}, which the spare mix lacks")
        by_register.setdefault(cell["register"], []).append(cell)
    for register, cells in sorted(by_register.items()):
        if register in homes:
            home, limit = homes[register], cap
        elif register in cells_by_name:
            home = (cells_by_name[register]["x"], cells_by_name[register]["y"])
            limit = reach.get(register)
            if limit is None:
                sys.exit(f"metal_plan: no reach for register {register}")
        else:
            sys.exit(f"metal_plan: register {register} is not in the layout")
        need = {}
        for cell in cells:
            need[cell["master"]] = need.get(cell["master"], 0) + 1
        near = [cluster for cluster, centre in sorted(spares.clusters.items(), key=lambda item: distance(item[1], home))
                if distance(centre, home) <= limit]
        groups = [[cluster] for cluster in near] + [[first, second] for index, first in enumerate(near[:4])
                                                     for second in near[index + 1:5]]
        for group in groups:
            if all(sum(spares.count(cluster, master) for cluster in group) >= count for master, count in need.items()):
                for cell in cells:
                    cluster = next(cluster for cluster in group if spares.count(cluster, cell["master"]) > 0)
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
            sys.exit(f"metal_plan: no spare buffer brings the leg from {place} nearer to {end} ({role})")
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
    # Spares that an earlier fix took drive a net, and stay out of this one.
    pins_of = {}
    for (inst, pin), net in on_pin.items():
        if inst.startswith(prefix):
            pins_of.setdefault(inst, []).append((pin, net))
    earlier = sorted(c["name"] for c in cells if c["name"].startswith(prefix)
                     and not c["master"].startswith(("sg13g2_tie", "sg13g2_fill")) and any(
        directions.get((c["master"], pin)) == "OUTPUT" and len(nets.get(net, [])) > 1
        for pin, net in pins_of.get(c["name"], [])))
    spares = Spares(cells, prefix, set(earlier))
    reach = read_reach(args.reach)

    # REGISTERS ONTO SPARE FLIP-FLOPS
    # New registers take the free spare flip-flops nearest to the cells of the layout that the patch
    # connects, in the patch's order.
    flop_master = next((master for master in mix if master.startswith("sg13g2_sdf")), None)
    anchors = [cells_by_name[drivers_of(nets, cells_by_name, directions, net)] for _, _, net in patch["connects"]
               if drivers_of(nets, cells_by_name, directions, net) in cells_by_name]
    anchors += [cells_by_name[inst] for inst, _, _ in patch["reconnects"] if inst in cells_by_name]
    if patch["registers"] and not anchors:
        sys.exit("metal_plan: the patch connects no cell of the layout to place its registers by")
    centre = (sum(c["x"] for c in anchors) / max(len(anchors), 1), sum(c["y"] for c in anchors) / max(len(anchors), 1))
    flops, homes = {}, {}
    for register in patch["registers"]:
        options = [(distance((c["x"], c["y"]), centre), cluster, c) for cluster, members in spares.free.items()
                   for c in members if c["master"] == flop_master]
        if not options:
            sys.exit(f"metal_plan: no free spare flip-flop for {register['register']}")
        _, cluster, cell = min(options, key=lambda item: item[:2])
        spares.free[cluster].remove(cell)
        spares.used.append({"name": cell["name"], "master": flop_master, "cluster": cluster,
                            "role": f"register {register['register']}", "x": round(cell["x"], 2), "y": round(cell["y"], 2)})
        flops[register["name"]] = cell
        homes[register["name"]] = (cell["x"], cell["y"])

    # CONES ONTO SPARES
    chosen = place_cones(patch, cells_by_name, spares, reach, mix, homes, cap)
    chosen.update(flops)
    names = {net: f"{args.net_prefix}_{number}" for number, net in enumerate(patch["nets"], 1)}
    moves = []
    for cell, pin, net in patch["connects"]:
        if net in ("1'b0", "1'b1"):
            sys.exit(f"metal_plan: {cell}/{pin} needs a constant, which the patch must take from a spare")
        moves.append((chosen[cell]["name"], pin, names.get(net, net.replace("\\", ""))))
    moves += [(inst, pin, names.get(net, net)) for inst, pin, net in patch["reconnects"]]

    # CLOCKS
    # A new flip-flop takes the nearest leaf net of its clock's own tree that has fewer than eight
    # sinks with it, so that it shares the registers' clock without a new branch.
    clock_legs = []
    added_sinks = {}
    for register, pin, port in patch["clocks"]:
        flop = flops[register]
        leaves = []
        for net, pins in nets.items():
            if not re.fullmatch(r"clknet_leaf_\d+_" + re.escape(port), net):
                continue
            driver = [inst for inst, _ in pins if inst in cells_by_name
                      and directions.get((cells_by_name[inst]["master"], _)) == "OUTPUT"]
            sinks = len(pins) - len(driver) + added_sinks.get(net, 0)
            if driver and sinks < 8:
                leaves.append((distance((cells_by_name[driver[0]]["x"], cells_by_name[driver[0]]["y"]),
                                        (flop["x"], flop["y"])), net, driver[0], sinks))
        if not leaves:
            sys.exit(f"metal_plan: no leaf net of {port} with room for {flop['name']}")
        leg, net, driver, sinks = min(leaves)
        added_sinks[net] = added_sinks.get(net, 0) + 1
        moves.append((flop["name"], pin, net))
        clock_legs.append({"flop": flop["name"], "net": net, "buffer": driver, "um": round(leg, 1), "sinks": sinks + 1})

    # RESETS HELD INACTIVE
    # A spare inverter, whose input is already on a tie-low net, gives the 1. The spare tie-high
    # cells are left alone: they have no pin in the start netlist, and the frozen check counts one
    # that gains a pin as an added cell.
    high_nets = {}
    for register, pin in patch["tiehighs"]:
        flop = flops[register]
        place = (flop["x"], flop["y"])
        shared = [(name, net) for name, net in high_nets.items()
                  if distance((spares.cells[name]["x"], spares.cells[name]["y"]), place) <= cap
                  and sum(1 for _, p, n in moves if n == net) < 8]
        if shared:
            name, net = min(shared, key=lambda item: distance((spares.cells[item[0]]["x"], spares.cells[item[0]]["y"]), place))
        else:
            options = [(distance((c["x"], c["y"]), place), cluster, c) for cluster, members in spares.free.items()
                       for c in members if c["master"] == "sg13g2_inv_1"
                       and (c["name"], "A") in on_pin and drivers_of(nets, cells_by_name, directions,
                                                                     on_pin[(c["name"], "A")]) in cells_by_name
                       and cells_by_name[drivers_of(nets, cells_by_name, directions, on_pin[(c["name"], "A")])]["master"] == tie_master]
            if not options:
                sys.exit(f"metal_plan: no spare inverter on a tie-low net for {flop['name']}")
            _, cluster, cell = min(options, key=lambda item: item[:2])
            spares.free[cluster].remove(cell)
            spares.used.append({"name": cell["name"], "master": cell["master"], "cluster": cluster,
                                "role": "1 for resets held inactive", "x": round(cell["x"], 2), "y": round(cell["y"], 2)})
            name, net = cell["name"], f"{args.net_prefix}_high_{len(high_nets) + 1}"
            high_nets[name] = net
            moves.append((name, "Y", net))
        moves.append((flop["name"], pin, net))

    # SCAN
    # The new flip-flops go into one chain in the patch's order, ahead of the scan flop of their
    # clock nearest to them, and take that flop's scan enable. A flip-flop whose D is another new
    # flip-flop's output follows it, so a synchronizer's first stage feeds its second stage alone.
    order = list(patch["registers"])
    data = {inst: net for inst, pin, net in moves if pin == "D"}
    outputs = {net: inst for inst, pin, net in moves if pin == "Q"}
    new_flops = {flop["name"] for flop in flops.values()}
    fed = {flop for flop in new_flops if outputs.get(data.get(flop)) in new_flops}
    chain = []
    for register in sorted(order, key=lambda register: flops[register["name"]]["name"] in fed):
        flop = flops[register["name"]]["name"]
        if flop in chain:
            continue
        run = [flop]
        while True:
            following = [flops[r["name"]]["name"] for r in order if data.get(flops[r["name"]]["name"]) in
                         [net for net, inst in outputs.items() if inst == run[-1]]]
            if not following or following[0] in chain + run:
                break
            run.append(following[0])
        preceding = [c for c in chain if c in run]
        chain += [f for f in run if f not in preceding]
    stitch = []
    if chain:
        port = patch["clocks"][0][2]
        group = [(chosen_flop["x"], chosen_flop["y"]) for chosen_flop in flops.values()]
        middle = (sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
        candidates = []
        for cell in cells:
            if not cell["master"].startswith("sg13g2_sdf") or cell["name"].startswith(prefix):
                continue
            clock_net = on_pin.get((cell["name"], "CLK"), "")
            scan_in, enable = on_pin.get((cell["name"], "SCD")), on_pin.get((cell["name"], "SCE"))
            if not re.fullmatch(r"clknet_leaf_\d+_" + re.escape(port), clock_net) or not scan_in or not enable:
                continue
            candidates.append((distance((cell["x"], cell["y"]), middle), cell["name"], scan_in, enable))
        if not candidates:
            sys.exit(f"metal_plan: no scan flop of {port} to stitch the new flip-flops ahead of")
        _, follower, scan_in, enable = min(candidates)
        enables = {}
        for _, _, _, net in candidates:
            driver = drivers_of(nets, cells_by_name, directions, net)
            if driver:
                enables[net] = (cells_by_name[driver]["x"], cells_by_name[driver]["y"])
        source = scan_in
        taken = {}
        stitch_enables = {}
        for flop in chain:
            place = (cells_by_name[flop]["x"], cells_by_name[flop]["y"])
            # The scan enable comes from the nearest enable net of the clock's scan flops with room.
            roomy = [net for net in enables if len(nets[net]) - 1 + taken.get(net, 0) < 8]
            if not roomy:
                sys.exit(f"metal_plan: no scan enable net of {port} with room for {flop}")
            net = min(roomy, key=lambda net: distance(enables[net], place))
            taken[net] = taken.get(net, 0) + 1
            stitch_enables[flop] = net
            moves.append((flop, "SCD", source))
            moves.append((flop, "SCE", net))
            source = next(net for inst, pin, net in moves if inst == flop and pin == "Q")
        moves.append((follower, "SCD", source))
        stitch = {"before": follower, "scan_in": scan_in, "enables": stitch_enables, "chain": chain}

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
        if directions.get((master, pin)) == "OUTPUT" or pin == "CLK":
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

    new_nets = [names[n] for n in patch["nets"]] + list(high_nets.values()) + extra_nets
    with open(args.plan, "w") as plan:
        for net in new_nets:
            plan.write(f"net {net}\n")
        for inst, pin, net in plan_moves:
            plan.write(f"connect {inst} {pin} {net}\n")
        for net in sorted(touched):
            plan.write(f"reroute {net}\n")
    report = {"used": spares.used, "legs": legs, "new_nets": new_nets, "touched_nets": sorted(touched),
              "tie_nets": released_ties, "connections": [list(m) for m in plan_moves],
              "registers": {r["register"]: flops[r["name"]]["name"] for r in patch["registers"]},
              "clocks": clock_legs, "scan": stitch}
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(args.used, "w") as handle:
        handle.writelines(f"{name} {cells_by_name[name]['master']}\n" for name in earlier)
        handle.writelines(f"{used['name']} {used['master']}\n" for used in spares.used)
    print(f"patch: {len(patch['cells'])} cells, {len(patch['reconnects'])} reconnected pins")
    if earlier:
        print(f"spares taken by an earlier fix: {len(earlier)} ({', '.join(earlier)})")
    print(f"spares used: {len(spares.used)}")
    for used in spares.used:
        print(f"  {used['name']} {used['master']} at ({used['x']}, {used['y']}): {used['role']}")
    for leg in legs:
        print(f"leg: {leg['net']} to {leg['load']}, {leg['direct_um']} um direct, legs {leg['legs_um']} um")
    for register in patch["registers"]:
        print(f"register: {register['register']} on {flops[register['name']]['name']}")
    for leg in clock_legs:
        print(f"clock: {leg['flop']} on {leg['net']} ({leg['sinks']} sinks), {leg['um']} um from {leg['buffer']}")
    if stitch:
        print(f"scan: {' -> '.join(stitch['chain'])} ahead of {stitch['before']}, scan enables "
              f"{', '.join(stitch['enables'][flop] for flop in stitch['chain'])}")
    print(f"nets touched: {len(touched)} ({len(released_ties)} tie nets, {len(new_nets)} new)")


if __name__ == "__main__":
    main()
