#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A write to the array in the kit's behavioural core: memory[ADDR_MUX] <= ...;
WRITE = re.compile(r"^(?P<indent>\s*)(?P<array>\w+)\[(?P<address>\w+)\]\s*<=.*;\s*$")
ALWAYS = re.compile(r"^\s*always\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="behavioural core of a memory from the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    arguments = parser.parse_args()

    lines = Path(arguments.model).read_text().splitlines()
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
        if declared and match:
            edited.append(f"{match['indent']}if (stuck_enable && {match['address']} == {arguments.address}) "
                          f"{match['array']}[{match['address']}][{arguments.bit}] <= 1'b{arguments.value};")
            writes += 1

    if not declared or writes == 0:
        sys.exit(f"stuck_bit_model: no always block or array write found in {arguments.model}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(edited) + "\n")
    print(f"stuck_bit_model: bit {arguments.bit} of address {arguments.address} stuck at {arguments.value} "
          f"after {writes} writes in {arguments.out}")


if __name__ == "__main__":
    main()
