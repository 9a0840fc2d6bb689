#!/usr/bin/env python3
import argparse
import os
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import LineCollection, PatchCollection
from matplotlib.patches import Rectangle

# The window is the densest group of new cells, with this margin around it (um).
MARGIN = 25.0
GROUP = 120.0
LAYER_COLOURS = {"Metal1": "#8c8c8c", "Metal2": "#2f6fd0", "Metal3": "#2e9e4a", "Metal4": "#e8901c",
                 "Metal5": "#9046c8"}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, wanted_nets):
    """Components with master, origin and orientation, and the routed segments of some nets."""
    components = {}
    wires = []
    units = 1000.0
    section = None
    pending = ""
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                pending += line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", pending, re.S)
                    if match:
                        components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                                int(match.group(4)) / units)
                    pending = ""
            elif section == "nets":
                words = line.split()
                if words and words[0] == "-":
                    net = unescape(words[1]) if unescape(words[1]) in wanted_nets else None
                if net is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(.*)", line)
                if match:
                    points = []
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                        last = points[-1] if points else (0.0, 0.0)
                        points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                    for first, second in zip(points, points[1:]):
                        wires.append((match.group(1), first, second))
    return components, wires


def main():
    parser = argparse.ArgumentParser(description="Draw the region of a routed bpe that an ECO touched.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--released-def", required=True, help="the DEF before the ECO, to tell new cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="nets that the ECO touched, one a line")
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's own cells")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    nets = {line.strip() for line in open(args.nets) if line.strip()}
    components, wires = read_def(args.def_file, nets)
    released, _ = read_def(args.released_def, set())
    added = [name for name in components if name not in released and not components[name][0].startswith("sg13g2_fill")]
    patch = [name for name in added if name.startswith(args.prefix)]
    if not patch:
        raise SystemExit("picture_eco: no cell of the patch in the DEF")

    # WINDOW
    best = []
    for name in patch:
        x, y = components[name][1:]
        group = [other for other in patch if abs(components[other][1] - x) < GROUP and abs(components[other][2] - y) < GROUP]
        if len(group) > len(best):
            best = group
    xs = [components[name][1] for name in best]
    ys = [components[name][2] for name in best]
    left, right = min(xs) - MARGIN, max(xs) + MARGIN
    bottom, top = min(ys) - MARGIN, max(ys) + MARGIN

    # CELLS
    old, repair, own = [], [], []
    for name, (master, x, y) in components.items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if x + width < left or x > right or y + height < bottom or y > top:
            continue
        box = Rectangle((x, y), width, height)
        if name in patch:
            own.append(box)
        elif name in added:
            repair.append(box)
        else:
            old.append(box)

    figure, axes = plt.subplots(figsize=(7, 7 * (top - bottom) / (right - left) + 0.6))
    axes.add_collection(PatchCollection(old, facecolor="#e4e4e4", edgecolor="#b0b0b0", linewidth=0.3))
    axes.add_collection(PatchCollection(repair, facecolor="#f2c14e", edgecolor="#8a6d1f", linewidth=0.5))
    axes.add_collection(PatchCollection(own, facecolor="#d7263d", edgecolor="#7a1020", linewidth=0.5))
    for layer, colour in LAYER_COLOURS.items():
        segments = [(first, second) for kind, first, second in wires if kind == layer]
        if segments:
            axes.add_collection(LineCollection(segments, colors=colour, linewidths=1.0, label=f"{layer} of touched nets"))
    axes.plot([], [], "s", color="#d7263d", label=f"patch cells ({len(patch)} in all)")
    axes.plot([], [], "s", color="#f2c14e", label=f"repair buffers ({len(added) - len(patch)} in all)")
    axes.plot([], [], "s", color="#e4e4e4", label="cells of release 1.0")
    axes.set_xlim(left, right)
    axes.set_ylim(bottom, top)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.legend(loc="upper left", fontsize=7, framealpha=0.9)
    words = ["Penang-BPE release 1.1 ECO region", f"run {args.run}"] + ([f"commit {args.commit}"] if args.commit else [])
    axes.set_title(", ".join(words + [os.path.basename(args.def_file)]), fontsize=8)
    figure.tight_layout()
    figure.savefig(args.output, dpi=110)


if __name__ == "__main__":
    main()
