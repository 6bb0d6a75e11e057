#!/usr/bin/env python3
# Core and die size from the netlist

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_([LR])$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def count_masters(netlist, keep_plain):
    counts = Counter()
    plain_flops = 0
    for master, instance in INSTANCE.findall(Path(netlist).read_text(errors="replace")):
        if master in ("module", "endmodule", "input", "output", "wire", "assign"):
            continue
        match = FLOP.match(master)
        if match and not any(pattern in instance for pattern in keep_plain):
            master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        elif match:
            plain_flops += 1
        counts[master] += 1
    return counts, plain_flops


def measure(netlist, sizes, keep_plain, blocks):
    counts, plain_flops = count_masters(netlist, keep_plain)
    figures = {"cells": 0, "cell_area": 0.0, "macros": 0, "macro_area": 0.0, "scan_flops": 0, "plain_flops": plain_flops}
    for master, count in counts.items():
        if master in blocks:
            continue
        if master not in sizes:
            sys.exit(f"error: no LEF size for {master} in {netlist}")
        width, height = sizes[master]
        if "ASAP7_75t" in master:
            figures["cells"] += count
            figures["cell_area"] += count * width * height
            if master.startswith("SDFH"):
                figures["scan_flops"] += count
        else:
            figures["macros"] += count
            figures["macro_area"] += count * width * height
    return figures


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--keep-plain", nargs="*", default=["rst_sync"])
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MASTER", "FIGURES_JSON", "COUNT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Measure this level's own cells and macros
    sizes = read_lef_sizes(args.lef)
    blocks = {master for master, _, _ in args.block}
    own = measure(args.netlist, sizes, args.keep_plain, blocks)
    print(f"size: own cells {own['cells']} ({own['cell_area']:.0f} um2 with {own['scan_flops']} scan flops), "
          f"macros {own['macros']} ({own['macro_area']:.0f} um2)")

    # Count every level's contents below
    content = own["cell_area"] + own["macro_area"]
    cells = own["cells"]
    for master, figures_path, count in args.block:
        block = json.loads(Path(figures_path).read_text())
        share = int(count) * (block["cell_area"] + block["macro_area"])
        content += share
        cells += int(count) * block["cells"]
        print(f"size: {count} x {master} add {share:.0f} um2")

    # Size the core, snapped to rows and sites
    # Of the row pairs on either side of the exact height, take the one whose
    # outline comes nearest the target utilization. Snapping up alone can
    # overshoot by a whole row pair, half a point of utilization.
    core_area = content / args.utilization
    exact_height = math.sqrt(core_area / args.aspect)
    outlines = []
    for height in (snap(exact_height, 2 * ROW_HEIGHT), snap(exact_height - 2 * ROW_HEIGHT, 2 * ROW_HEIGHT)):
        width = snap(height * args.aspect, 2 * SITE_WIDTH)
        outlines.append((abs(content / (width * height) - args.utilization), height, width))
    _, core_height, core_width = min(outlines)
    margin = args.margin
    die_width = round(core_width + 2 * margin, 3)
    die_height = round(core_height + 2 * margin, 3)
    utilization = 100 * content / (core_width * core_height)
    print(f"size: core {core_width} x {core_height} um, die {die_width} x {die_height} um, "
          f"{utilization:.1f}% of the core over {cells} cells and all macros")

    # Write the flow's settings and the figures
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    settings = (f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
                f"export CORE_AREA = {margin} {margin} {round(margin + core_width, 3)} {round(margin + core_height, 3)}\n")
    for master, figures_path, _ in args.block:
        block = json.loads(Path(figures_path).read_text())
        settings += f"export PARTITION_WIDTH = {block['die_width']}\nexport PARTITION_HEIGHT = {block['die_height']}\n"
    out.write_text(settings)
    figures = dict(own, content_area=content, all_cells=cells, core_width=core_width, core_height=core_height,
                   die_width=die_width, die_height=die_height, utilization_pct=round(utilization, 2),
                   target_pct=100 * args.utilization)
    out.with_suffix(".json").write_text(json.dumps(figures, indent=2) + "\n")


if __name__ == "__main__":
    main()
