#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The driver of each removed output stays, on a plain wire that nothing reads.
    for port in ports:
        declaration = re.compile(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda match: f"wire{match.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="working folder of the proof")
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--reference", required=True, help="reference from the synthesis tool, relative to the folder")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    copy = "in/net.v"
    netlist = pathlib.Path(arguments.netlist).read_text()
    (folder / copy).parent.mkdir(parents=True, exist_ok=True)
    (folder / copy).write_text(remove_ports(netlist, arguments.top, arguments.remove_port))

    constants = dict(item.split("=", 1) for item in arguments.constant)
    boxes = arguments.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, boxes])}",
        f"  - {quoted([copy, boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        # Two asynchronous clocks: glitches and crossings are left to the crossing check.
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")
    lines += [
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
