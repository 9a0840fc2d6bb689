#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from gate_netlist import read_netlist

BIT = re.compile(r"^(.*)\[(\d+)\]$")


# LEF PINS
def read_lef_pins(paths):
    """Signal pins of every macro with their direction, and the macros of class BLOCK."""
    masters = {}
    blocks = set()
    for path in paths:
        with open(path) as handle:
            lines = [line.split("#")[0].split() for line in handle]
        macro = pin = None
        direction = use = None
        for words in lines:
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and pin is None and len(words) > 1:
                pin, direction, use = words[1], None, None
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                use = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    if direction is None:
                        raise ValueError(f"{path}: pin {pin} of {macro} has no direction")
                    masters[macro][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters, blocks


def pin_bits(pins, name):
    """Bits of a pin or bus as the LEF names them, most significant first."""
    if name in pins:
        return [name]
    indices = sorted((int(match.group(2)) for match in map(BIT.match, pins)
                      if match and match.group(1) == name), reverse=True)
    return [f"{name}[{index}]" for index in indices]


# CONNECTIVITY
def trace(netlist, masters):
    drivers = []                          # (instance, master, pin, net)
    loaded = set()
    for name, (direction, _, _) in netlist.ports.items():
        for bit in netlist.port_bits(name):
            if direction == "input":
                drivers.append((None, "port", bit, bit))
            else:
                loaded.add(bit)
    for left, right in netlist.assigns:
        if right is not None:
            loaded.add(right)
    for instance in netlist.instances:
        pins = masters.get(instance.cell)
        if pins is None:
            raise ValueError(f"line {instance.line}: {instance.name} is of {instance.cell}, which no LEF holds")
        connected = {}
        for name, nets in instance.pins.items():
            bits = pin_bits(pins, name)
            if not bits or (nets and len(nets) != len(bits)):
                raise ValueError(f"line {instance.line}: {instance.name} connects {len(nets)} bits to "
                                 f"{name}, which {instance.cell} has {len(bits)} of")
            connected.update(zip(bits, nets) if nets else ((bit, None) for bit in bits))
        for pin, direction in pins.items():
            net = connected.get(pin)
            if direction == "output":
                drivers.append((instance.name, instance.cell, pin, net))
            elif net is not None:
                loaded.add(net)
    return [driver for driver in drivers if driver[3] is None or driver[3] not in loaded]


# GROUPS
def group(open_drivers, blocks, spare_prefix):
    groups = collections.OrderedDict()
    for instance, master, pin, net in open_drivers:
        name = instance.lstrip("\\") if instance else None
        if instance is None:
            key = ("input ports", BIT.sub(r"\1", pin))
        elif spare_prefix and name.startswith(spare_prefix):
            key = ("spare cell outputs", master)
        elif master in blocks:
            bus = BIT.sub(r"\1", pin)
            key = ("macro outputs", f"{name} {bus} ({master})")
        else:
            key = ("logic cell outputs", master)
        groups.setdefault(key, []).append((name, master, pin, net))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="")
    parser.add_argument("--list", help="file for every open driver pin, one a line")
    parser.add_argument("--start", default=os.environ.get("UNLOADED_START_NETLIST"),
                        help="netlist that a metal-only fix started from; a logic cell whose loads the fix moved "
                             "away is listed apart (default $UNLOADED_START_NETLIST)")
    arguments = parser.parse_args()

    try:
        masters, blocks = read_lef_pins(arguments.lef)
        try:
            netlist = read_netlist(arguments.netlist)
        except IndexError:
            raise ValueError(f"{arguments.netlist} ends inside its module") from None
        if not netlist.instances:
            raise ValueError(f"{arguments.netlist} holds no instances")
        open_drivers = trace(netlist, masters)
        started_open = None
        if arguments.start:
            start = read_netlist(arguments.start)
            started_open = {(name, pin) for name, _, pin, _ in trace(start, masters)}
            names = {instance.name for instance in start.instances}
    except (OSError, ValueError) as error:
        print(f"unloaded_pins: {error}", file=sys.stderr)
        return 1

    # A fix leaves the old driver of a moved load in place, since no cell may be removed.
    left = []
    if started_open is not None:
        left = [driver for driver in open_drivers if driver[0] in names and (driver[0], driver[2]) not in started_open
                and not (arguments.spare_prefix and driver[0].lstrip("\\").startswith(arguments.spare_prefix))
                and driver[1] not in blocks]
        open_drivers = [driver for driver in open_drivers if driver not in left]
    groups = group(open_drivers, blocks, arguments.spare_prefix)
    for name, master, pin, net in left:
        groups.setdefault(("cells left by a fix", master), []).append((name.lstrip("\\"), master, pin, net))
    print(f"{len(netlist.instances)} instances, {len(open_drivers)} driver pins that drive no load")
    kinds = collections.Counter()
    for (kind, detail), pins in groups.items():
        kinds[kind] += len(pins)
        indices = [int(BIT.match(pin).group(2)) for _, _, pin, _ in pins if BIT.match(pin)]
        if kind in ("macro outputs", "input ports") and len(indices) == len(pins):
            words = detail.split()
            words[1 if kind == "macro outputs" else 0] += f"[{max(indices)}:{min(indices)}]"
            detail = " ".join(words)
        print(f"  {kind:20} {detail:80} {len(pins):5}")
    for kind, count in kinds.items():
        print(f"{kind}: {count}")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for (kind, _), pins in groups.items():
                for name, master, pin, net in pins:
                    net = net.lstrip("\\") if net else "-"
                    handle.write(f"{kind.split()[0]} {name or '-'} {master} {pin} {net}\n")

    # A logic cell other than a spare whose output drives nothing serves no function.
    if kinds["logic cell outputs"]:
        print(f"unloaded_pins: {kinds['logic cell outputs']} outputs of logic cells drive nothing", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
