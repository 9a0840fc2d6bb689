#!/usr/bin/env python3
import argparse
import json
import os
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import LineCollection, PatchCollection
from matplotlib.patches import Rectangle

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_eco import LAYER_COLOURS, read_def, read_sizes  # noqa: E402

MARGIN = 40.0


def main():
    parser = argparse.ArgumentParser(description="Draw the nets and spares of a metal-only fix.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="the plan's JSON report")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("--release", default="1.3", help="the release that the fix makes")
    parser.add_argument("--start", default="1.2", help="the release that it starts from")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    sizes = read_sizes(args.lef)
    nets = set(plan["touched_nets"])
    components, wires = read_def(args.def_file, nets)
    if not wires:
        raise SystemExit("picture_metal: no routed wire of the touched nets in the DEF")
    used = {item["name"] for item in plan["used"]}
    ends = {inst for inst, _, _ in plan["connections"]} - used

    # WINDOW
    xs = [point[0] for _, first, second in wires for point in (first, second)]
    ys = [point[1] for _, first, second in wires for point in (first, second)]
    left, right = min(xs) - MARGIN, max(xs) + MARGIN
    bottom, top = min(ys) - MARGIN, max(ys) + MARGIN

    # CELLS
    spares, fixed, other = [], [], []
    for name, (master, x, y) in components.items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if x + width < left or x > right or y + height < bottom or y > top:
            continue
        box = Rectangle((x, y), width, height)
        (spares if name in used else fixed if name in ends else other).append(box)
    # Cells are a few um wide in a window of hundreds, so the used ones are marked as well.
    figure, axes = plt.subplots(figsize=(10, 10 * (top - bottom) / (right - left) + 0.8))
    axes.add_collection(PatchCollection(other, facecolor="#ececec", edgecolor="#c8c8c8", linewidth=0.2))
    for layer, colour in LAYER_COLOURS.items():
        segments = [(first, second) for kind, first, second in wires if kind == layer]
        if segments:
            axes.add_collection(LineCollection(segments, colors=colour, linewidths=1.2, label=f"{layer} of rerouted nets"))
    axes.add_collection(PatchCollection(fixed, facecolor="#1c1c1c", edgecolor="#1c1c1c", linewidth=0.5))
    axes.add_collection(PatchCollection(spares, facecolor="#d7263d", edgecolor="#7a1020", linewidth=0.5))
    for name in sorted(used):
        master, x, y = components[name]
        axes.plot([x], [y], "o", markersize=9, markerfacecolor="none", markeredgecolor="#d7263d")
        axes.annotate(name, (x, y), textcoords="offset points", xytext=(6, 6), fontsize=7, color="#7a1020")
    axes.plot([], [], "s", color="#d7263d", label=f"used spares ({len(used)})")
    axes.plot([], [], "s", color="#1c1c1c", label=f"rewired cells of release {args.start}")
    axes.set_xlim(left, right)
    axes.set_ylim(bottom, top)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.legend(loc="upper right", fontsize=7, framealpha=0.9)
    words = [f"Penang-BPE release {args.release} metal-only fix", f"run {args.run}"] + ([f"commit {args.commit}"] if args.commit else [])
    axes.set_title(", ".join(words + [os.path.basename(args.def_file)]), fontsize=8)
    figure.tight_layout()
    figure.savefig(args.output, dpi=110)


if __name__ == "__main__":
    main()
