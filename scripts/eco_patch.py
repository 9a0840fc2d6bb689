#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

WIDTH = 256
MASK = (1 << WIDTH) - 1


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text
        self.next_state = None
        self.clear = None
        self.clocked_on = None
        self.is_gate = False   # integrated clock gate


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        in_ff = False
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    in_ff = False
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r'(ff|latch)\s*\(', text)
                if match:
                    in_ff = match.group(1) == "ff"
                    continue
                if text.startswith("statetable"):
                    cell.is_gate = True
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r'(function|state_function)\s*:\s*"([^"]*)"', text)
                if match and pin and direction == "output":
                    cell.outputs[pin] = match.group(2)
                    continue
                match = re.match(r'(next_state|clear|clocked_on)\s*:\s*"([^"]*)"', text)
                if match and in_ff:
                    setattr(cell, match.group(1), match.group(2))
    return cells


def compile_function(text, pins):
    """Turns a Liberty function into a Python expression over words of WIDTH bits."""
    expression = text.replace("*", "&").replace("+", "|").replace("!", "~")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name != "MASK" and name not in pins:
            raise ValueError(f"function {text} names {name}")
    return compile(f"({expression}) & MASK", text, "eval")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxzXZ_]+|\d+|\[|\]|:|[(){},;.=]")


class Netlist:
    def __init__(self, path):
        self.instances = {}    # name -> (master, {pin: [bit nets]})
        self.ports = {}        # bit name -> direction
        self.widths = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = [token.rstrip() if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.next() != "module":
            pass
        self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                raise ValueError("assign statements are not expected in a mapped netlist")
            else:
                self.instance(token)

    def declaration(self, kind):
        low, high = 0, 0
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.next()
            low = int(self.next())
            self.next()
        while True:
            name = self.next()
            if high != low or high != 0:
                self.widths[name] = (max(high, low), min(high, low))
            if kind != "wire":
                if name in self.widths:
                    top, bottom = self.widths[name]
                    for bit in range(bottom, top + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
            separator = self.next()
            if separator == ";":
                return

    def reference(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.reference())
                separator = self.next()
                if separator == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] == "h" else 2))[2:].zfill(int(width))
            return ["1'b1" if digit == "1" else "1'b0" for digit in digits]
        if self.peek() == "[":
            self.next()
            bit = self.next()
            self.next()
            return [f"{token}[{bit}]"]
        if token in self.widths:
            top, bottom = self.widths[token]
            return [f"{token}[{bit}]" for bit in range(top, bottom - 1, -1)]
        return [token]

    def instance(self, master):
        name = self.next()
        self.next()
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            pin = self.next()
            self.next()
            pins[pin] = [] if self.peek() == ")" else self.reference()
            self.next()
        self.next()
        self.instances[name] = (master, pins)


def register_key(name):
    """Names a register as the RTL does, without the mapping's suffix."""
    name = name.lstrip("\\")
    return name.split("$")[0]


class Model:
    """One netlist with its drivers, loads and simulated words."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.macros = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                self.macros[name] = pins
                continue
            if cell.next_state:
                self.registers[register_key(name)] = name
            if cell.is_gate:
                self.gates[name] = name
            for pin, bits in pins.items():
                if not bits:
                    continue
                if pin in cell.outputs:
                    self.driver[bits[0]] = (name, pin)
                else:
                    self.loads[bits[0]].append((name, pin))
        self.macro_outputs = {}
        for name, pins in self.macros.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if pin.endswith("DOUT"):
                        self.macro_outputs[bit] = (name, pin, len(bits) - 1 - index)
                    else:
                        self.loads[bit].append((name, pin))

    def simulate(self, leaf_word, constants):
        words = {}
        netlist = self.netlist
        cells = self.cells

        def value(net):
            if net in words:
                return words[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in words:
                    stack.pop()
                    continue
                if current == "1'b1":
                    words[current] = MASK
                    stack.pop()
                    continue
                if current == "1'b0":
                    words[current] = 0
                    stack.pop()
                    continue
                if current in netlist.ports and netlist.ports[current] == "input":
                    words[current] = constants.get(current, leaf_word(("port", current)))
                    stack.pop()
                    continue
                if current in self.macro_outputs:
                    words[current] = leaf_word(("macro",) + self.macro_outputs[current])
                    stack.pop()
                    continue
                if current not in self.driver:
                    words[current] = leaf_word(("open", current))
                    stack.pop()
                    continue
                instance, pin = self.driver[current]
                master, pins = netlist.instances[instance]
                cell = cells[master]
                if cell.next_state:
                    words[current] = leaf_word(("register", register_key(instance)))
                    stack.pop()
                    continue
                if cell.is_gate:
                    words[current] = leaf_word(("gate", instance))
                    stack.pop()
                    continue
                missing = [pins[input_pin][0] for input_pin in cell.inputs
                           if pins.get(input_pin) and pins[input_pin][0] not in words]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {input_pin: words[pins[input_pin][0]] if pins.get(input_pin) else 0
                         for input_pin in cell.inputs}
                scope["MASK"] = MASK
                words[current] = eval(cell.compiled[pin], {}, scope)
                stack.pop()
            return words[net]

        self.value = value
        for net in list(self.driver):
            value(net)
        self.words = words
        return words

    def next_state(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        scope = {pin: self.value(pins[pin][0]) if pins.get(pin) else 0 for pin in cell.inputs}
        scope["MASK"] = MASK
        return eval(cell.compiled_next, {}, scope)


def prepare(cells):
    for cell in cells.values():
        cell.compiled = {}
        for pin, function in cell.outputs.items():
            if function and not cell.next_state and not cell.is_gate:
                try:
                    cell.compiled[pin] = compile_function(function, cell.inputs)
                except ValueError:
                    cell.is_gate = True    # a latch: its output is taken as a free word
        if cell.next_state:
            cell.compiled_next = compile_function(cell.next_state, cell.inputs)


def compare_points(model):
    """Register next states, macro inputs, clock gate inputs and output ports, by name."""
    points = {}
    for key, instance in model.registers.items():
        points[("register", key)] = model.next_state(instance)
        master, pins = model.netlist.instances[instance]
        if pins.get("RESET_B"):
            points[("reset", key)] = model.value(pins["RESET_B"][0])
    for name, pins in model.macros.items():
        for pin, bits in pins.items():
            if pin.endswith("DOUT") or pin.endswith("CLK"):
                continue
            for index, bit in enumerate(bits):
                points[("macro", name, pin, len(bits) - 1 - index)] = model.value(bit)
    for name in model.gates:
        master, pins = model.netlist.instances[name]
        for pin in ("GATE", "SCE"):
            if pins.get(pin):
                points[("gate", name, pin)] = model.value(pins[pin][0])
    for port, direction in model.netlist.ports.items():
        if direction == "output":
            points[("port", port)] = model.value(port)
    return points


def read_locations(def_path):
    """Instance origins from a DEF's COMPONENTS, in database units."""
    locations = {}
    in_components = False
    pending = ""
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")
                locations[name] = (int(match.group(3)), int(match.group(4)))
            pending = ""
    return locations


# REWRITES INTO THE MIX
# Pins name the gate's inputs, or t1, t2 for the outputs of earlier steps.
REWRITES = {
    "sg13g2_and2": [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_1", {"A": "t1"})],
    "sg13g2_and3": [("sg13g2_nand3_1", {"A": "A", "B": "B", "C": "C"}), ("sg13g2_inv_1", {"A": "t1"})],
    "sg13g2_or3": [("sg13g2_nor3_1", {"A": "A", "B": "B", "C": "C"}), ("sg13g2_inv_1", {"A": "t1"})],
    "sg13g2_nand2b": [("sg13g2_inv_1", {"A": "A_N"}), ("sg13g2_nand2_1", {"A": "t1", "B": "B"})],
    "sg13g2_xnor2": [("sg13g2_xor2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_1", {"A": "t1"})],
    "sg13g2_a21o": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("sg13g2_inv_1", {"A": "t1"})],
    "sg13g2_o21a": [("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("sg13g2_inv_1", {"A": "t1"})],
}


def fan_in(model, net, depth):
    """Nets of the combinational fan-in of a net, to a number of gate levels, with their level."""
    found = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for current in frontier:
            if current not in model.driver:
                continue
            instance, _ = model.driver[current]
            master, pins = model.netlist.instances[instance]
            cell = model.cells[master]
            if cell.next_state or cell.is_gate:
                continue
            for pin in cell.inputs:
                if pins.get(pin) and pins[pin][0] not in found:
                    found[pins[pin][0]] = level
                    following.append(pins[pin][0])
        frontier = following
    return found


def rectify(released, new, cells, changed, points_new, depth, by_word, added_words):
    """One net of the layout and a net of the new netlist whose function, or its inverse, in its
    place makes the most changed registers equal to the new netlist's, and no other point differ."""
    counts = defaultdict(int)
    for key in changed:
        for net in fan_in(released, released.netlist.instances[released.registers[key[1]]][1]["D"][0], depth):
            counts[net] += 1
    common = sorted(net for net, count in counts.items() if count > 1 and net in released.driver)
    counts = defaultdict(int)
    for key in changed:
        for net in fan_in(new, new.netlist.instances[new.registers[key[1]]][1]["D"][0], depth):
            counts[net] += 1
    sources = sorted(net for net, count in counts.items() if count > 1 and net in new.words)

    # Gates and compare points behind each load
    def reach(instance, pin):
        master = released.netlist.instances[instance][0]
        cell = cells.get(master)
        if cell is None or cell.next_state or cell.is_gate:
            return [], {instance}
        order, points, stack, seen = [], set(), [instance], {instance}
        while stack:
            current = stack.pop()
            order.append(current)
            current_master, current_pins = released.netlist.instances[current]
            current_cell = cells[current_master]
            for output, bits in current_pins.items():
                if output not in current_cell.outputs or not bits:
                    continue
                if released.netlist.ports.get(bits[0]) == "output":
                    points.add(bits[0])
                for load, _ in released.loads.get(bits[0], []):
                    load_cell = cells.get(released.netlist.instances[load][0])
                    if load_cell is None or load_cell.next_state or load_cell.is_gate:
                        points.add(load)
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        return order, points

    changed_instances = {released.registers[key[1]] for key in changed}

    def evaluate(net, replacement, moved, gates, points):
        values = {}

        def value(current):
            if current in values:
                return values[current]
            if current in released.driver and released.driver[current][0] in gates:
                instance, output = released.driver[current]
                master, pins = released.netlist.instances[instance]
                scope = {pin: (replacement if (instance, pin) in moved else value(pins[pin][0])) if pins.get(pin) else 0
                         for pin in cells[master].inputs}
                scope["MASK"] = MASK
                values[current] = eval(cells[master].compiled[output], {}, scope)
                return values[current]
            return released.words[current]

        for instance in points:
            master, pins = released.netlist.instances[instance]
            key = register_key(instance)
            if ("register", key) not in points_new or released.registers.get(key) != instance:
                return False
            scope = {pin: (replacement if (instance, pin) in moved else value(pins[pin][0])) if pins.get(pin) else 0
                     for pin in cells[master].inputs}
            scope["MASK"] = MASK
            if eval(cells[master].compiled_next, {}, scope) != points_new[("register", key)]:
                return False
        return True

    # Only loads whose fan-out ends at changed registers move to the new net.
    best = None
    for net in common:
        moved, gates, points = set(), set(), set()
        for instance, pin in released.loads.get(net, []):
            order, reached = reach(instance, pin)
            if reached and reached <= changed_instances:
                moved.add((instance, pin))
                gates.update(order)
                points |= reached
        if len(points) < 2 or len(gates) > 5000:
            continue
        for source in sources:
            for inverted in (False, True):
                word = new.words[source] ^ (MASK if inverted else 0)
                if word == released.words[net]:
                    continue
                if evaluate(net, word, moved, gates, points):
                    score = (-len(points), int(inverted), len(moved), net)
                    if best is None or score < best[0]:
                        best = (score, (net, source, inverted, sorted(moved), gates, points))
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--released-synth", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="released layout's DEF")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout adds or rewires, such as scan_out*")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--prefix", default="eco_r23")
    parser.add_argument("--patch", required=True, help="lines for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mix", nargs="+", help="the only gates that the patch may use; others are rewritten")
    parser.add_argument("--rectify-depth", type=int, default=0,
                        help="search the changed registers' common fan-in to this depth for one net to replace")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    prepare(cells)
    constants = {}
    for item in arguments.constant:
        port, level = item.split("=")
        constants[port] = MASK if level == "1" else 0

    generator = random.Random(arguments.seed)
    leaves = {}

    def leaf_word(key):
        if key[0] == "open":
            raise SystemExit(f"eco_patch: net {key[1]} has no driver")
        if key not in leaves:
            leaves[key] = generator.getrandbits(WIDTH)
        return leaves[key]

    # Registers, ports and macro outputs get one random word each by name in all three netlists,
    # so two nets with the same word are taken as the same function.
    released = Model(Netlist(arguments.released), cells)
    released_synth = Model(Netlist(arguments.released_synth), cells)
    new = Model(Netlist(arguments.new), cells)
    for model in (released, released_synth, new):
        model.simulate(leaf_word, constants)

    report = []
    points_new = compare_points(new)
    points_synth = compare_points(released_synth)
    points_released = compare_points(released)
    for points in (points_new, points_synth, points_released):
        for key in list(points):
            if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
                del points[key]

    # RTL DIFFERENCE
    changed_synth = sorted(key for key in points_new if key in points_synth and points_new[key] != points_synth[key])
    unmatched = sorted(key for key in points_new if key not in points_synth)
    report.append(f"compare points: {len(points_new)} in the new netlist, {len(unmatched)} without a twin in the released synthesis")
    report.append(f"changed against the released synthesis: {len(changed_synth)}")
    for key in changed_synth:
        report.append("  " + " ".join(str(part) for part in key))

    # LAYOUT DIFFERENCE
    changed = sorted(key for key in points_new if key in points_released and points_new[key] != points_released[key])
    new_registers = sorted(key[1] for key in points_new if key[0] == "register" and key not in points_released)
    if new_registers and not arguments.mix:
        raise SystemExit("eco_patch: new registers need --mix, since they go onto spare flip-flops")
    if new_registers:
        report.append(f"new registers: {len(new_registers)}")
    for key in new_registers:
        report.append(f"  {key}")
    missing = sorted(key for key in points_new if key not in points_released and key[0] != "reset"
                     and not (key[0] == "register" and key[1] in new_registers))
    report.append(f"changed against the released layout: {len(changed)}")
    for key in changed:
        report.append("  " + " ".join(str(part) for part in key))
    if missing:
        report.append(f"compare points missing from the released layout: {len(missing)}")
        for key in missing[:20]:
            report.append("  " + " ".join(str(part) for part in key))
        raise SystemExit("\n".join(report) + "\neco_patch: the layout lacks compare points of the new netlist")
    if set(changed) != set(changed_synth):
        raise SystemExit("\n".join(report) + "\neco_patch: the layout differs from the released synthesis elsewhere")
    if any(key[0] != "register" for key in changed):
        raise SystemExit("\n".join(report) + "\neco_patch: only register inputs are patched")

    # NETS BY WORD
    by_word = defaultdict(list)
    for net, word in released.words.items():
        if net in released.driver or released.netlist.ports.get(net) == "input":
            by_word[word].append(net)
    locations = read_locations(arguments.def_path)

    def distance(net, target):
        if net not in released.driver:
            return float("inf")
        return distance_between(released.driver[net][0], target)

    def distance_between(instance, target):
        first = locations.get(instance.lstrip("\\"))
        second = locations.get(target.lstrip("\\"))
        if first is None or second is None:
            return float("inf")
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    added_words = defaultdict(list)    # nets that the patch adds, by word, with the register they serve

    forbidden = set()

    def reusable(word, target, extra_loads):
        candidates = []
        for net, near in added_words.get(word, []):
            loads = extra_loads.get(net, 0)
            candidates.append((loads >= arguments.max_fanout, distance_between(near, target), net))
        for net in by_word.get(word, []):
            if net in forbidden:
                continue
            if net in released.driver:
                master = released.netlist.instances[released.driver[net][0]][0]
                if cells[master].is_gate:
                    continue
            if "clk" in net.lower():
                continue
            loads = len(released.loads[net]) + extra_loads.get(net, 0)
            candidates.append((loads >= arguments.max_fanout, distance(net, target), net))
        return min(candidates)[2] if candidates else None

    # GATES OUTSIDE THE MIX
    # Each is rebuilt from gates of the mix, input pins first, and its word is checked below.
    def mix_master(master):
        if not arguments.mix or master in arguments.mix:
            return master
        base = re.sub(r"_\d+$", "_1", master)
        return base if base in arguments.mix else None

    # REGISTERS THAT THE LAYOUT LACKS
    # Their outputs get new nets first, so that the cones below can take them.
    lines = []
    added = 0
    extra_loads = defaultdict(int)
    reused = set()
    registers_added = {}
    anchor = None
    if changed:
        anchor = released.registers[changed[0][1]]
    for number, key in enumerate(new_registers, 1):
        instance = new.registers[key]
        master, pins = new.netlist.instances[instance]
        name = f"{arguments.prefix}_register_{number}"
        output = f"{arguments.prefix}_q_{number}"
        registers_added[key] = (name, output)
        added_words[new.words[pins["Q"][0]]].append((output, anchor or ""))

    copies = {}

    def build(net, target):
        nonlocal added
        if net in copies:
            return copies[net]
        word = new.words[net]
        existing = reusable(word, target, extra_loads)
        if existing is not None:
            extra_loads[existing] += 1
            reused.add(existing)
            copies[net] = existing
            return existing
        if net in ("1'b0", "1'b1"):
            return net
        if net not in new.driver:
            raise SystemExit(f"eco_patch: no net of the layout carries {net} of the new netlist")
        instance, output = new.driver[net]
        gate_master, gate_pins = new.netlist.instances[instance]
        if cells[gate_master].next_state or cells[gate_master].is_gate:
            raise SystemExit(f"eco_patch: {net} comes from register {instance}, which the layout lacks")
        # Buffers are not copied: repair buffers the new loads as the layout needs.
        if cells[gate_master].outputs.get(output) in ("A",):
            copies[net] = build(gate_pins["A"][0], target)
            return copies[net]
        master = mix_master(gate_master)
        if master:
            added += 1
            name = f"{arguments.prefix}_cell_{added}"
            output_net = f"{arguments.prefix}_net_{added}"
            copies[net] = output_net
            added_words[word].append((output_net, target))
            connections = [(pin, build(bits[0], target)) for pin, bits in gate_pins.items() if bits and pin != output]
            lines.append(f"cell {name} {master} {target.lstrip(chr(92))}")
            lines.append(f"net {output_net}")
            lines.append(f"connect {name} {output} {output_net}")
            for pin, source in connections:
                lines.append(f"connect {name} {pin} {source.lstrip(chr(92))}")
            patch_cells.append((master, output, dict(connections), output_net))
            expected[output_net] = word
            return output_net
        if gate_master.rsplit("_", 1)[0] not in REWRITES:
            raise SystemExit(f"eco_patch: {instance} is a {gate_master}, which neither the mix nor a rewrite gives")
        sources = {pin: build(bits[0], target) for pin, bits in gate_pins.items() if bits and pin != output}
        outputs = []
        for step_master, step_pins in REWRITES[gate_master.rsplit("_", 1)[0]]:
            if step_master not in arguments.mix:
                raise SystemExit(f"eco_patch: the rewrite of {gate_master} leaves the mix")
            inputs = {pin: outputs[int(source[1:]) - 1] if source.startswith("t") and source[1:].isdigit()
                      else sources[source] for pin, source in step_pins.items()}
            step_output = "X" if step_master in ("sg13g2_or2_1",) else "Y"
            added += 1
            name = f"{arguments.prefix}_cell_{added}"
            output_net = f"{arguments.prefix}_net_{added}"
            outputs.append(output_net)
            lines.append(f"cell {name} {step_master} {target.lstrip(chr(92))}")
            lines.append(f"net {output_net}")
            lines.append(f"connect {name} {step_output} {output_net}")
            for pin, source in inputs.items():
                lines.append(f"connect {name} {pin} {source.lstrip(chr(92))}")
            patch_cells.append((step_master, step_output, inputs, output_net))
        copies[net] = outputs[-1]
        added_words[word].append((outputs[-1], target))
        expected[outputs[-1]] = word
        return outputs[-1]

    patch_cells = []
    expected = {}

    # ONE NET FOR MANY CHANGED REGISTERS
    # A change of an enable or a select reaches many registers through one net of the layout. The
    # search replaces one net of their fan-in, at the loads that lead only to changed registers, by
    # a net of the new netlist or its inverse, where every register it reaches then equals the new
    # netlist's. The registers that it leaves get cones of their own.
    rectified = set()
    if arguments.rectify_depth and changed:
        choice = rectify(released, new, cells, changed, points_new, arguments.rectify_depth, by_word, added_words)
        if choice:
            net, source, inverted, loads, gates, points = choice
            # Nets behind the moved loads carry the old function only until the rewiring, so the
            # new cone must not take them.
            for gate in gates:
                master, pins = released.netlist.instances[gate]
                forbidden.update(bits[0] for pin, bits in pins.items() if pin in cells[master].outputs and bits)
            driver = released.driver[net][0]
            target = min((released.registers[key[1]] for key in changed),
                         key=lambda register: distance_between(driver, register))
            copies = {}
            built = build(source, target)
            if inverted:
                added += 1
                name = f"{arguments.prefix}_cell_{added}"
                output_net = f"{arguments.prefix}_net_{added}"
                lines.append(f"cell {name} sg13g2_inv_1 {target.lstrip(chr(92))}")
                lines.append(f"net {output_net}")
                lines.append(f"connect {name} Y {output_net}")
                lines.append(f"connect {name} A {built.lstrip(chr(92))}")
                patch_cells.append(("sg13g2_inv_1", "Y", {"A": built}, output_net))
                expected[output_net] = new.words[source] ^ MASK
                built = output_net
            for instance, pin in loads:
                lines.append(f"reconnect {instance.lstrip(chr(92))} {pin} {built.lstrip(chr(92))}")
            report.append(f"replaced {net} ({len(loads)} loads) by {'the inverse of ' if inverted else ''}{source}"
                          f" of the new netlist, as {built}")
            rectified = {key for key in changed if released.registers[key[1]] in points}

    # CONES OF THE CHANGED REGISTERS
    for key in changed:
        if key in rectified:
            continue
        target = released.registers[key[1]]
        master, pins = released.netlist.instances[target]
        new_register = new.registers[key[1]]
        new_master, new_pins = new.netlist.instances[new_register]
        copies = {}
        source = build(new_pins["D"][0], target)
        lines.append(f"reconnect {target.lstrip(chr(92))} D {source.lstrip(chr(92))}")
        report.append(f"patched {target} D from {pins['D'][0]} to {source}")

    # CONES OF THE NEW REGISTERS
    # A register takes a spare flip-flop. A reset pin that the new netlist ties high is held
    # inactive, and the clock is named by its port, which the plan turns into a leaf net.
    for key in new_registers:
        name, output = registers_added[key]
        instance = new.registers[key]
        master, pins = new.netlist.instances[instance]
        copies = {}
        source = build(pins["D"][0], name)
        lines.append(f"register {name} {key}")
        lines.append(f"net {output}")
        lines.append(f"connect {name} Q {output}")
        lines.append(f"connect {name} D {source.lstrip(chr(92))}")
        clock = pins["CLK"][0]
        if clock not in new.netlist.ports:
            raise SystemExit(f"eco_patch: register {key} is clocked by {clock}, not by a clock port")
        lines.append(f"clock {name} CLK {clock}")
        reset = pins.get("RESET_B", ["1'b1"])[0]
        if new.words.get(reset, MASK if reset == "1'b1" else None) == MASK:
            lines.append(f"tiehigh {name} RESET_B")
        else:
            lines.append(f"connect {name} RESET_B {build(reset, name).lstrip(chr(92))}")
        report.append(f"register {key} as {name}, D from {source}")

    # CHECK OF THE PATCH'S WORDS
    words = dict(released.words)
    for key, (name, output) in registers_added.items():
        words[output] = new.words[new.netlist.instances[new.registers[key]][1]["Q"][0]]
    for master, output, inputs, net in patch_cells:
        scope = {pin: words[source] if source not in ("1'b0", "1'b1") else (MASK if source == "1'b1" else 0)
                 for pin, source in inputs.items()}
        scope["MASK"] = MASK
        words[net] = eval(cells[master].compiled[output], {}, scope)
        if net in expected and words[net] != expected[net]:
            raise SystemExit(f"eco_patch: {net} from {master} does not give the new netlist's function")

    report.append(f"cells added: {added}")
    report.append(f"nets reused: {len(reused)}")
    for net in sorted(reused):
        report.append(f"  {net} (loads {len(released.loads[net])} + {extra_loads[net]})")

    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
