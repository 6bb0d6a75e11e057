#!/usr/bin/env python3
# Power bump feed points of the top

import argparse
import re
import sys
from pathlib import Path

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_stripes(def_path, layer):
    text = Path(def_path).read_text(errors="replace")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    stripes = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for found in STRIPE.finditer(block):
            name, width, x1, y1, x2, y2 = found.groups()
            if name != layer:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.setdefault(net, []).append((int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return die, stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, stripes = read_stripes(args.def_path, args.layer)
    die_left, die_bottom, die_right, die_top = die
    lines = ["# Power bump feed points, a column of points on each strap under a pad", "[power]"]
    for index, net in enumerate(args.nets):
        # Put each rail's bumps on its own straps
        # The rails' bump grids are offset by half a pitch in both axes, so
        # pads of the two rails never touch.
        upright = [stripe for stripe in stripes.get(net, []) if stripe[0] == stripe[2]]
        if not upright:
            sys.exit(f"power_bumps: no upright {args.layer} straps of {net} in {args.def_path}")
        offset = args.pitch / 2 + index * args.pitch / 2
        columns = []
        for x in sorted({stripe[0] for stripe in upright}):
            if not columns or x - columns[-1] >= args.pitch - 1e-6:
                if x >= die_left + offset - 1e-6 or columns:
                    columns.append(x)
        # Feed every strap of the rail under a pad
        straps = sorted({stripe[0] for stripe in upright})
        points = []
        bumps = 0
        for x in columns:
            under = [strap for strap in straps if abs(strap - x) <= args.pad / 2]
            y = die_bottom + offset
            while y <= die_top - args.pad / 2:
                step = args.pad / 8
                for strap in under:
                    for part in range(8):
                        points.append((strap, round(y - args.pad / 2 + step * (part + 0.5), 3)))
                bumps += 1
                y += args.pitch
        print(f"power_bumps: {net}, {bumps} bumps on {len(columns)} {args.layer} straps, {len(points)} feed points")
        items = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{items}]")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
