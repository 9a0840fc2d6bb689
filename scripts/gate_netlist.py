import re
from dataclasses import dataclass, field

# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]!&|^\'+*-]+|[(){};,:]')


@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)        # pin -> direction
    functions: dict = field(default_factory=dict)   # output pin -> Boolean function
    sequential: bool = False
    clock_gate: bool = False

    def transparent(self):
        """(input, output, inverting) for a buffer or an inverter, else None."""
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.sequential or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        pin = inputs[0]
        if function in (pin, f"({pin})"):
            return pin, outputs[0], False
        if function in (f"!{pin}", f"!({pin})", f"(!{pin})", f"{pin}'", f"({pin})'"):
            return pin, outputs[0], True
        return None


def _strip_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            tokens = LIBERTY_TOKEN.findall(_strip_liberty(handle.read()))
        groups = []
        cell = None
        pin = None     # base name of the pin or bus group directly under the cell
        index = 0
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "}":
                group = groups.pop()
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus") and groups and groups[-1] == "cell":
                    pin = None
                index += 1
            elif following == "(":
                close = tokens.index(")", index)
                argument = "".join(tokens[index + 2:close]).strip('"')
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    if token == "cell":
                        cell = cells.setdefault(argument, Cell(argument))
                    elif cell is not None and token in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell.sequential = True
                    elif cell is not None and token in ("pin", "bus") and groups[-1] == "cell":
                        pin = argument.split("[")[0]
                    groups.append(token)
                    index = close + 2
                else:
                    index = close + 1
            elif following == ":":
                value = tokens[index + 2].strip('"') if index + 2 < len(tokens) else ""
                if cell is not None and token == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif cell is not None and pin is not None and token == "direction":
                    cell.pins.setdefault(pin, value)
                elif cell is not None and pin is not None and token == "function":
                    cell.functions.setdefault(pin, value)
                index += 3
            else:
                index += 1
    return cells


# VERILOG NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict        # pin -> list of net bits (None for a constant), most significant first
    line: int


@dataclass
class Netlist:
    module: str
    ports: dict           # name -> (direction, msb, lsb) with msb None for a scalar
    wires: dict           # name -> (msb, lsb)
    instances: list
    assigns: list         # (left bit, right bit)

    def port_bits(self, name):
        _, msb, lsb = self.ports[name]
        return [name] if msb is None else bits(name, msb, lsb)


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def _strip_verilog(text):
    # Comments keep their line breaks, so that instances keep their line numbers.
    def blank(match):
        return " " + "\n" * match.group().count("\n")

    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _tokens_with_lines(text):
    line = 1
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        yield match.group(), line


def read_netlist(path):
    with open(path) as handle:
        tokens = list(_tokens_with_lines(_strip_verilog(handle.read())))
    netlist = Netlist("", {}, {}, [], [])
    index = 0

    def peek(offset=0):
        return tokens[index + offset][0] if index + offset < len(tokens) else ""

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected is not None and token != expected:
            raise ValueError(f"{path}:{tokens[index][1]}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def vector(name):
        if name in netlist.ports and netlist.ports[name][1] is not None:
            return netlist.port_bits(name)
        if name in netlist.wires:
            return bits(name, *netlist.wires[name])
        return [name]

    def expression():
        token = take()
        if token == "{":
            concatenation = []
            while True:
                concatenation.extend(expression())
                if take() == "}":
                    return concatenation
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if token[0].isdigit():
            return [None]
        if peek() == "[":
            take("[")
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = int(take())
            take("]")
            return bits(token, msb, lsb)
        return [token] if token.startswith("\\") else vector(token)

    def declaration():
        kind = take()
        msb = lsb = None
        if peek() == "[":
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
        names = [take()]
        while peek() == ",":
            take(",")
            names.append(take())
        take(";")
        for name in names:
            if kind == "wire":
                if msb is not None:
                    netlist.wires[name] = (msb, lsb)
            else:
                netlist.ports[name] = (kind, msb, lsb)

    while peek() and peek() != "module":
        take()
    take("module")
    netlist.module = take()
    while peek() != ";":
        take()
    take(";")
    while peek() != "endmodule":
        token = peek()
        if token in ("input", "output", "inout", "wire"):
            declaration()
        elif token == "assign":
            take("assign")
            left = expression()
            take("=")
            right = expression()
            take(";")
            for left_bit, right_bit in zip(left, right):
                netlist.assigns.append((left_bit, right_bit))
        else:
            line = tokens[index][1]
            cell = take()
            if peek() == "#":
                depth = 0
                while True:
                    token = take()
                    depth += token == "("
                    depth -= token == ")"
                    if token == ")" and depth == 0:
                        break
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append(Instance(cell, name, pins, line))
    return netlist


def hierarchical(name):
    """An instance or net name as it is written in a hierarchical reference."""
    return name + " " if name.startswith("\\") else name


class Connectivity:
    """Drivers and loads of every net bit of a netlist, with pin directions from Liberty."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}     # net -> list of ("port", name) | ("pin", instance, pin) | ("assign", net)
        self.loads = {}       # net -> list of the same kinds
        for name, (direction, _, _) in netlist.ports.items():
            for bit in netlist.port_bits(name):
                side = self.drivers if direction == "input" else self.loads
                side.setdefault(bit, []).append(("port", bit))
        for left, right in netlist.assigns:
            if left is not None and right is not None:
                self.drivers.setdefault(left, []).append(("assign", right))
                self.loads.setdefault(right, []).append(("assign", left))
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin) if cell else None
                side = self.drivers if direction == "output" else self.loads
                for bit in bits:
                    if bit is not None:
                        side.setdefault(bit, []).append(("pin", instance, pin))

    def net(self, instance, pin):
        bits = instance.pins.get(pin) or [None]
        return bits[0]
