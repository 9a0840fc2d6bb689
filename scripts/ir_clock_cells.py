#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# LIBERTY
class Master:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.gate_clock = None
        self.gate_outputs = []

    def clock_outputs(self, pin):
        """Outputs that pass on a clock arriving at this pin."""
        if self.gate_clock is not None:
            return self.gate_outputs if pin == self.gate_clock else []
        if self.sequential or self.directions.get(pin) != "input":
            return []
        return [output for output, function in self.functions.items()
                if re.search(rf"\b{re.escape(pin)}\b", function)]


def read_liberty(path):
    masters = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    master = None
    pin = None
    depth = 0
    master_depth = pin_depth = -1
    for line in text.splitlines():
        line = line.split("/*")[0].strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            if kind == "cell":
                master = masters.setdefault(name, Master())
                master_depth = depth
            elif master and kind == "pin" and depth == master_depth + 1:
                pin = name
                pin_depth = depth
            elif master and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                master.sequential = True
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and master and pin and depth == pin_depth + 1:
            key, value = attribute.groups()
            if key == "direction":
                master.directions[pin] = value
            elif key in ("function", "state_function"):
                master.functions[pin] = value
            elif key == "clock_gate_clock_pin" and value == "true":
                master.gate_clock = pin
            elif key == "clock_gate_out_pin" and value == "true":
                master.gate_outputs.append(pin)

        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if master and depth <= master_depth:
            master = None

    if not masters:
        raise InputError(f"no cell in {path}")
    return masters


# NETLIST
def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, the inputs, and assign aliases."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    instances = {}
    inputs = set()
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "endmodule", "output", "inout", "wire"):
            continue
        if words[0] == "input":
            inputs.update(plain(name) for name in re.sub(r"\[[^\]]*\]", "", words[1]).split(","))
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            aliases.append((plain(left), plain(right)))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise InputError(f"cannot parse netlist statement '{statement[:80]}' in {path}")
        master, name, body = found.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", body)}
        instances[plain(name)] = (master, pins)

    if not instances:
        raise InputError(f"no instance in {path}")
    return instances, inputs, aliases


# CLOCK NETWORK
def trace_clock(port, instances, masters, aliases):
    """Cells that carry the clock from the port to its sinks, and the sink pins by master."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for left, right in aliases:
        loads.setdefault(right, []).append((None, left))

    cells = set()
    sinks = Counter()
    seen = set()
    pending = [port]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name is None:
                pending.append(pin)
                continue
            master_name, pins = instances[name]
            master = masters.get(master_name)
            if master is None:
                sinks[master_name] += 1
                continue
            if master.directions.get(pin) != "input":
                continue
            outputs = master.clock_outputs(pin)
            if not outputs or master.gate_clock is not None:
                sinks[master_name] += 1
            if not outputs:
                continue
            cells.add(name)
            pending.extend(pins[output] for output in outputs if output in pins)
    return cells, sinks


# VOLTAGES
def read_supply(path):
    """The supply voltage that the solver states in its log."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
    if not found:
        raise InputError(f"{path} states no supply voltage")
    return float(found.group(1))


def read_voltages(path):
    """Every instance's lowest and highest voltage over its rows, each with its row."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    voltages = {}
    with stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise InputError(f"{path} has no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                value = float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputError(f"{path} line {reader.line_num}: voltage '{row['Voltage']}' is not a number")
            name = plain(row["Instance"])
            low, high = voltages.get(name, ((value, row), (value, row)))
            voltages[name] = (min(low, (value, row), key=lambda entry: entry[0]),
                              max(high, (value, row), key=lambda entry: entry[0]))
    if not voltages:
        raise InputError(f"{path} holds no voltage")
    return voltages


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at the cells of the clock trees.")
    parser.add_argument("--out", required=True, type=Path, help="sign-off out folder with ir/ and layout/")
    parser.add_argument("--netlist", type=Path, help="default: OUT/layout/final.v")
    parser.add_argument("--liberty", type=Path, action="append", help=f"default: {STDCELL_LIBERTY}")
    parser.add_argument("--clock", action="append", help="clock input port (default: clk and ring_clk)")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float, help="volts at the power pins (default: the solver's log of the power net)")
    parser.add_argument("--limit-pct", type=float, default=1.2)
    arguments = parser.parse_args()

    clocks = arguments.clock or ["clk", "ring_clk"]
    netlist = arguments.netlist or arguments.out / "layout" / "final.v"
    try:
        masters = {}
        for path in arguments.liberty or [STDCELL_LIBERTY]:
            masters.update(read_liberty(path))
        instances, inputs, aliases = read_netlist(netlist)
        supply = arguments.supply or read_supply(arguments.out / "ir" / f"{arguments.power}.log")
        rails = {
            arguments.power: read_voltages(arguments.out / "ir" / f"{arguments.power}.voltage.csv"),
            arguments.ground: read_voltages(arguments.out / "ir" / f"{arguments.ground}.voltage.csv"),
        }
    except InputError as error:
        print(f"ir_clock_cells: {error}", file=sys.stderr)
        return 2

    # CLOCK TREES
    tree = {}
    for clock in clocks:
        if clock not in inputs:
            print(f"ir_clock_cells: {netlist} has no input port {clock}", file=sys.stderr)
            return 2
        cells, sinks = trace_clock(clock, instances, masters, aliases)
        kinds = Counter(instances[name][0] for name in cells)
        print(f"{clock}: {len(cells)} clock-tree cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
              f"{sum(sinks.values())} sink pins")
        unmodelled = {kind: count for kind, count in sinks.items() if kind not in masters}
        if unmodelled:
            print(f"  taken as macros, since the Liberty lacks them: "
                  f"{', '.join(f'{count} pins of {kind}' for kind, count in sorted(unmodelled.items()))}")
        if not cells:
            print(f"ir_clock_cells: no clock-tree cell found on {clock}", file=sys.stderr)
            return 2
        tree.update(dict.fromkeys(cells, clock))
    print(f"run: {arguments.out}, netlist {netlist}, supply {supply:g} V")

    # DROP PER RAIL
    limit_volts = arguments.limit_pct / 100 * supply
    failed = False
    for net, voltages in rails.items():
        absent = [name for name in tree if name not in voltages]
        if absent:
            print(f"ir_clock_cells: {len(absent)} clock-tree cells have no voltage in {net}.voltage.csv, "
                  f"for example {absent[0]}", file=sys.stderr)
            return 2
        if net == arguments.power:
            extremes = {name: (supply - low[0], low[1]) for name, (low, _) in voltages.items()}
        else:
            extremes = {name: high for name, (_, high) in voltages.items()}
        worst = max(tree, key=lambda name: extremes[name][0])
        drop, row = extremes[worst]
        rail_worst = max(drop for drop, _ in extremes.values())
        verdict = "pass" if drop <= limit_volts else "FAIL"
        failed |= verdict == "FAIL"
        over = sum(extremes[name][0] > limit_volts for name in tree)
        print(f"{verdict} {net}: worst clock-tree cell {worst} ({instances[worst][0]}, {tree[worst]}) "
              f"{drop * 1e3:.2f} mV = {100 * drop / supply:.3f}% at ({row.get('X location', '?')}, {row.get('Y location', '?')}), "
              f"limit {arguments.limit_pct:g}% = {limit_volts * 1e3:.2f} mV, {over} cells over; "
              f"rail worst {rail_worst * 1e3:.2f} mV = {100 * rail_worst / supply:.3f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
