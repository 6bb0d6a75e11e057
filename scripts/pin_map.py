#!/usr/bin/env python3
# Pin map of a block abstract

import argparse
import re
import sys
from collections import defaultdict

NUMBER = r"(-?[\d.]+)"
PIN = re.compile(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", re.S | re.M)
RECT = re.compile(r"RECT\s+" + r"\s+".join([NUMBER] * 4))
LAYER = re.compile(r"LAYER (\w+)")


def edge_of(rect, width, height):
    left, bottom, right, top = rect
    edges = []
    if bottom <= 0.01:
        edges.append("south")
    if top >= height - 0.01:
        edges.append("north")
    if left <= 0.01:
        edges.append("west")
    if right >= width - 0.01:
        edges.append("east")
    return " ".join(edges) or "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"SIZE " + NUMBER + " BY " + NUMBER, text)
    if not size:
        sys.exit(f"pin_map: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    print(f"pin_map: {args.lef}, {width} x {height} um")

    # Group bus bits under their bus name
    groups = defaultdict(list)
    supplies = {}
    for name, body in PIN.findall(text):
        rects = [tuple(map(float, rect)) for rect in RECT.findall(body)]
        layers = sorted(set(LAYER.findall(body)))
        if not rects:
            sys.exit(f"pin_map: pin {name} has no shape")
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = (layers, rects)
            continue
        groups[re.sub(r"\[\d+\]$", "", name)].append((layers, rects))

    # Print edge, layers and span of each bus
    print(f"{'pins':18s} {'bits':>5s}  {'edge':10s} {'layers':10s} {'x from':>8s} {'x to':>8s} {'y from':>8s} {'y to':>8s}")
    for bus in sorted(groups, key=lambda name: (min(r[1] for _, rects in groups[name] for r in rects), name)):
        bits = groups[bus]
        rects = [rect for _, shapes in bits for rect in shapes]
        edges = sorted({edge_of(rect, width, height) for rect in rects})
        layers = sorted({layer for shape_layers, _ in bits for layer in shape_layers})
        xs = [(rect[0] + rect[2]) / 2 for rect in rects]
        ys = [(rect[1] + rect[3]) / 2 for rect in rects]
        print(f"{bus:18s} {len(bits):5d}  {','.join(edges):10s} {','.join(layers):10s} "
              f"{min(xs):8.3f} {max(xs):8.3f} {min(ys):8.3f} {max(ys):8.3f}")

    # Print the supply straps
    for name, (layers, rects) in sorted(supplies.items()):
        upright = [rect for rect in rects if rect[3] - rect[1] > rect[2] - rect[0]]
        across = [rect for rect in rects if rect not in upright]
        for direction, straps, axis in (("vertical", upright, 0), ("horizontal", across, 1)):
            if not straps:
                continue
            widths = sorted({round(rect[axis + 2] - rect[axis], 3) for rect in straps})
            starts = sorted({rect[axis] for rect in straps})
            pitches = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
            print(f"{name}: {len(straps)} {direction} straps on {','.join(layers)}, width {widths} um, "
                  f"pitch {pitches} um, from {starts[0]:.3f} to {starts[-1]:.3f}")

    # Print the obstructed layers
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if obstruction:
        print("obstructions on " + ",".join(sorted(set(LAYER.findall(obstruction.group(1))))))

if __name__ == "__main__":
    main()
