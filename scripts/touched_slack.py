#!/usr/bin/env python3
import argparse
import re
import sys

# Reads the path reports of a metal-only fix, one log for each mode and corner, and gives the worst
# setup and hold slack through each touched pin. A pin without a path, or a report that cannot be
# read, fails.


def read_log(path):
    mode_corner = re.search(r"paths_(\w+?)_(slow|fast)\.log$", path)
    if not mode_corner:
        sys.exit(f"touched_slack: cannot tell the mode and corner of {path}")
    mode, corner = mode_corner.groups()
    results = {}
    pin = None
    setup_seen = False
    for line in open(path):
        match = re.match(r"through (\S+), (\w+) corner$", line.strip())
        if match:
            pin = match.group(1)
            setup_seen = False
            results[pin] = {"setup": None, "hold": None, "endpoint": None}
            continue
        if pin is None:
            continue
        if "No paths found" in line:
            results[pin]["setup" if not setup_seen else "hold"] = "none"
            setup_seen = True
            continue
        match = re.match(r"Endpoint: (\S+)", line)
        if match and not setup_seen:
            results[pin]["endpoint"] = match.group(1)
        match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match and not setup_seen:
            results[pin]["setup"] = float(match.group(1))
            setup_seen = True
            continue
        match = re.match(r"(\S+) \(\S+\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)", line)
        if match and setup_seen:
            results[pin]["hold"] = float(match.group(2))
    return mode, corner, results


def main():
    parser = argparse.ArgumentParser(description="Worst slack through each touched pin by mode and corner.")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    table = {}
    faults = []
    for path in arguments.logs:
        mode, corner, results = read_log(path)
        if not results:
            faults.append(f"{path} reports no pin")
        for pin, result in results.items():
            for kind in ("setup", "hold"):
                if result[kind] is None:
                    faults.append(f"{path}: no {kind} slack read for {pin}")
            table[(pin, mode, corner)] = result
    pins = sorted({pin for pin, _, _ in table})
    columns = sorted({(mode, corner) for _, mode, corner in table})
    print("pin " + " ".join(f"{mode}/{corner}(setup,hold)" for mode, corner in columns))
    for pin in pins:
        cells = []
        for mode, corner in columns:
            result = table.get((pin, mode, corner))
            if result is None:
                faults.append(f"no report of {pin} in {mode} at {corner}")
                cells.append("-")
                continue
            cells.append(",".join("none" if result[k] == "none" else f"{result[k]:.3f}" if result[k] is not None else "?"
                                  for k in ("setup", "hold")))
        print(f"{pin} " + " ".join(cells))
    slacks = [result[kind] for result in table.values() for kind in ("setup", "hold")
              if isinstance(result[kind], float)]
    if slacks:
        print(f"worst slack through the touched pins: {min(slacks):.3f} ns")
    for fault in faults:
        print(f"touched_slack: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
