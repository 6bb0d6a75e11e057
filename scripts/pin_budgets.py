#!/usr/bin/env python3
# Port timing of a block view, referred to its clock pins

import argparse
import re
import sys
from bisect import bisect_right
from collections import defaultdict

TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(((?:[^()";]|"[^"]*")*)\)\s*;)', re.S)


def parse(text):
    # Nest groups as (kind, argument, attributes, children)
    text = re.sub(r"/\*.*?\*/", " ", text.replace("\\\n", " "), flags=re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1][2][match.group(6)] = match.group(7)
    if position < len(text.rstrip()):
        sys.exit(f"pin_budgets: could not read past character {position}")
    return root


def numbers(field):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', field)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def evaluate(table, templates, conditions):
    kind, name, attributes, _ = table
    template = templates.get(name, {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = [numbers(attributes.get("index_1", template.get("index_1", '"0"')))[0],
            numbers(attributes.get("index_2", template.get("index_2", '"0"')))[0]]
    rows = numbers(attributes["values"])
    points = [conditions.get(variable, 0.0) for variable in variables]
    if len(rows) == 1:
        return interpolate(axes[0], rows[0], points[0])
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--slew", type=float, default=20.0, help="clock and data transition at the pins (ps)")
    parser.add_argument("--load", type=float, default=10.0, help="load on each output (fF)")
    args = parser.parse_args()

    root = parse(open(args.liberty).read())
    library = root[3][0]
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"pin_budgets: expected one cell in {args.liberty}, found {len(cells)}")
    conditions = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
                  "input_net_transition": args.slew, "total_output_net_capacitance": args.load}

    # Evaluate every arc at the chosen slew and load
    arcs = defaultdict(list)
    pins = [group for group in cells[0][3] if group[0] == "pin"]
    pins += [pin for bus in cells[0][3] if bus[0] == "bus" for pin in bus[3] if pin[0] == "pin"]
    for pin in pins:
        bus = re.sub(r"\[\d+\]$", "", pin[1])
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            # The view gives early delays in the groups with an sdf_cond
            if kind in ("rising_edge", "falling_edge", "combinational"):
                kind += " early" if "sdf_cond" in timing[2] else " late"
            clock = timing[2].get("related_pin", "")
            tables = [table for table in timing[3] if table[0] in
                      ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if tables:
                values = [evaluate(table, templates, conditions) for table in tables]
                arcs[(bus, clock, kind)].append((max(values), min(values)))

    print(f"pin_budgets: {args.liberty}, clock and data slew {args.slew} ps, load {args.load} fF")
    print(f"{'pins':16s} {'clock':11s} {'arc':20s} {'bits':>4s} {'least':>8s} {'most':>8s}")
    for (bus, clock, kind), values in sorted(arcs.items()):
        print(f"{bus:16s} {clock:11s} {kind:20s} {len(values):4d} "
              f"{min(low for _, low in values):8.1f} {max(high for high, _ in values):8.1f}")


if __name__ == "__main__":
    main()
