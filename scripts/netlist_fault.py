#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from gate_netlist import Connectivity, hierarchical, read_liberty, read_netlist
from scan_chains import trace


def reconnect(lines, instance, pin, expression):
    """Rewrites one pin connection of an instance in the netlist text."""
    pattern = re.compile(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin))
    for number in range(instance.line - 1, len(lines)):
        if pattern.search(lines[number]):
            # Escaped names hold backslashes, so the replacement is taken literally.
            lines[number] = pattern.sub(lambda _: f".{pin}({expression})", lines[number], count=1)
            return
        if ";" in lines[number]:
            break
    sys.exit(f"netlist_fault: pin {pin} of {instance.name} not found")


def feed_port(lines, connectivity, port, net):
    """Drives an output port from another net, through the assign or buffer that drives it now."""
    drivers = connectivity.drivers.get(port, [])
    if len(drivers) != 1:
        sys.exit(f"netlist_fault: {port} has {len(drivers)} drivers")
    if drivers[0][0] == "assign":
        pattern = re.compile(r"^(\s*assign\s+%s\s*=\s*)[^;]+;" % re.escape(port))
        for number, line in enumerate(lines):
            if pattern.match(line):
                lines[number] = pattern.sub(lambda match: f"{match.group(1)}{hierarchical(net)};", line)
                return
        sys.exit(f"netlist_fault: no assign of {port} found")
    if drivers[0][0] == "pin":
        instance = drivers[0][1]
        through = connectivity.cells[instance.cell].transparent()
        if through is not None:
            reconnect(lines, instance, through[0], hierarchical(net))
            return
    sys.exit(f"netlist_fault: {port} is driven by neither an assign nor a buffer")


def clock_gate(connectivity, net):
    """The clock gate behind a clock net through buffers, if any."""
    for _ in range(50):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] != "pin":
            return None
        instance = drivers[0][1]
        cell = connectivity.cells[instance.cell]
        if cell.clock_gate:
            return instance
        through = cell.transparent()
        if through is None:
            return None
        net = connectivity.net(instance, through[0])
    return None


def chain_flop(connectivity, chain, clock):
    record, _ = trace(connectivity, chain, clock, "")
    if not record["flops"]:
        sys.exit(f"netlist_fault: chain {chain} has no flops")
    return record["flops"][len(record["flops"]) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--break-chain", type=int, metavar="CHAIN", help="cut SCD of the middle flop")
    faults.add_argument("--scan-enable-high", type=int, metavar="CHAIN", help="tie SCE of every flop of the chain high")
    faults.add_argument("--gate-test-low", type=int, metavar="CHAIN",
                        help="tie the test enable of a clock gate that clocks the chain low")
    faults.add_argument("--float-output", metavar="PORT", help="leave an output port undriven")
    faults.add_argument("--other-clock", type=int, metavar="CHAIN",
                        help="clock the middle flop of the chain from the other clock port")
    faults.add_argument("--end-on-first-stage", type=int, metavar="CHAIN",
                        help="end the chain at its first synchronizer stage")
    parser.add_argument("--clock", default="clk", help="clock of the chain")
    parser.add_argument("--first-stage", default="*meta*", help="name pattern of synchronizer first stages")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    connectivity = Connectivity(netlist, cells)
    lines = Path(arguments.netlist).read_text().splitlines()

    if arguments.break_chain is not None:
        flop = chain_flop(connectivity, arguments.break_chain, arguments.clock)
        reconnect(lines, flop, "SCD", "")
        change = f"SCD of {flop.name} left open"
    elif arguments.scan_enable_high is not None:
        record, _ = trace(connectivity, arguments.scan_enable_high, arguments.clock, "")
        for flop in record["flops"]:
            reconnect(lines, flop, "SCE", "1'b1")
        change = f"SCE of the {len(record['flops'])} flops of chain {arguments.scan_enable_high} tied high"
    elif arguments.gate_test_low is not None:
        record, _ = trace(connectivity, arguments.gate_test_low, arguments.clock, "")
        gate = None
        for flop in record["flops"]:
            gate = clock_gate(connectivity, connectivity.net(flop, "CLK"))
            if gate is not None:
                break
        if gate is None:
            sys.exit(f"netlist_fault: no flop of chain {arguments.gate_test_low} sits behind a clock gate")
        reconnect(lines, gate, "SCE", "1'b0")
        change = f"SCE of the clock gate {gate.name} tied low"
    elif arguments.other_clock is not None:
        flop = chain_flop(connectivity, arguments.other_clock, arguments.clock)
        other = "ring_clk" if arguments.clock == "clk" else "clk"
        reconnect(lines, flop, "CLK", other)
        change = f"CLK of {flop.name} moved to {other}"
    elif arguments.end_on_first_stage is not None:
        chain = arguments.end_on_first_stage
        record, _ = trace(connectivity, chain, arguments.clock, "")
        flops = record["flops"]
        position = next((index for index, flop in enumerate(flops[:-1])
                         if fnmatch.fnmatchcase(flop.name.lstrip("\\"), arguments.first_stage)), None)
        if position is None:
            sys.exit(f"netlist_fault: chain {chain} holds no synchronizer first stage")
        stage = flops[position]
        reconnect(lines, flops[position + 1], "SCD", "")
        feed_port(lines, connectivity, f"scan_out[{chain}]", connectivity.net(stage, "Q"))
        change = f"chain {chain} cut after {stage.name}, which now drives scan_out[{chain}]"
    else:
        drivers = connectivity.drivers.get(arguments.float_output, [])
        if len(drivers) != 1 or drivers[0][0] != "pin":
            sys.exit(f"netlist_fault: {arguments.float_output} is not driven by one cell pin")
        _, instance, pin = drivers[0]
        spare = "netsim_fault_open"
        reconnect(lines, instance, pin, spare)
        header = next(number for number, line in enumerate(lines) if line.strip().startswith("wire"))
        lines.insert(header, f" wire {spare};")
        change = f"{arguments.float_output} cut from {pin} of {instance.name}"

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"netlist_fault: {change}, written to {arguments.out}")


if __name__ == "__main__":
    main()
