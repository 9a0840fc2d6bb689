#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A write to the array in the kit's behavioural core: memory[ADDR_MUX] <= ...; the two-port core
# names its ports in the address, as in mem_arr[A_ADDR_MUX].
WRITE = re.compile(r"^(?P<indent>\s*)(?P<array>\w+)\[(?P<address>\w+)\]\s*<=.*;\s*$")
PORT = re.compile(r"^(?P<port>[A-Z])_")
ALWAYS = re.compile(r"^\s*always\b")


def port_of(address):
    match = PORT.match(address)
    return match["port"] if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="behavioural core of a memory from the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--port", help="write port that holds the cell stuck, for a core with several")
    parser.add_argument("--instance", help="macro of the netlist whose core takes the stuck cell")
    parser.add_argument("--core-instance", help="core inside the macro model")
    parser.add_argument("--include", help="testbench include that enables the stuck cell in --instance")
    arguments = parser.parse_args()
    if arguments.include and not (arguments.instance and arguments.core_instance):
        sys.exit("stuck_bit_model: --include needs --instance and --core-instance")

    lines = Path(arguments.model).read_text().splitlines()
    ports = sorted({port_of(match["address"]) or "" for match in map(WRITE.match, lines) if match})
    if len(ports) > 1 and arguments.port is None:
        sys.exit(f"stuck_bit_model: {arguments.model} writes through ports {', '.join(ports)}: name one with --port")
    if arguments.port is not None and arguments.port not in ports:
        sys.exit(f"stuck_bit_model: {arguments.model} has no write through port {arguments.port}")

    edited = []
    declared = False
    writes = 0
    for line in lines:
        if not declared and ALWAYS.match(line):
            # The testbench sets this in one instance, so the other macros of the type stay sound.
            edited.append("bit stuck_enable = 1'b0;")
            declared = True
        edited.append(line)
        match = WRITE.match(line)
        if declared and match and (arguments.port is None or port_of(match["address"]) == arguments.port):
            edited.append(f"{match['indent']}if (stuck_enable && {match['address']} == {arguments.address}) "
                          f"{match['array']}[{match['address']}][{arguments.bit}] <= 1'b{arguments.value};")
            writes += 1

    if not declared or writes == 0:
        sys.exit(f"stuck_bit_model: no always block or array write found in {arguments.model}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(edited) + "\n")
    through = f" through port {arguments.port}" if arguments.port else ""
    cell = f"bit {arguments.bit} of address {arguments.address} stuck at {arguments.value}{through}"

    if arguments.include:
        instance = arguments.instance.lstrip("\\")
        Path(arguments.include).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.include).write_text(
            f"localparam string STUCK_CELL = \"{instance}, {cell}\";\n"
            f"initial dut.\\{instance} .{arguments.core_instance}.stuck_enable = 1'b1;\n")
    print(f"stuck_bit_model: {cell} after {writes} writes in {arguments.out}")


if __name__ == "__main__":
    main()
