#!/usr/bin/env python3
# Functional ECO patch of a routed netlist


import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A signature with fewer ones or zeros than this is not trusted for reuse.
MIN_WEIGHT = 64


def fail(message):
    print(f"eco_patch: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in text.split("\n"):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = {"name": match.group(1), "inputs": [], "outputs": {}, "sequential": False}
                cells[cell["name"]] = cell
                cell_depth = depth + 1
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match and depth == cell_depth:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth + 1
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) and depth == cell_depth:
                    cell["sequential"] = True
                elif re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell["sequential"] = True
                elif pin is not None and depth == pin_depth:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


def compile_function(function, inputs):
    if function is None:
        return None
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    unknown = names - set(inputs)
    if unknown:
        fail(f"function {function} names {sorted(unknown)}")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text, function, "eval")


# LEF pin directions of black boxes
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# Structural Verilog
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    pattern = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(),;{}.:=])")
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            fail(f"cannot read netlist near {text[position:position + 60]!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    index = 0
    ports = {}
    instances = {}
    order = []

    def name_at(i):
        token = tokens[i]
        if token.startswith("\\"):
            return token[1:], i + 1
        if i + 3 < len(tokens) and tokens[i + 1] == "[" and tokens[i + 3] == "]":
            return f"{token}[{tokens[i + 2]}]", i + 4
        return token, i + 1

    def bits_at(i):
        if tokens[i] == "{":
            bits = []
            i += 1
            while tokens[i] != "}":
                if tokens[i] == ",":
                    i += 1
                    continue
                name, i = name_at(i)
                bits.append(name)
            return bits, i + 1
        name, i = name_at(i)
        return [name], i

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token in ("input", "output", "wire", "inout"):
            index += 1
            width = None
            if tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                width = (high, low)
                index += 5
            while tokens[index] != ";":
                if tokens[index] == ",":
                    index += 1
                    continue
                name = tokens[index].lstrip("\\")
                index += 1
                if token in ("input", "output"):
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = token
                    else:
                        ports[name] = token
            index += 1
        elif token == "assign":
            fail("the netlist holds an assign statement")
        elif token == "endmodule":
            index += 1
        else:
            master = token
            name, index = name_at(index + 1)
            if tokens[index] != "(":
                fail(f"instance {name} of {master} is not followed by its pins")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail(f"pin of {name} not named")
                pin = tokens[index + 1]
                index += 2
                if tokens[index] != "(":
                    fail(f"pin {pin} of {name}")
                index += 1
                if tokens[index] == ")":
                    bits = []
                else:
                    bits, index = bits_at(index)
                if tokens[index] != ")":
                    fail(f"pin {pin} of {name} not closed")
                index += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            index += 1
            if tokens[index] != ";":
                fail(f"instance {name} not ended")
            index += 1
            instances[name] = (master, pins)
            order.append(name)
    return ports, instances, order


class Design:
    def __init__(self, path, cells, boxes):
        self.path = path
        self.ports, self.instances, self.order = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        self.boundary = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name in self.order:
            master, pins = self.instances[name]
            if master in cells:
                cell = cells[master]
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        self.set_driver(net, (name, pin))
                    elif pin in cell["inputs"]:
                        self.loads[net].append((name, pin))
                    else:
                        fail(f"{master} has no pin {pin}")
            elif master in boxes:
                for pin, net in pins.items():
                    direction = boxes[master].get(pin)
                    if direction == "output":
                        self.set_driver(net, (name, pin))
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                    elif direction is None:
                        fail(f"{master} has no pin {pin} in its LEF")
            else:
                fail(f"no Liberty or LEF for {master} ({name})")

    def set_driver(self, net, source):
        if net in self.driver:
            fail(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source


def signatures(design, cells, seeds, constants, sources):
    values = {}
    support = {}
    compiled = {}

    def source_bit(key):
        if key not in sources:
            sources[key] = 1 << len(sources)
        return sources[key]

    def seed(key):
        if key not in seeds:
            seeds[key] = random.getrandbits(WIDTH)
        return seeds[key]

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                fail(f"{design.path}: net {current} has no driver")
            if source[0] == "port":
                port = source[1]
                values[current] = constants[port] if port in constants else seed(("port", port))
                support[current] = 0 if port in constants else source_bit(("port", port))
                stack.pop()
                continue
            name, pin = source
            master, pins = design.instances[name]
            cell = cells.get(master)
            if cell is None or cell["sequential"] or cell["outputs"][pin] is None:
                values[current] = seed(("cell", name, pin))
                support[current] = source_bit(("cell", name, pin))
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in cell["inputs"]
                       if input_pin in pins and pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell["outputs"][pin], cell["inputs"])
            inputs = {input_pin: values[pins[input_pin]] for input_pin in cell["inputs"] if input_pin in pins}
            values[current] = eval(compiled[key], {}, {"v": inputs}) & MASK
            reach = 0
            for input_pin in cell["inputs"]:
                if input_pin in pins:
                    reach |= support[pins[input_pin]]
            support[current] = reach
            stack.pop()
        return values[net]

    for net in list(design.driver):
        value(net)
    return values, support


def endpoints(design, cells, skip_pins, skip_ports):
    points = {}
    for name in design.order:
        master, pins = design.instances[name]
        cell = cells.get(master)
        boundary = cell is None or cell["sequential"]
        if not boundary:
            continue
        for pin, net in pins.items():
            if pin in skip_pins:
                continue
            if (name, pin) in design.loads.get(net, []):
                points[(name, pin)] = net
    for port, direction in design.ports.items():
        if direction == "output" and port.split("[")[0] not in skip_ports:
            points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of memories and partitions")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held constant")
    parser.add_argument("--skip-pins", nargs="*", default=["SI", "SE", "CLK"],
                        help="boundary pins left out of the comparison")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"],
                        help="output ports, by bus name, left out of the comparison")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.liberty)
    boxes = read_lef_directions(args.lef)
    print(f"eco_patch: {len(cells)} cells from Liberty, {len(boxes)} macros from LEF")
    routed = Design(args.routed, cells, boxes)
    patched = Design(args.patched, cells, boxes)
    print(f"eco_patch: routed {len(routed.instances)} instances, patched {len(patched.instances)}")

    constants = {}
    for item in args.hold:
        port, level = item.split("=")
        constants[port] = MASK if level == "1" else 0
    # Signature and support (the boundary nets that the cone reads) of each net
    # Random values reach a deep condition too seldom to show a change
    # behind it, so an endpoint whose cone reads other boundary nets counts as
    # changed, and a net is reused only where both agree.
    seeds = {}
    sources = {}
    routed_values, routed_support = signatures(routed, cells, seeds, constants, sources)
    patched_values, patched_support = signatures(patched, cells, seeds, constants, sources)

    # Boundary instances by name
    def boundary_names(design):
        return {name for name, (master, _) in design.instances.items()
                if master not in cells or cells[master]["sequential"]}

    routed_boundary = boundary_names(routed)
    patched_boundary = boundary_names(patched)
    added_registers = sorted(patched_boundary - routed_boundary)
    removed_registers = sorted(routed_boundary - patched_boundary)
    print(f"eco_patch: {len(added_registers)} boundary cells added, {len(removed_registers)} removed")
    for name in removed_registers:
        fail(f"the patch removes {name}, which this script does not handle")

    # Changed endpoints
    # Registers, memories and partitions pair by instance name. An endpoint
    # whose signature or support differs is changed.
    skip = set(args.skip_pins)
    routed_points = endpoints(routed, cells, skip, args.skip_ports)
    patched_points = endpoints(patched, cells, skip, args.skip_ports)
    changed = []
    for key, net in sorted(patched_points.items()):
        if key[0] in added_registers:
            changed.append(key)
            continue
        if key not in routed_points:
            fail(f"endpoint {key} of the patched netlist is not in the routed one")
        routed_net = routed_points[key]
        if patched_values[net] != routed_values[routed_net] or patched_support[net] != routed_support[routed_net]:
            changed.append(key)
    for key in routed_points:
        if key not in patched_points and key[0] not in removed_registers:
            fail(f"endpoint {key} of the routed netlist is not in the patched one")
    print(f"eco_patch: {len(changed)} changed endpoints")

    # Routed nets by function
    by_value = {}
    for name in routed.order:
        master, pins = routed.instances[name]
        for pin, net in pins.items():
            if (name, pin) == routed.driver.get(net):
                by_value.setdefault((routed_values[net], routed_support[net]), net)
    for port, direction in routed.ports.items():
        if direction == "input" and port not in constants:
            by_value.setdefault((routed_values[port], routed_support[port]), port)

    def trusted(value):
        weight = bin(value).count("1")
        return MIN_WEIGHT <= weight <= WIDTH - MIN_WEIGHT

    # Copy the cones
    # The patched netlist's cone of each changed endpoint is copied down to
    # boundary nets and to nets whose function the routed netlist has.
    new_cells = {}
    new_nets = {}
    reused = {}
    net_of = {}

    def resolve(net):
        if net in net_of:
            return net_of[net]
        source = patched.driver[net]
        if source[0] == "port":
            if source[1] in constants:
                fail(f"a changed cone reads the held port {source[1]}")
            net_of[net] = ("old", source[1])
            return net_of[net]
        name, pin = source
        if name in added_registers:
            net_of[net] = ("new", f"{args.prefix}_net_q{added_registers.index(name)}")
            new_nets[net_of[net][1]] = net
            return net_of[net]
        if name in patched_boundary:
            routed_net = routed.instances[name][1].get(pin)
            if routed_net is None:
                fail(f"{name}/{pin} is not connected in the routed netlist")
            net_of[net] = ("old", routed_net)
            return net_of[net]
        value = patched_values[net]
        key = (value, patched_support[net])
        if trusted(value) and key in by_value:
            net_of[net] = ("old", by_value[key])
            reused[net] = by_value[key]
            return net_of[net]
        master, pins = patched.instances[name]
        cell_name = f"{args.prefix}_cell_{len(new_cells)}"
        net_name = f"{args.prefix}_net_{len(new_nets)}"
        net_of[net] = ("new", net_name)
        new_nets[net_name] = net
        new_cells[cell_name] = None
        connections = {}
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = resolve(pins[input_pin])
        connections[pin] = ("new", net_name)
        new_cells[cell_name] = (master, connections, name)
        return net_of[net]

    rewires = []
    for key in changed:
        name, pin = key
        net = patched_points[key]
        target = resolve(net)
        rewires.append((name, pin, target))

    # New registers
    registers = []
    for name in added_registers:
        master, pins = patched.instances[name]
        connections = {}
        for pin, net in pins.items():
            if pin in cells.get(master, {"outputs": {}})["outputs"]:
                connections[pin] = net_of.get(net) or ("new", f"{args.prefix}_net_q{added_registers.index(name)}")
            elif pin == "CLK":
                # Clock of a register on the same clock net in the patched netlist
                peers = [load for load in patched.loads[net] if load[0] != name and load[1] == "CLK"
                         and load[0] in routed.instances]
                if not peers:
                    fail(f"no register shares the clock of {name}")
                peers.sort(key=lambda load: (not load[0].startswith(name.rsplit("[", 1)[0]), load[0]))
                connections[pin] = ("peer", peers[0][0], "CLK")
            else:
                connections[pin] = resolve(net)
        registers.append((name, master, connections))

    # Sweep what the rewired endpoints leave without a load
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    changed_ports = [(name, pin) for name, pin, _ in rewires if name == "port"]
    if changed_ports:
        fail(f"changed output ports {changed_ports} are not handled")
    work = []
    for name, pin, target in rewires:
        if name in added_registers:
            continue
        old = routed.instances[name][1][pin]
        if target == ("old", old):
            continue
        load_count[old] -= 1
        if load_count[old] == 0:
            work.append(old)
    removed = []
    removed_set = set()
    reused_nets = {target[1] for target in net_of.values() if target[0] == "old"}
    while work:
        net = work.pop()
        source = routed.driver.get(net)
        if source is None or source[0] == "port" or net in reused_nets:
            continue
        name, pin = source
        if name in removed_set or name in routed_boundary:
            continue
        master, pins = routed.instances[name]
        outputs = [pins[output] for output in cells[master]["outputs"] if output in pins]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        removed.append(name)
        removed_set.add(name)
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                load_count[pins[input_pin]] -= 1
                if load_count[pins[input_pin]] == 0:
                    work.append(pins[input_pin])
    removed.sort()

    # Write the edit
    def tcl_net(target):
        kind = target[0]
        if kind == "new":
            return f"[eco_new_net {{{target[1]}}}]"
        if kind == "old":
            return f"[eco_old_net {{{target[1]}}}]"
        return f"[eco_peer_net {{{target[1]}}} {target[2]}]"

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from\n")
        out.write(f"#   {args.routed}\n#   {args.patched}\n\n")
        out.write("# Registers added by the patch\n")
        for name, master, connections in registers:
            out.write(f"eco_add_register {{{name}}} {master}\n")
            for pin, target in sorted(connections.items()):
                out.write(f"eco_connect {{{name}}} {pin} {tcl_net(target)}\n")
        out.write("\n# Cells of the changed cones\n")
        for cell_name, (master, connections, origin) in new_cells.items():
            out.write(f"eco_add_cell {cell_name} {master} {{{origin}}}\n")
            for pin, target in sorted(connections.items()):
                out.write(f"eco_connect {cell_name} {pin} {tcl_net(target)}\n")
        out.write("\n# Changed endpoints\n")
        for name, pin, target in rewires:
            if name in added_registers:
                continue
            out.write(f"eco_rewire {{{name}}} {pin} {tcl_net(target)}\n")
        out.write("\n# Cells left without a load\n")
        for name in removed:
            out.write(f"eco_remove {{{name}}}\n")

    with open(args.report, "w") as out:
        out.write(f"routed {args.routed}\npatched {args.patched}\n")
        out.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            out.write(f"  endpoint {key[0]}/{key[1]}\n")
        out.write(f"registers added {len(registers)}\n")
        for name, master, _ in registers:
            out.write(f"  register {name} {master}\n")
        out.write(f"cells added {len(new_cells)}\n")
        for cell_name, (master, _, origin) in new_cells.items():
            out.write(f"  cell {cell_name} {master} from {origin}\n")
        out.write(f"nets reused {len(set(reused.values()))}\n")
        out.write(f"cells removed {len(removed)}\n")
        for name in removed:
            out.write(f"  removed {name} {routed.instances[name][0]}\n")
    print(f"eco_patch: {len(registers)} registers and {len(new_cells)} cells added, "
          f"{len(removed)} cells removed, {len(set(reused.values()))} routed nets reused")


if __name__ == "__main__":
    main()
