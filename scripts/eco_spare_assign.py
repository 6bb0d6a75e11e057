#!/usr/bin/env python3
# Spare cells for the ECO's mapped logic, and the edit of the routed top

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
NET = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.S | re.M)
SIZE = re.compile(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def fail(message):
    print(f"eco_spare_assign: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not units or not components or not nets or not pins:
        fail(f"{path} lacks units, components, pins or nets")
    scale = float(units.group(1))
    places = {}
    for match in COMPONENT.finditer(components.group(1)):
        places[plain(match.group(1))] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    ports = {}
    for block in pins.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if name and place:
            ports[plain(name.group(1))] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    members = {}
    for match in NET.finditer(nets.group(1)):
        members[plain(match.group(1))] = [(plain(a), b) for a, b in PIN.findall(match.group(2))]
    return places, ports, members


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    if re.search(r"\bassign\b", text):
        fail(f"{path} holds an assign statement")
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\?[^\s()]+)\s*\)", body))
        cells.append((name, master, pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Assign the mapped ECO logic to spare cells and write the edit")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--mapped", required=True, help="the added logic mapped onto spare kinds")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
    parser.add_argument("--spares", required=True, help="spare map of the routed top (CSV)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for cell sizes")
    parser.add_argument("--outputs", default="Y", help="output pin of every spare kind")
    parser.add_argument("--slack", help="setup and hold slack at each net's driver (TSV, ps)")
    parser.add_argument("--slack-floor", type=float, default=60.0,
                        help="setup slack in ps below which a net is read only where no other serves")
    parser.add_argument("--slow-weight", type=float, default=10.0,
                        help="weight of the wire to a net below the slack floor or with a weak driver, "
                             "against 1 for other wires")
    parser.add_argument("--weak-drivers", default=r"xp\d+_",
                        help="pattern of the cells whose output nets are read only where no other serves")
    parser.add_argument("--prefix", default="eco_sc")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True, help="nets the edit touches, one a line")
    parser.add_argument("--used", required=True, help="the spare map with the used cells marked (CSV)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    sizes = {}
    outputs_of = {}
    for lef in args.lef:
        for match in MACRO.finditer(Path(lef).read_text(errors="replace")):
            size = SIZE.search(match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            outputs_of[match.group(1)] = set(re.findall(r"^\s*PIN\s+(\S+)\s*$(?:(?!^\s*END\s).)*?DIRECTION\s+OUTPUT",
                                                        match.group(2), re.S | re.M))
    places, ports, members = read_def(args.def_file)

    def centre(name):
        if name == "PIN":
            return None
        master, x, y = places[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def net_points(net):
        points = []
        if net not in members:
            fail(f"net {net} is not in {args.def_file}")
        for instance, pin in members[net]:
            if instance == "PIN":
                points.append(ports[pin])
            elif instance in places:
                points.append(centre(instance))
            else:
                fail(f"instance {instance} of net {net} is not placed")
        return points

    with open(args.spares) as handle:
        spares = list(csv.DictReader(handle))
    free = defaultdict(list)
    kind_of = {}
    for row in spares:
        free[row["cell"]].append(row["instance"])
        kind_of[row["cell"]] = row["kind"]

    gates = read_netlist(args.mapped)
    if not gates:
        fail(f"{args.mapped} holds no cell")
    inputs = plan["inputs"]
    outputs = {}
    for rewire in plan["rewires"]:
        if rewire["port"]:
            outputs[rewire["port"]] = rewire
    for name, master, _ in gates:
        if master not in free:
            fail(f"{name} is a {master}, which is no spare kind")

    # Where each signal of the added logic meets the routed layout
    def signal_net(signal):
        signal = signal.lstrip("\\")
        if signal in inputs:
            return inputs[signal]
        return f"{args.prefix}_{signal.strip('_')}"

    slack = {}
    if args.slack:
        with open(args.slack) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                slack[row["net"].replace("\\", "")] = float(row["setup_ps"])
    alternatives = plan.get("alternatives", {})
    weak = re.compile(args.weak_drivers)

    def weakly_driven(net):
        for instance, pin in members.get(net, []):
            if instance != "PIN" and instance in places:
                master = places[instance][0]
                if pin in outputs_of.get(master, set()):
                    return bool(weak.search(master))
        return False

    choices = {}
    for signal, net in inputs.items():
        nets = alternatives.get(signal, [net])
        choices[signal] = [(other, net_points(other),
                            slack.get(other, float("inf")) < args.slack_floor or weakly_driven(other))
                           for other in nets]

    anchors = defaultdict(list)
    for port, rewire in outputs.items():
        points = []
        for load in rewire["loads"]:
            instance = load.rsplit("/", 1)[0]
            points.append(centre(instance))
        anchors[port] = points
    driver = {}
    readers = defaultdict(list)
    output_pin = args.outputs
    for index, (name, master, pins) in enumerate(gates):
        for pin, signal in pins.items():
            signal = signal.lstrip("\\")
            if pin == output_pin:
                driver[signal] = index
            else:
                readers[signal].append(index)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    position = {}

    def nearest(signal, point):
        # The net of the input's function nearest the point, slow nets last
        best = None
        for net, points, slow in choices[signal]:
            reach = min(distance(point, other) for other in points)
            rank = (slow, reach, net)
            if best is None or rank < best[0]:
                best = (rank, net, reach * (args.slow_weight if slow else 1.0), reach)
        return best[1], best[2], best[3]

    def cost(index, point):
        total = 0.0
        _, _, pins = gates[index]
        for pin, signal in pins.items():
            signal = signal.lstrip("\\")
            if signal in choices:
                total += nearest(signal, point)[1]
            elif signal in anchors and anchors[signal]:
                if pin == output_pin:
                    total += sum(distance(point, other) for other in anchors[signal])
                else:
                    total += min(distance(point, other) for other in anchors[signal])
            peers = [driver[signal]] if pin != output_pin and signal in driver else []
            peers += readers[signal] if pin == output_pin else []
            for peer in peers:
                if peer in position:
                    total += distance(point, position[peer])
        return total

    spare_point = {}
    for row in spares:
        width, height = sizes.get(row["cell"], (0.0, 0.0))
        spare_point[row["instance"]] = (float(row["x_um"]) + width / 2, float(row["y_um"]) + height / 2)

    # Greedy placement, most anchored first, then swaps until nothing gains
    chosen = {}
    taken = set()
    order = sorted(range(len(gates)), key=lambda i: (-sum(len(anchors.get(s.lstrip("\\"), [])) + (s.lstrip("\\") in choices)
                                                         for s in gates[i][2].values()), i))
    for index in order:
        master = gates[index][1]
        options = [s for s in free[master] if s not in taken]
        if not options:
            fail(f"no free spare {master} is left")
        best = min(options, key=lambda s: (cost(index, spare_point[s]), s))
        chosen[index] = best
        taken.add(best)
        position[index] = spare_point[best]
    for _ in range(20):
        gained = False
        for index in order:
            master = gates[index][1]
            current = cost(index, position[index])
            for spare in sorted(free[master]):
                if spare in taken:
                    continue
                if cost(index, spare_point[spare]) < current - 1e-6:
                    taken.discard(chosen[index])
                    chosen[index] = spare
                    taken.add(spare)
                    position[index] = spare_point[spare]
                    current = cost(index, position[index])
                    gained = True
        for first in order:
            for second in order:
                if first >= second or gates[first][1] != gates[second][1]:
                    continue
                now = cost(first, position[first]) + cost(second, position[second])
                position[first], position[second] = position[second], position[first]
                swapped = cost(first, position[first]) + cost(second, position[second])
                if swapped < now - 1e-6:
                    chosen[first], chosen[second] = chosen[second], chosen[first]
                    gained = True
                else:
                    position[first], position[second] = position[second], position[first]
        if not gained:
            break

    # Tie nets that the used spares leave
    spare_pins = defaultdict(dict)
    for net, pins in members.items():
        for instance, pin in pins:
            if instance in taken:
                spare_pins[instance][pin] = net

    touched = set()
    lines = ["# ECO edit on spare cells, written by scripts/eco_spare_assign.py", f"# plan {args.plan}",
             f"# mapped logic {args.mapped}", ""]
    new_nets = sorted({signal_net(s.lstrip("\\")) for _, _, pins in gates for s in pins.values()
                       if s.lstrip("\\") not in inputs})
    lines.append("# New nets")
    for net in new_nets:
        lines.append(f"eco_new_net {{{net}}}")
        touched.add(net)
    lines.append("")
    lines.append("# Loads moved to the new logic")
    for rewire in plan["rewires"]:
        touched.add(rewire["net"])
        if rewire["port"]:
            target = signal_net(rewire["port"])
        else:
            target = rewire["target"][1]
            touched.add(target)
        for load in rewire["loads"]:
            instance, pin = load.rsplit("/", 1)
            lines.append(f"eco_connect {{{instance}}} {pin} {{{target}}}")
    lines.append("")
    lines.append("# Spare cells, cut from their ties")
    rows = []
    reads = []
    for index, (name, master, pins) in enumerate(gates):
        spare = chosen[index]
        lines.append(f"# {spare} ({kind_of[master]}) for {name}")
        for pin, signal in sorted(pins.items()):
            signal = signal.lstrip("\\")
            if signal in choices:
                net = nearest(signal, position[index])[0]
                reads.append((spare, pin, net, slack.get(net)))
            else:
                net = signal_net(signal)
            old = spare_pins[spare].get(pin)
            if old:
                touched.add(old)
            touched.add(net)
            lines.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")
        reach = 0.0
        for pin, signal in pins.items():
            signal = signal.lstrip("\\")
            if signal in choices:
                reach = max(reach, nearest(signal, position[index])[2])
            for point in anchors.get(signal, []):
                reach = max(reach, distance(position[index], point))
            peers = [driver[signal]] if pin != output_pin and signal in driver else []
            peers += readers[signal] if pin == output_pin else []
            for peer in peers:
                reach = max(reach, distance(position[index], position[peer]))
        rows.append((spare, master, name, reach))
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.nets).write_text("\n".join(sorted(touched)) + "\n")

    # The endpoints that each spare serves
    serves = {}
    for index in range(len(gates)):
        seen = set()
        stack = [index]
        ports = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, signal in gates[current][2].items():
                signal = signal.lstrip("\\")
                if pin != output_pin:
                    continue
                if signal in outputs:
                    ports.add(signal)
                stack.extend(readers[signal])
        names = sorted({outputs[port]["mends"][0].split("/")[0].rsplit(".", 1)[-1] if len(outputs[port]["mends"]) == 1
                        else f"{len(outputs[port]['mends'])} endpoints of {outputs[port]['net']}" for port in ports})
        serves[index] = ", ".join(names)
    used = {spare: (name, reach) for spare, _, name, reach in rows}
    with open(args.used, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(list(spares[0].keys()) + ["used_for", "farthest_pin_um"])
        for row in spares:
            name, reach = used.get(row["instance"], ("", ""))
            writer.writerow(list(row.values()) + [name, f"{reach:.1f}" if name else ""])
    with open(args.report, "w") as out:
        out.write(f"spares used {len(rows)}\n")
        counts = defaultdict(int)
        for _, master, _, _ in rows:
            counts[kind_of[master]] += 1
        for kind in sorted(counts):
            out.write(f"  {kind} {counts[kind]}\n")
        for index, (spare, master, name, reach) in enumerate(rows):
            row = next(r for r in spares if r["instance"] == spare)
            out.write(f"  {spare} {master} group {row['group']}, farthest pin {reach:.1f} um, "
                      f"serves {serves[index]}\n")
        out.write(f"routed nets read {len(reads)}\n")
        for spare, pin, net, value in reads:
            figure = "no slack" if value is None else f"setup slack {value:.1f} ps"
            out.write(f"  {spare}/{pin} reads {net} ({figure})\n")
        out.write(f"nets touched {len(touched)}\n")
    print(f"eco_spare_assign: {len(rows)} spares used, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
