#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys
from pathlib import Path

from gate_netlist import Connectivity, hierarchical, read_liberty, read_netlist

MAX_DEPTH = 200


def scan_flop(instance, cells):
    cell = cells.get(instance.cell)
    return cell is not None and cell.sequential and {"SCD", "SCE", "CLK", "Q"} <= set(cell.pins)


def clock_root(connectivity, net):
    """Port behind a clock net through buffers, inverters and clock gates, with its inversion."""
    inverted = False
    for _ in range(MAX_DEPTH):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inverted, f"net {net} has {len(drivers)} drivers"
        driver = drivers[0]
        if driver[0] == "port":
            return driver[1], inverted, None
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin = driver
        cell = connectivity.cells[instance.cell]
        through = cell.transparent()
        if through is not None:
            inverted ^= through[2]
            net = connectivity.net(instance, through[0])
        elif cell.clock_gate and "CLK" in instance.pins:
            net = connectivity.net(instance, "CLK")
        else:
            return None, inverted, f"net {net} is driven by {instance.cell} {instance.name}"
    return None, inverted, f"clock net {net} is deeper than {MAX_DEPTH} cells"


def scan_loads(connectivity, net):
    """SCD pins and output ports reached from a net through buffers and inverters."""
    reached = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load in connectivity.loads.get(net, []):
            if load[0] == "port":
                reached.append(("port", load[1], inverted))
            elif load[0] == "assign":
                pending.append((load[1], inverted))
            else:
                _, instance, pin = load
                cell = connectivity.cells.get(instance.cell)
                if cell is None:
                    continue
                through = cell.transparent()
                if pin == "SCD" and scan_flop(instance, connectivity.cells):
                    reached.append(("flop", instance, inverted))
                elif through is not None and pin == through[0]:
                    pending.append((connectivity.net(instance, through[1]), inverted ^ through[2]))
    return reached


def trace(connectivity, chain, clock, first_stage):
    """Walks one chain from scan_in to scan_out and returns its record and its faults."""
    faults = []
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    flops, inversions = [], []
    net = scan_in
    visited = set()
    while True:
        reached = scan_loads(connectivity, net)
        ports = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out[")]
        loads = [entry for entry in reached if entry[0] == "flop"]
        wrong_ports = [entry[1] for entry in ports if entry[1] != scan_out]
        if wrong_ports:
            faults.append(f"chain {chain} reaches {', '.join(wrong_ports)} after {len(flops)} flops")
            break
        if len(loads) > 1:
            names = ", ".join(entry[1].name for entry in loads[:4])
            faults.append(f"chain {chain} forks after {len(flops)} flops into {names}")
            break
        if ports and loads:
            faults.append(f"chain {chain} reaches {scan_out} and {loads[0][1].name} from one net")
            break
        if ports:
            inversions.append(ports[0][2])
            break
        if not loads:
            where = flops[-1].name if flops else scan_in
            faults.append(f"chain {chain} is broken after {len(flops)} flops: {where} reaches no SCD pin and not {scan_out}")
            break
        flop, inverted = loads[0][1], loads[0][2]
        if flop.name in visited:
            faults.append(f"chain {chain} loops back to {flop.name}")
            break
        visited.add(flop.name)
        flops.append(flop)
        inversions.append(inverted)
        net = connectivity.net(flop, "Q")

    for flop in flops:
        root, inverted, problem = clock_root(connectivity, connectivity.net(flop, "CLK"))
        if problem:
            faults.append(f"chain {chain}: clock of {flop.name}: {problem}")
        elif root != clock:
            faults.append(f"chain {chain} crosses into {root}: {flop.name} (expected {clock})")
        elif inverted:
            faults.append(f"chain {chain}: {flop.name} takes the falling edge of {root}")
    if flops and not faults and fnmatch.fnmatchcase(flops[-1].name.lstrip("\\"), first_stage):
        faults.append(f"chain {chain} ends on the synchronizer first stage {flops[-1].name}")
    return {"chain": chain, "clock": clock, "flops": flops, "inversions": inversions}, faults


def write_include(path, records, instance):
    """Chain lengths, inversions and the pins of every chain position for the testbench."""
    count = len(records)
    longest = max(len(record["flops"]) for record in records)
    lines = [
        f"localparam int CHAIN_COUNT = {count};",
        f"localparam int CHAIN_LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(r["flops"])) for r in records) + "};",
    ]
    flush = []
    for record in records:
        flush.append(str(int(sum(record["inversions"]) % 2)))
    lines.append("localparam bit CHAIN_FLUSH_INVERTED [CHAIN_COUNT] = '{" + ", ".join(flush) + "};")
    lines.append("")
    lines.append("logic [CHAIN_LONGEST-1:0] chain_d [CHAIN_COUNT];")
    lines.append("logic [CHAIN_LONGEST-1:0] chain_scan_d [CHAIN_COUNT];")
    lines.append("logic [CHAIN_LONGEST-1:0] chain_q [CHAIN_COUNT];")
    lines.append("logic [CHAIN_LONGEST-1:0] chain_clock [CHAIN_COUNT];")
    lines.append("logic [CHAIN_LONGEST-1:0] chain_unload_inverted [CHAIN_COUNT];")
    for record in records:
        chain = record["chain"]
        flops = record["flops"]
        length = len(flops)

        # Bit p of each vector is position p from scan_in.
        unload = []
        parity = record["inversions"][length]
        for position in range(length - 1, -1, -1):
            unload.append(parity)
            parity ^= record["inversions"][position]
        unload_bits = "".join("1" if bit else "0" for bit in unload)
        lines.append("")
        lines.append(f"// CHAIN {chain}, {record['clock']}")
        lines.append(f"assign chain_unload_inverted[{chain}] = {longest}'b{unload_bits or '0'};")
        for vector, pin in (("chain_d", "D"), ("chain_scan_d", "SCD"), ("chain_q", "Q"), ("chain_clock", "CLK")):
            references = ",\n  ".join(f"{instance}.{hierarchical(flop.name)}.{pin}" for flop in reversed(flops))
            lines.append(f"assign {vector}[{chain}] = {longest}'({{\n  {references}}});")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, comma separated")
    parser.add_argument("--first-stage", default="*meta*", help="name pattern of synchronizer first stages")
    parser.add_argument("--instance", default="dut", help="instance of the netlist in the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which stay off the chains")
    parser.add_argument("--used", help="spare cells that a metal-only fix took, one a line, whose flops are chained")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist)
    connectivity = Connectivity(netlist, cells)
    clocks = arguments.clocks.split(",")

    faults = []
    for port in ("scan_in", "scan_out"):
        if port not in netlist.ports:
            faults.append(f"the netlist has no port {port}")
        elif len(netlist.port_bits(port)) != len(clocks):
            faults.append(f"{port} has {len(netlist.port_bits(port))} bits, expected {len(clocks)}")
    records = []
    if not faults:
        for chain, clock in enumerate(clocks):
            record, chain_faults = trace(connectivity, chain, clock, arguments.first_stage)
            records.append(record)
            faults.extend(chain_faults)

    # Full scan: every flip-flop but the spares is a scan flop on exactly one chain.
    chained = {flop.name for record in records for flop in record["flops"]}
    flops = [instance for instance in netlist.instances
             if instance.cell in cells and cells[instance.cell].sequential and not cells[instance.cell].clock_gate]
    spares = []
    used = set()
    if arguments.used:
        used = {line.split()[0] for line in Path(arguments.used).read_text().splitlines() if line.strip()}
    if arguments.spare_prefix:
        spares = [flop for flop in flops if flop.name.lstrip("\\").startswith(arguments.spare_prefix)
                  and flop.name.lstrip("\\") not in used]
        flops = [flop for flop in flops if not flop.name.lstrip("\\").startswith(arguments.spare_prefix)
                 or flop.name.lstrip("\\") in used]
    plain = [flop for flop in flops if not scan_flop(flop, cells)]
    loose = [flop for flop in flops if scan_flop(flop, cells) and flop.name not in chained]
    stitched = [flop for flop in spares if flop.name in chained]
    if plain:
        faults.append(f"{len(plain)} flip-flops have no scan input, first {plain[0].name} ({plain[0].cell})")
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, first {loose[0].name}")
    if stitched:
        faults.append(f"{len(stitched)} spare flops are on a chain, first {stitched[0].name}")

    report = {
        "netlist": str(Path(arguments.netlist).resolve()),
        "flops": len(flops),
        "spare_flops": len(spares),
        "used_spare_flops": sorted(flop.name for flop in flops if flop.name.lstrip("\\") in used),
        "chains": [{"chain": record["chain"], "clock": record["clock"], "length": len(record["flops"]),
                    "inversions": int(sum(record["inversions"])),
                    "first": record["flops"][0].name if record["flops"] else None,
                    "last": record["flops"][-1].name if record["flops"] else None}
                   for record in records],
        "faults": faults,
    }
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(json.dumps(report, indent=2) + "\n")
    for chain in report["chains"]:
        print(f"chain {chain['chain']}: {chain['clock']}, {chain['length']} flops, "
              f"{chain['inversions']} inversions, last {chain['last']}")
    if faults:
        for fault in faults:
            print(f"scan chains: {fault}")
        print(f"SCAN CHAINS FAIL ({len(faults)} faults)")
        sys.exit(1)
    write_include(arguments.include, records, arguments.instance)
    if arguments.spare_prefix:
        print(f"spare flops: {len(spares)} named {arguments.spare_prefix}*, not stitched")
    for flop in flops:
        if flop.name.lstrip("\\") in used:
            print(f"used spare flop on a chain: {flop.name}")
    print(f"SCAN CHAINS PASS: {len(records)} chains, {len(chained)} of {len(flops)} flip-flops")


if __name__ == "__main__":
    main()
