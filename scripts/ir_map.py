#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import time
from pathlib import Path


class InputError(Exception):
    pass


# LAYOUT
def read_def_header(path, nets):
    """Die box and the block pins of the supply nets, in um, from the DEF's head and PINS section."""
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    units = None
    die = None
    taps = {net: [] for net in nets}
    net = None
    box = None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers[0], numbers[1], numbers[-2], numbers[-1]
            elif words[0] == "-" and "+" in words:
                net = words[words.index("NET") + 1] if "NET" in words else None
            elif words[0] == "+" and words[1] == "LAYER" and net in taps:
                # The numbers after the layer's name, which may hold digits itself
                box = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", " ".join(words[3:]))]
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED") and net in taps and box:
                x, y = float(words[3]), float(words[4])
                width, height = box[2] - box[0], box[3] - box[1]
                if words[6] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                taps[net].append((x - width / 2, y - height / 2, width, height))
                box = None
            elif words[0] == "END" and words[1] == "PINS":
                break

    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    for net, boxes in taps.items():
        if not boxes:
            raise InputError(f"{path} has no block pin on {net}")
    scale = 1 / units
    die = tuple(value * scale for value in die)
    taps = {net: [tuple(value * scale for value in box) for box in boxes] for net, boxes in taps.items()}
    return die, taps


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


def read_drops(path, supply):
    """(x, y, drop in mV) of every row, where drop is the distance from the rail's ideal voltage."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    points = []
    with stream:
        reader = csv.DictReader(stream)
        missing = {"X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise InputError(f"{path} has no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputError(f"{path} line {reader.line_num} is not numeric")
            points.append((x, y, abs(supply - volts) * 1e3))
    if not points:
        raise InputError(f"{path} holds no voltage")
    return points


# TAP CURRENTS
def read_tap_currents(path, boxes):
    """Current in mA into each tap: the sum over the grid segments that leave the tap's pin shape."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    columns = ["Node0 X location", "Node0 Y location", "Node1 X location", "Node1 Y location", "Current"]
    edge = 0.01
    currents = [0.0] * len(boxes)

    def inside(box, x, y):
        left, bottom, width, height = box
        return left - edge <= x <= left + width + edge and bottom - edge <= y <= bottom + height + edge

    with stream:
        reader = csv.DictReader(stream)
        missing = set(columns) - set(reader.fieldnames or [])
        if missing:
            raise InputError(f"{path} has no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                x0, y0, x1, y1, amperes = (float(row[column]) for column in columns)
            except (TypeError, ValueError):
                raise InputError(f"{path} line {reader.line_num} is not numeric")
            for index, box in enumerate(boxes):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    currents[index] += abs(amperes) * 1e3
    return currents


# PICTURE
def draw(points, die, taps, net, limit_mv, run, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy as np
    from matplotlib.patches import Rectangle

    # Worst drop in each bin. Cells in a pair of rows share one rail, so their nodes lie 7.56 um
    # apart in y, and bins of about 8.6 um leave no empty stripes between the pairs.
    columns = 240
    rows = max(1, round(columns * (die[3] - die[1]) / (die[2] - die[0])))
    grid = np.full((rows, columns), np.nan)
    x, y, drop = (np.array(values) for values in zip(*points))
    column = np.clip(((x - die[0]) / (die[2] - die[0]) * columns).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) / (die[3] - die[1]) * rows).astype(int), 0, rows - 1)
    order = np.argsort(drop)
    grid[row[order], column[order]] = drop[order]

    worst = int(np.argmax(drop))
    figure, axes = plt.subplots(figsize=(8, 7), dpi=100)
    image = axes.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]),
                        cmap="inferno", vmin=0, vmax=drop[worst], interpolation="nearest")
    bar = figure.colorbar(image, ax=axes, fraction=0.04, pad=0.02)
    bar.set_label(f"{net} drop (mV)")
    for left, bottom, width, height in taps:
        axes.add_patch(Rectangle((left, bottom), width, height, facecolor="cyan", edgecolor="cyan"))
    centres = [(left + width / 2, bottom + height / 2) for left, bottom, width, height in taps]
    axes.scatter([centre[0] for centre in centres], [centre[1] for centre in centres], marker="D", s=60,
                 facecolor="cyan", edgecolor="black", zorder=3, label=f"{net} taps")
    axes.plot(x[worst], y[worst], marker="x", color="cyan", markersize=10, markeredgewidth=2, linestyle="none",
              label=f"worst {drop[worst]:.2f} mV")
    margin = 0.04 * (die[3] - die[1])
    axes.set_xlim(die[0] - margin, die[2] + margin)
    axes.set_ylim(die[1] - margin, die[3] + margin)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, edgecolor="grey"))
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.09), ncol=2, fontsize=8, frameon=False)
    axes.set_title(f"{net} static drop at the power virus's power, sign-off limit {limit_mv:.1f} mV\n{run}", fontsize=9)
    figure.tight_layout()
    figure.savefig(path, metadata={"Software": None})
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Pictures of the static drop on each supply net.")
    parser.add_argument("--out", required=True, type=Path, help="sign-off out folder with ir/ and layout/")
    parser.add_argument("--def", dest="def_file", type=Path, help="default: OUT/layout/final.def")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float, help="volts at the power pins (default: the solver's log of the power net)")
    parser.add_argument("--limit-pct", type=float, default=1.6, help="marked on the colour scale")
    parser.add_argument("--pictures", type=Path, required=True, help="folder for ir_NET.png")
    parser.add_argument("--tap-currents", type=Path, help="CSV of the taps and their currents, from ir/NET.current.csv")
    arguments = parser.parse_args()

    nets = [arguments.power, arguments.ground]
    try:
        die, taps = read_def_header(arguments.def_file or arguments.out / "layout" / "final.def", nets)
        supply = arguments.supply or read_supply(arguments.out / "ir" / f"{arguments.power}.log")
        ideals = {arguments.power: supply, arguments.ground: 0.0}
        drops = {net: read_drops(arguments.out / "ir" / f"{net}.voltage.csv", ideals[net]) for net in nets}
        currents = {}
        if arguments.tap_currents:
            currents = {net: read_tap_currents(arguments.out / "ir" / f"{net}.current.csv", taps[net]) for net in nets}
    except InputError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 2

    # A tap that carries no current is not joined to the grid.
    dead = [(net, index) for net, values in currents.items() for index, value in enumerate(values) if value <= 0]
    if dead:
        for net, index in dead:
            left, bottom, width, height = taps[net][index]
            print(f"ir_map: the {net} tap at ({left + width / 2:g}, {bottom + height / 2:g}) carries no current",
                  file=sys.stderr)
        return 1
    if currents:
        with open(arguments.tap_currents, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["net", "edge", "x_um", "y_um", "width_um", "current_ma", "share_pct"])
            for net in nets:
                total = sum(currents[net])
                for (left, bottom, width, height), value in sorted(zip(taps[net], currents[net])):
                    y = bottom + height / 2
                    edge = "north" if y > (die[1] + die[3]) / 2 else "south"
                    writer.writerow([net, edge, f"{left + width / 2:.2f}", f"{y:.2f}", f"{width:.2f}",
                                     f"{value:.2f}", f"{100 * value / total:.1f}"])
                print(f"{net} taps: " + ", ".join(f"{value:.2f}" for value in currents[net]) + f" mA, total {total:.2f} mA")

    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime((arguments.out / "ir" / f"{arguments.power}.voltage.csv").stat().st_mtime))
    run = f"sign-off run {arguments.out}, {stamp}"
    limit_mv = arguments.limit_pct / 100 * supply * 1e3
    for net in nets:
        picture = arguments.pictures / f"ir_{net.lower()}.png"
        worst = max(drops[net], key=lambda point: point[2])
        draw(drops[net], die, taps[net], net, limit_mv, run, picture)
        print(f"{picture}: {net} from {run}, {len(drops[net])} nodes, {len(taps[net])} taps, "
              f"worst {worst[2]:.2f} mV at ({worst[0]:g}, {worst[1]:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
