#!/usr/bin/env python3
import argparse
import os
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PatchCollection
from matplotlib.patches import Rectangle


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


def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser(description="Draw the spare-cell clusters of a routed bpe over its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_components(args.def_file)
    macros, cells, spares, ties = [], [], [], []
    clusters = {}
    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = Rectangle((x, y), width, height)
        if master.startswith("RM_"):
            macros.append(box)
        elif name.startswith(args.prefix):
            (ties if "_tie" in name else spares).append(box)
            clusters.setdefault(name[len(args.prefix):].split("_")[0], []).append((x + width / 2, y + height / 2))
        else:
            cells.append(box)
    if not spares:
        raise SystemExit("picture_spare: no spare cell in the DEF")

    figure, axes = plt.subplots(figsize=(8, 8 * (die[3] - die[1]) / (die[2] - die[0]) + 0.4))
    axes.add_collection(PatchCollection(macros, facecolor="#d9d9d9", edgecolor="#555555", linewidth=0.6))
    axes.add_collection(PatchCollection(cells, facecolor="#9db7d6", edgecolor="none"))
    axes.add_collection(PatchCollection(ties, facecolor="#f2a93b", edgecolor="#f2a93b", linewidth=0.8))
    axes.add_collection(PatchCollection(spares, facecolor="#d7263d", edgecolor="#d7263d", linewidth=0.8))
    for cluster, centres in sorted(clusters.items()):
        x = sum(c[0] for c in centres) / len(centres)
        y = max(c[1] for c in centres)
        axes.annotate(cluster, (x, y), xytext=(0, 3), textcoords="offset points", ha="center", fontsize=5)
    axes.plot([], [], "s", color="#d7263d", label=f"spare cells ({len(spares)})")
    axes.plot([], [], "s", color="#f2a93b", label=f"tie cells ({len(ties)})")
    axes.plot([], [], "s", color="#9db7d6", label="cells of release 1.1")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xticks([])
    axes.set_yticks([])
    axes.legend(loc="lower center", bbox_to_anchor=(0.5, -0.07), ncol=3, fontsize=7, frameon=False)
    words = [f"Penang-BPE release 1.2, {len(clusters)} spare clusters", f"run {args.run}"]
    words += [f"commit {args.commit}"] if args.commit else []
    axes.set_title(", ".join(words + [os.path.basename(args.def_file)]), fontsize=8)
    figure.tight_layout()
    figure.savefig(args.output, dpi=100)


if __name__ == "__main__":
    main()
