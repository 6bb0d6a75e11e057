#!/usr/bin/env python3
# Standard cells and cell area of a synthesized netlist by unit

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from size_floorplan import read_lef_sizes  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_[LR])\s+\\?(\S+)\s*\(")


def units(netlist, sizes, depth):
    table = defaultdict(lambda: [0, 0.0])
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match:
            continue
        master, name = match.groups()
        if master not in sizes:
            sys.exit(f"cells-by-unit: FAIL no LEF size for {master}")
        unit = ".".join(part for part in name.split(".")[:depth] if part.startswith("u_")) or "(top)"
        width, height = sizes[master]
        table[unit][0] += 1
        table[unit][1] += width * height
    if not table:
        sys.exit(f"cells-by-unit: FAIL no standard cell in {netlist}")
    return table


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area by unit, and the difference of two netlists")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    before = units(args.before, sizes, args.depth)
    after = units(args.after, sizes, args.depth)
    print(f"{'unit':40s} {'cells before':>12s} {'after':>8s} {'added':>7s} {'um2 before':>11s} {'after':>10s} {'added':>8s}")
    total = [0, 0, 0.0, 0.0]
    for unit in sorted(set(before) | set(after)):
        cells_before, area_before = before.get(unit, [0, 0.0])
        cells_after, area_after = after.get(unit, [0, 0.0])
        total = [total[0] + cells_before, total[1] + cells_after, total[2] + area_before, total[3] + area_after]
        print(f"{unit:40s} {cells_before:12d} {cells_after:8d} {cells_after - cells_before:+7d} "
              f"{area_before:11.1f} {area_after:10.1f} {area_after - area_before:+8.1f}")
    print(f"{'all':40s} {total[0]:12d} {total[1]:8d} {total[1] - total[0]:+7d} "
          f"{total[2]:11.1f} {total[3]:10.1f} {total[3] - total[2]:+8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
