#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import bits, read_netlist  # noqa: E402


def plain(name):
    """A name without Verilog or SPEF escapes, as the comparisons use it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# DATABASE FACTS
class Facts:
    def __init__(self):
        self.units = None
        self.die = None
        self.pins = {}          # name -> direction
        self.shapes = collections.defaultdict(set)   # name -> {(layer, x0, y0, x1, y1)} in DB units
        self.insts = {}         # name -> (master, type)
        self.nets = {}          # name -> (sigtype, wired, instance pins, ports)
        self.conns = {}         # (instance, pin) -> net
        self.layers = set()     # occupied layers
        self.reach = {}         # port -> set of {"check", "out"}
        self.clocks = set()


def read_facts(path):
    facts = Facts()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "units":
                    facts.units = int(words[1])
                elif kind == "die":
                    facts.die = tuple(int(w) for w in words[1:5])
                elif kind == "pin":
                    name = plain(words[1])
                    facts.pins[name] = words[2]
                    facts.shapes[name].add((words[3], *(int(w) for w in words[4:8])))
                elif kind == "inst":
                    facts.insts[plain(words[1])] = (words[2], words[3])
                elif kind == "net":
                    facts.nets[plain(words[1])] = (words[2], words[3] == "1", int(words[4]), int(words[5]))
                elif kind == "conn":
                    facts.conns[(plain(words[1]), words[2])] = plain(words[3])
                elif kind == "layer":
                    facts.layers.add(words[1])
                elif kind == "reach":
                    facts.reach[plain(words[1])] = set(words[2:]) - {"-"}
                elif kind == "clock":
                    facts.clocks.add(plain(words[1]))
                else:
                    raise ValueError(f"unknown record {kind}")
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}': {error}")
    if facts.units is None or facts.die is None or not facts.pins or not facts.insts or not facts.nets:
        raise ValueError(f"{path}: units, die, pins, instances or nets are missing")
    if not facts.reach:
        raise ValueError(f"{path}: no timing reach of any port")
    return facts


# LEF
def read_lef(path, units):
    """The block's size, pins with direction and shapes, and obstructions, in DB units."""
    scale = lambda text: round(float(text) * units)  # noqa: E731
    block = {"size": None, "pins": {}, "shapes": collections.defaultdict(set), "obs": collections.defaultdict(list)}
    macros = 0
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ;").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macros += 1
                section = "macro"
            elif section is None:
                continue
            elif key == "SIZE" and pin is None and section == "macro":
                block["size"] = (scale(words[1]), scale(words[3]))
            elif key == "PIN":
                pin = words[1]
                section = "pin"
                block["pins"][plain(pin)] = None
            elif key == "DIRECTION" and section == "pin":
                block["pins"][plain(pin)] = words[1].lower()
            elif key == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
                del block["pins"][plain(pin)]
                pin = "(supply)"
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [w for w in words[1:] if w not in (";", "MASK")]
                if words[1] == "MASK":
                    values = values[1:]
                x0, y0, x1, y1 = (scale(v) for v in values[:4])
                if section == "pin" and pin != "(supply)":
                    block["shapes"][plain(pin)].add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif section == "obs":
                    block["obs"][layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif key == "END" and len(words) > 1:
                if section == "pin" and words[1] == pin:
                    section, pin = "macro", None
                elif section in ("macro", "obs") and words[1] != "PORT":
                    section = None
            elif key == "END" and section == "obs":
                section = "macro"
    if macros != 1:
        raise ValueError(f"{path} holds {macros} macros, not one")
    if block["size"] is None or not block["pins"]:
        raise ValueError(f"{path} has no size or no pins")
    return block


def side(shape, die):
    _, x0, y0, x1, y1 = shape
    sides = [name for name, touch in (("W", x0 <= die[0]), ("E", x1 >= die[2]), ("S", y0 <= die[1]), ("N", y1 >= die[3]))
             if touch]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def compare_lef(facts, path, out):
    block = read_lef(path, facts.units)
    die = facts.die
    name = os.path.basename(path)
    size = (die[2] - die[0], die[3] - die[1])
    if block["size"] != size:
        out.fail(f"{name}: block size {block['size']} differs from the die {size} (DB units)")
    differ = []
    for pin in sorted(set(block["pins"]) | set(facts.pins)):
        lef, db = block["pins"].get(pin, "none"), facts.pins.get(pin, "none")
        if lef != db:
            differ.append(f"{pin} ({lef} in the LEF, {db} in the database)")
    if differ:
        out.fail(f"{name}: {len(differ)} pins differ in name or direction from the database, first: {differ[0]}")
    # The LEF counts from the die's lower left corner.
    moved = []
    sides = collections.Counter()
    for pin, shapes in facts.shapes.items():
        expected = {(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for layer, x0, y0, x1, y1 in shapes}
        lef = block["shapes"].get(pin, set())
        if lef != expected:
            moved.append(f"{pin} ({sorted(lef)[:1]} in the LEF, {sorted(expected)[:1]} in the database)")
        for shape in shapes:
            sides[side(shape, die)] += 1
    if moved:
        out.fail(f"{name}: {len(moved)} pins differ in shape, layer or place from the database, first: {moved[0]}")
    if sides["inside"] or sides["corner"]:
        out.fail(f"{name}: {sides['inside'] + sides['corner']} pin shapes of the database lie on no single die edge")
    whole = (0, 0, size[0], size[1])
    partial = [layer for layer, rects in block["obs"].items() if whole not in rects]
    if partial:
        out.fail(f"{name}: obstructions on {', '.join(sorted(partial))} do not cover the whole block")
    layers = set(block["obs"])
    if layers != facts.layers:
        out.fail(f"{name}: obstructions on {', '.join(sorted(layers)) or 'no layer'}, but the database occupies "
                 f"{', '.join(sorted(facts.layers)) or 'no layer'}")
    if not out.failed_in(name):
        shape_count = sum(len(s) for s in facts.shapes.values())
        out.read(f"{name} against the database: block {size[0] / facts.units:.2f} x {size[1] / facts.units:.2f} um, "
                 f"{len(block['pins'])} pins alike in name, direction, layer and place ({shape_count} shapes: "
                 + ", ".join(f"{sides[s]} {s}" for s in "NSEW") + "), obstructions over the whole block on "
                 + ", ".join(sorted(layers)))


# LIBERTY
GROUP = re.compile(r"([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"([A-Za-z_][\w]*)\s*:\s*([^;]*);")


def parse_groups(text):
    """The Liberty text as nested (type, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
            continue
        if character == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        group = GROUP.match(text, position)
        attribute = ATTRIBUTE.match(text, position)
        if group:
            node = (group.group(1), group.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
            position = group.end()
        elif attribute:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip().strip('"')
            position = attribute.end()
        else:
            end = text.find(";", position)
            if end < 0:
                raise ValueError(f"cannot read Liberty text at '{text[position:position + 40]}'")
            position = end + 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def read_liberty(path):
    """The single cell's pins: name -> (direction, is clock, set of arc kinds)."""
    with open(path) as handle:
        root = parse_groups(handle.read())
    cells = [node for library in root[3] if library[0] == "library" for node in library[3] if node[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def arcs_of(node):
        return {timing[2].get("timing_type", "combinational") for timing in node[3] if timing[0] == "timing"}

    for node in cells[0][3]:
        if node[0] == "pin":
            for name in node[1].split(","):
                pins[plain(name)] = (node[2].get("direction"), node[2].get("clock") == "true", arcs_of(node))
        elif node[0] == "bus":
            bus_direction = node[2].get("direction")
            bus_arcs = arcs_of(node)
            members = [child for child in node[3] if child[0] == "pin"]
            for child in members:
                for name in child[1].split(","):
                    pins[plain(name)] = (child[2].get("direction", bus_direction), False, bus_arcs | arcs_of(child))
            if not members:
                raise ValueError(f"{path}: bus {node[1]} lists no pins")
    if not pins:
        raise ValueError(f"{path}: the cell has no pins")
    return pins


CHECKS = ("setup", "hold", "recovery", "removal", "non_seq")


def compare_liberty(facts, path, out):
    pins = read_liberty(path)
    name = os.path.basename(path)
    signal = {pin: value for pin, value in pins.items() if value[0] in ("input", "output", "inout")}
    differ = []
    for pin in sorted(set(signal) | set(facts.pins)):
        lib = signal[pin][0] if pin in signal else "none"
        db = facts.pins.get(pin, "none")
        if lib != db:
            differ.append(f"{pin} ({lib} in the Liberty, {db} in the database)")
    if differ:
        out.fail(f"{name}: {len(differ)} ports differ in name or direction from the database, first: {differ[0]}")
    clocks = {pin for pin, value in signal.items() if value[1]}
    if clocks != facts.clocks:
        out.fail(f"{name}: clock ports {sorted(clocks)} differ from the database's clocks {sorted(facts.clocks)}")
    missing, extra = [], []
    counts = collections.Counter()
    for pin, (direction, _, arcs) in sorted(signal.items()):
        if pin in facts.clocks or pin not in facts.reach:
            continue
        reach = facts.reach[pin]
        checks = {arc for arc in arcs if arc.startswith(CHECKS)}
        if direction == "input":
            want = "check" in reach
            have = bool(checks)
            counts["inputs with checks"] += have
        else:
            want = "out" in reach
            have = bool(arcs - checks)
            counts["outputs with arcs"] += have
        if want and not have:
            missing.append(pin)
        elif have and not want:
            extra.append(pin)
    unreached = [pin for pin in facts.reach if pin not in signal]
    if missing:
        out.fail(f"{name}: {len(missing)} ports that the database's timing reaches have no arc, first: {missing[0]}")
    if extra:
        out.fail(f"{name}: {len(extra)} ports that the database's timing does not reach have arcs, first: {extra[0]}")
    if unreached:
        out.fail(f"{name}: {len(unreached)} ports of the database's timing are not in the view, first: {unreached[0]}")
    if not out.failed_in(name):
        out.read(f"{name} against the database: {len(signal)} ports alike in name and direction, clocks "
                 f"{', '.join(sorted(clocks))}; {counts['inputs with checks']} inputs with setup or recovery checks and "
                 f"{counts['outputs with arcs']} outputs with arcs, as the database's timing reaches them")


# NETLIST
def compare_netlist(facts, path, out):
    netlist = read_netlist(path)
    name = os.path.basename(path)
    cells = {plain(instance.name): instance.cell for instance in netlist.instances}
    expected = {inst: master for inst, (master, kind) in facts.insts.items() if kind != "CORE_SPACER"}
    fill = len(facts.insts) - len(expected)
    only_netlist = sorted(set(cells) - set(expected))
    only_db = sorted(set(expected) - set(cells))
    masters = sorted(inst for inst in set(cells) & set(expected) if cells[inst] != expected[inst])
    if only_netlist:
        out.fail(f"{name}: {len(only_netlist)} instances are not in the database, first: {only_netlist[0]}")
    if only_db:
        out.fail(f"{name}: {len(only_db)} instances of the database are missing, first: {only_db[0]}")
    if masters:
        out.fail(f"{name}: {len(masters)} instances have another master than in the database, first: {masters[0]} "
                 f"({cells[masters[0]]}, {expected[masters[0]]} in the database)")
    # Each instance pin of the netlist must join the net that the database joins it to.
    conns = {}
    for instance in netlist.instances:
        for pin, net_bits in instance.pins.items():
            # A bus pin of N bits is PIN[N-1] to PIN[0], most significant first.
            for index, bit in enumerate(net_bits):
                if bit is not None:
                    member = pin if len(net_bits) == 1 else f"{pin}[{len(net_bits) - 1 - index}]"
                    conns[(plain(instance.name), member)] = plain(bit)
    expected_conns = {key: net for key, net in facts.conns.items() if key[0] in expected}
    only_netlist = sorted(set(conns) - set(expected_conns))
    only_db = sorted(set(expected_conns) - set(conns))
    moved = sorted(key for key in set(conns) & set(expected_conns) if conns[key] != expected_conns[key])
    if only_netlist:
        out.fail(f"{name}: {len(only_netlist)} instance pins are joined but open in the database, first: "
                 f"{'/'.join(only_netlist[0])}")
    if only_db:
        out.fail(f"{name}: {len(only_db)} instance pins that the database joins are open, first: {'/'.join(only_db[0])}")
    if moved:
        key = moved[0]
        out.fail(f"{name}: {len(moved)} instance pins join another net than in the database, first: {'/'.join(key)} "
                 f"({conns[key]}, {expected_conns[key]} in the database)")
    nets = set(conns.values())
    signal = {net for net, (kind, _, iterms, _) in facts.nets.items() if kind not in ("POWER", "GROUND") and iterms}
    if nets != signal:
        out.fail(f"{name}: the nets on instance pins differ from the database's: {len(nets - signal)} only in the "
                 f"netlist, {len(signal - nets)} only in the database")
    ports = {plain(bit) for port in netlist.ports for bit in netlist.port_bits(port)}
    if ports != set(facts.pins):
        out.fail(f"{name}: the ports differ from the database's signal pins: {len(ports - set(facts.pins))} only in "
                 f"the netlist, {len(set(facts.pins) - ports)} only in the database")
    if not out.failed_in(name):
        out.read(f"{name} against the database: {len(cells)} instances with the same masters ({fill} fill cells left "
                 f"out), {len(conns)} instance pins on the same {len(nets)} nets, {len(ports)} ports")


# SPEF
def read_spef_nets(path):
    names = {}
    nets = set()
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if words and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                if words:
                    in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                nets.add(plain(names.get(net, net)))
    if not nets:
        raise ValueError(f"{path} has no *D_NET")
    return nets


def compare_spef(facts, path, out):
    nets = read_spef_nets(path)
    name = os.path.basename(path)
    # A net with wires has parasitics, and so has a port's net, whose pin carries capacitance.
    wired = {net for net, (kind, has_wire, _, ports) in facts.nets.items()
             if (has_wire or ports) and kind not in ("POWER", "GROUND")}
    only_spef = sorted(nets - wired)
    only_db = sorted(wired - nets)
    if only_spef:
        out.fail(f"{name}: {len(only_spef)} nets have no wires in the database, first: {only_spef[0]}")
    if only_db:
        out.fail(f"{name}: {len(only_db)} wired nets of the database have no parasitics, first: {only_db[0]}")
    if not out.failed_in(name):
        out.read(f"{name} against the database: the same {len(nets)} signal nets with wires or ports")


class Findings:
    def __init__(self):
        self.lines = []
        self.failed_views = set()
        self.view = None

    def read(self, text):
        self.lines.append(f"read: {text}")

    def note(self, text):
        self.lines.append(f"note: {text}")

    def fail(self, text):
        self.lines.append(f"fail: {text}")
        self.failed_views.add(text.split(":")[0])

    def failed_in(self, name):
        return name in self.failed_views


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the facts of the final database.")
    parser.add_argument("--facts", required=True, help="the database's facts from flow/dump_database.tcl")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    args = parser.parse_args(argv)
    out = Findings()
    try:
        facts = read_facts(args.facts)
    except (OSError, ValueError) as error:
        print(f"fail: the database's facts cannot be read: {error}")
        return 1
    steps = [(compare_lef, args.lef)] + [(compare_liberty, p) for p in args.liberty] + \
        [(compare_netlist, args.netlist)] + [(compare_spef, p) for p in args.spef]
    for compare, path in steps:
        try:
            compare(facts, path, out)
        except (OSError, ValueError, IndexError, KeyError) as error:
            out.fail(f"{os.path.basename(path)}: cannot be read against the database: {error}")
    out.note("not compared with the database: the GDS (the read-back has no GDS reader), the Liberty's delays and "
             "the SPEF's values (both come from the database's own extraction and timing), and the DEF, which is a "
             "copy of the final DEF")
    print("\n".join(out.lines))
    return 1 if out.failed_views else 0


if __name__ == "__main__":
    sys.exit(main())
