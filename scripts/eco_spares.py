#!/usr/bin/env python3
# Metal-only ECO on the spare cells of a routed netlist


import argparse
import ast
import json
import subprocess
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A signature with fewer ones or zeros than this is not trusted for reuse.
MIN_WEIGHT = 64


def canon(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def fail(message):
    print(f"eco_spares: FAIL {message}", file=sys.stderr)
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
    if function.strip() in ("0", "1"):
        return compile("MASK" if function.strip() == "1" else "0", function, "eval")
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
                values[current] = seed(("cell", canon(name), pin))
                support[current] = source_bit(("cell", canon(name), pin))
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
            values[current] = eval(compiled[key], {"MASK": MASK}, {"v": inputs}) & MASK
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



# Exact comparison of cones
# Random values seldom reach a deep condition, so every reuse of a rare net
# and every rewiring is proved by a solver, and each counterexample becomes a
# simulation pattern.
def smt_term(node, names):
    if isinstance(node, ast.Expression):
        return smt_term(node.body, names)
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}.get(type(node.op))
        if operator is None:
            fail(f"unknown operator in a cell function: {ast.dump(node)}")
        return f"({operator} {smt_term(node.left, names)} {smt_term(node.right, names)})"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_term(node.operand, names)})"
    if isinstance(node, ast.Name):
        return names[node.id]
    if isinstance(node, ast.Constant) and node.value in (0, 1):
        return "true" if node.value else "false"
    fail(f"cannot read a cell function: {ast.dump(node)}")


def cell_term(cells, master, pin, names):
    function = cells[master]["outputs"][pin].replace("!", "~").replace("*", "&").replace("+", "|")
    if function.strip() in ("0", "1"):
        return "true" if function.strip() == "1" else "false"
    return smt_term(ast.parse(function, mode="eval"), names)


class Terms:
    # Terms of routed nets (with rewirings), patched nets and resolved logic
    def __init__(self, routed, patched, cells, constants, overrides, logic):
        self.designs = {"r": routed, "p": patched}
        self.cells = cells
        self.constants = constants
        self.overrides = overrides
        self.logic = logic
        self.defined = {}
        self.lines = []
        self.variables = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = f"v{len(self.variables)}"
        return self.variables[key]

    def define(self, text):
        label = f"t{len(self.lines)}"
        self.lines.append(f"(define-fun {label} () Bool {text})")
        return label

    def net(self, space, net):
        key = (space, net)
        if key in self.defined:
            return self.defined[key]
        if space == "r" and net in self.overrides:
            self.defined[key] = self.item(self.overrides[net])
            return self.defined[key]
        design = self.designs[space]
        source = design.driver.get(net)
        if source is None:
            fail(f"{design.path}: net {net} has no driver")
        if source[0] == "port":
            port = source[1]
            if port in self.constants:
                term = "true" if self.constants[port] else "false"
            else:
                term = self.variable(("port", port))
        else:
            name, pin = source
            master, pins = design.instances[name]
            cell = self.cells.get(master)
            if cell is None or cell["sequential"] or cell["outputs"][pin] is None:
                term = self.variable(("cell", canon(name), pin))
            else:
                names = {p: self.net(space, pins[p]) for p in cell["inputs"] if p in pins}
                term = self.define(cell_term(self.cells, master, pin, names))
        self.defined[key] = term
        return term

    def item(self, item):
        kind, name = item
        if kind == "old":
            return self.net("r", name)
        if kind == "inverse":
            return self.define(f"(not {self.net('r', name)})")
        key = ("new", name)
        if key not in self.defined:
            master, pin, inputs, _ = self.logic[name]
            names = {p: self.item(value) for p, value in inputs.items()}
            self.defined[key] = self.define(cell_term(self.cells, master, pin, names))
        return self.defined[key]


def differ(terms, pairs, solver, timeout):
    # None where every pair is equal, else a counterexample's values
    if not pairs:
        return None
    text = ["(set-logic QF_UF)"]
    text += [f"(declare-const {name} Bool)" for name in terms.variables.values()]
    text += terms.lines
    mismatches = " ".join(f"(not (= {a} {b}))" for a, b in pairs)
    text.append(f"(assert (or false {mismatches}))")
    text.append("(check-sat)")
    if terms.variables:
        text.append("(get-value (" + " ".join(terms.variables.values()) + "))")
    try:
        result = subprocess.run([solver, "-in", "-smt2", f"-T:{timeout}"], input="\n".join(text) + "\n",
                                capture_output=True, text=True, timeout=timeout + 30)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the solver did not answer: {error}")
    answer = result.stdout.split("\n", 1)
    if answer[0].strip() == "unsat":
        return None
    if answer[0].strip() != "sat":
        fail(f"the solver answered {result.stdout[:200]!r} {result.stderr[:200]!r}")
    values = dict(re.findall(r"\((v\d+) (true|false)\)", answer[1] if len(answer) > 1 else ""))
    return {key: values[name] == "true" for key, name in terms.variables.items() if name in values}


# Endpoints: register, memory and partition inputs, and output ports
def endpoints(design, cells, skip_pins, skip_ports, skipped):
    points = {}
    for name in design.order:
        if name in skipped:
            continue
        master, pins = design.instances[name]
        cell = cells.get(master)
        if cell is not None and not cell["sequential"]:
            continue
        for pin, net in pins.items():
            if pin in skip_pins:
                continue
            if (name, pin) in design.loads.get(net, []):
                points[(canon(name), pin)] = net
    for port, direction in design.ports.items():
        if direction == "output" and port.split("[")[0] not in skip_ports:
            points[("port", port)] = port
    return points


def is_logic(design, cells, name):
    cell = cells.get(design.instances[name][0])
    return cell is not None and not cell["sequential"]


def output_nets(design, cells, name):
    master, pins = design.instances[name]
    return [pins[pin] for pin in cells[master]["outputs"] if pin in pins]


def fanin_cone(design, cells, net, depth):
    # Nets of the logic cone behind a net, with their distance from it
    found = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for current in frontier:
            source = design.driver.get(current)
            if source is None or source[0] == "port" or not is_logic(design, cells, source[0]):
                continue
            master, pins = design.instances[source[0]]
            for pin in cells[master]["inputs"]:
                if pin in pins and pins[pin] not in found:
                    found[pins[pin]] = level
                    following.append(pins[pin])
        frontier = following
    return found


def fanout_gates(design, cells, net, limit):
    # Logic cells behind a net, in topological order, or None past the limit
    gates = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for name, _ in design.loads.get(current, []):
            if name in gates or not is_logic(design, cells, name):
                continue
            gates.add(name)
            if len(gates) > limit:
                return None
            stack.extend(output_nets(design, cells, name))
    pending = {}
    users = defaultdict(list)
    for name in gates:
        master, pins = design.instances[name]
        count = 0
        for pin in cells[master]["inputs"]:
            source = design.driver.get(pins.get(pin))
            if source and source[0] in gates:
                count += 1
                users[source[0]].append(name)
        pending[name] = count
    order = []
    ready = sorted(name for name, count in pending.items() if count == 0)
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(gates):
        fail(f"a logic loop behind {net}")
    return order


class Simulator:
    def __init__(self, design, cells, values):
        self.design = design
        self.cells = cells
        self.values = values
        self.compiled = {}

    def evaluate(self, name, pin, lookup):
        master, pins = self.design.instances[name]
        cell = self.cells[master]
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell["outputs"][pin], cell["inputs"])
        inputs = {p: lookup(pins[p]) for p in cell["inputs"] if p in pins}
        return eval(self.compiled[key], {"MASK": MASK}, {"v": inputs}) & MASK

    def propagate(self, override, order):
        # New values behind the overridden nets; unchanged nets are left out
        changed = dict(override)

        def lookup(net):
            return changed[net] if net in changed else self.values[net]

        for name in order:
            master, pins = self.design.instances[name]
            for pin in self.cells[master]["outputs"]:
                if pin not in pins:
                    continue
                value = self.evaluate(name, pin, lookup)
                if value != self.values[pins[pin]]:
                    changed[pins[pin]] = value
        return changed


def trusted(value):
    weight = bin(value).count("1")
    return MIN_WEIGHT <= weight <= WIDTH - MIN_WEIGHT


def liberty_expression(function, names):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[match.group(1)], text)


JOINS = ("and", "or", "andnot", "ornot")


def join_value(join, old, value):
    if join.endswith("not"):
        value ^= MASK
    return (old & value) if join.startswith("and") else (old | value)


def layer_order(tech_lef):
    text = Path(tech_lef).read_text()
    layers = re.findall(r"^LAYER\s+(\S+)\s*$", text, re.M)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.S | re.M):
        vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    return layers, vias


def nets_above(def_file, tech_lef, top_layer):
    # Nets with a wire or via above the highest layer that the ECO may change
    layers, vias = layer_order(tech_lef)
    if top_layer not in layers:
        fail(f"{top_layer} is not a layer of {tech_lef}")
    allowed = set(layers[:layers.index(top_layer) + 1])
    text = Path(def_file).read_text()
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", re.search(r"^VIAS\s.*?^END VIAS", text, re.S | re.M).group(0),
                                 re.S | re.M):
        vias[name] = re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        vias[name] = list(vias[name][0]) if vias[name] else re.findall(r"\+\s*RECT\s+(\S+)", body)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    found = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.S | re.M):
        words = set(re.findall(r"[A-Za-z]\w*", match.group(2)))
        for word in words:
            used = vias.get(word, [word] if word in layers else [])
            if any(layer not in allowed for layer in used):
                found.add(match.group(1).replace("\\", ""))
                break
    return found


def main():
    parser = argparse.ArgumentParser(description="Read a functional change from a resynthesized netlist and write "
                                     "it as logic between the routed netlist's nets")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of memories and partitions")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the nets drawn above --top-layer")
    parser.add_argument("--tech-lef", help="technology LEF, for the order of layers")
    parser.add_argument("--top-layer", default="M5", help="highest layer that the ECO may change")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held constant")
    parser.add_argument("--skip-pins", nargs="*", default=["SI", "SE", "CLK"],
                        help="boundary pins left out of the comparison")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"],
                        help="output ports, by bus name, left out of the comparison")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the routed netlist's spare cells")
    parser.add_argument("--depth", type=int, default=8, help="logic levels searched behind a changed endpoint")
    parser.add_argument("--fanout-limit", type=int, default=400, help="largest cone behind a rewired net")
    parser.add_argument("--solver", default="z3", help="SMT solver")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each solver call")
    parser.add_argument("--tries", type=int, default=60, help="rounds of search and proof")
    parser.add_argument("--logic", required=True, help="module of the added logic, to map onto spare kinds")
    parser.add_argument("--plan", required=True, help="JSON of the rewiring, for the spare assignment")
    parser.add_argument("--report", required=True)
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_R", help="two-input AND of the joins")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_R", help="two-input OR of the joins")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="inverter of the joins")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.liberty)
    boxes = read_lef_directions(args.lef)
    routed = Design(args.routed, cells, boxes)
    patched = Design(args.patched, cells, boxes)
    spares = {name for name in routed.instances if name.startswith(args.spare_prefix)}
    print(f"eco_spares: routed {len(routed.instances)} instances ({len(spares)} spare cells), "
          f"patched {len(patched.instances)}")
    high = set()
    if args.def_file:
        high = nets_above(args.def_file, args.tech_lef, args.top_layer)
        print(f"eco_spares: {len(high)} routed nets are drawn above {args.top_layer}; they are read only where "
              f"no other net serves, and never rewired")

    constants = {}
    for item in args.hold:
        port, level = item.split("=")
        constants[port] = MASK if level == "1" else 0

    # Boundary cells pair by name, less the suffix that synthesis gives a register's kind
    def boundary(design, skipped):
        return {canon(name): name for name, (master, _) in design.instances.items()
                if name not in skipped and (master not in cells or cells[master]["sequential"])}

    routed_boundary = boundary(routed, spares)
    patched_boundary = boundary(patched, set())
    added = sorted(set(patched_boundary) - set(routed_boundary))
    removed = sorted(set(routed_boundary) - set(patched_boundary))
    if added or removed:
        fail(f"the patch adds boundary cells {added} and removes {removed}; a spare-cell ECO keeps every register")
    skip = set(args.skip_pins)
    routed_points = endpoints(routed, cells, skip, args.skip_ports, spares)
    patched_points = endpoints(patched, cells, skip, args.skip_ports, set())
    if set(routed_points) != set(patched_points):
        fail(f"endpoints differ: {sorted(set(routed_points) ^ set(patched_points))[:10]}")
    endpoints_of = defaultdict(list)
    for key, net in routed_points.items():
        endpoints_of[net].append(key)

    seeds = {}
    sources = {}
    state = {"patterns": 0}
    overrides = {}
    pin_overrides = {}
    logic = {}
    rewires = []
    proofs = {}

    def add_example(example):
        bit = 1 << state["patterns"]
        state["patterns"] += 1
        if state["patterns"] > WIDTH // 4:
            fail("too many counterexamples")
        for variable, level in example.items():
            if variable not in seeds:
                seeds[variable] = random.getrandbits(WIDTH)
            seeds[variable] = (seeds[variable] | bit) if level else (seeds[variable] & ~bit)

    def item_value(item, values):
        kind, name = item
        if kind == "old":
            return values[name]
        if kind == "inverse":
            return values[name] ^ MASK
        master, pin, inputs, _ = logic[name]
        compiled = compile_function(cells[master]["outputs"][pin], cells[master]["inputs"])
        v = {p: item_value(value, values) for p, value in inputs.items()}
        return eval(compiled, {"MASK": MASK}, {"v": v}) & MASK

    def simulate():
        routed_values, routed_support = signatures(routed, cells, seeds, constants, sources)
        patched_values, patched_support = signatures(patched, cells, seeds, constants, sources)
        simulator = Simulator(routed, cells, routed_values)
        for net, item in overrides.items():
            order = fanout_gates(routed, cells, net, 10 ** 6)
            result = simulator.propagate({net: item_value(item, routed_values)}, order)
            routed_values.update(result)
        return routed_values, routed_support, patched_values, patched_support

    def terms():
        return Terms(routed, patched, cells, constants, overrides, logic)

    def endpoint_term(t, key):
        if key in pin_overrides:
            return t.item(pin_overrides[key])
        return t.net("r", routed_points[key])

    def endpoint_value(key, values):
        if key in pin_overrides:
            return item_value(pin_overrides[key], values)
        return values[routed_points[key]]

    # Copy a patched net's cone down to routed nets of the same function
    def resolve(net, table, forbidden, plan_cells, memo, values):
        if net in memo:
            return memo[net]
        source = patched.driver[net]
        value = patched_values[net]
        support = patched_support[net]
        if source[0] == "port":
            if source[1] in constants:
                fail(f"a changed cone reads the held port {source[1]}")
            memo[net] = ("old", source[1])
            return memo[net]
        name, pin = source
        if canon(name) in routed_boundary:
            routed_net = routed.instances[routed_boundary[canon(name)]][1].get(pin)
            if routed_net is None:
                fail(f"{name}/{pin} is not connected in the routed netlist")
            memo[net] = ("old", routed_net)
            if routed_net in high:
                # A copy or the complement of a register's output, drawn lower
                for kind, key in (("old", (value, support)), ("inverse", (value ^ MASK, support))):
                    for candidate in table.get(key, []):
                        if candidate not in high and candidate not in forbidden and trusted(value):
                            memo[net] = (kind, candidate)
                            return memo[net]
            return memo[net]
        options = []
        for kind, key in (("old", (value, support)), ("inverse", (value ^ MASK, support))):
            for candidate in table.get(key, []):
                if candidate not in forbidden:
                    options.append((candidate in high, kind == "inverse", kind, candidate))
        for _, _, kind, candidate in sorted(options):
            if trusted(value):
                memo[net] = (kind, candidate)
                return memo[net]
            proof_key = (kind, candidate, net, len(overrides), len(logic))
            if proof_key not in proofs:
                t = terms()
                proofs[proof_key] = differ(t, [(t.item((kind, candidate)), t.net("p", net))], args.solver,
                                           args.timeout)
                if proofs[proof_key] is not None:
                    state["examples"].append(proofs[proof_key])
            if proofs[proof_key] is None:
                memo[net] = (kind, candidate)
                return memo[net]
        master, pins = patched.instances[name]
        inputs = {}
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                inputs[input_pin] = resolve(pins[input_pin], table, forbidden, plan_cells, memo, values)
        memo[net] = ("new", net)
        plan_cells[net] = (master, pin, inputs, name)
        return memo[net]

    def pseudo(master, inputs, cone):
        name = f"eco_join_{len(logic) + len(cone)}"
        pin = next(iter(cells[master]["outputs"]))
        cone[name] = (master, pin, inputs, "join")
        return ("new", name)

    def inverted(item, cone):
        kind, name = item
        if kind == "old":
            return ("inverse", name)
        if kind == "inverse":
            return ("old", name)
        return pseudo(args.inverter, {"A": item}, cone)

    def joined(join, old_item, item, cone):
        if join.endswith("not"):
            item = inverted(item, cone)
        master = args.and_gate if join.startswith("and") else args.or_gate
        return pseudo(master, {"A": old_item, "B": item}, cone)

    changed_at_start = None
    proved = set()
    for attempt in range(args.tries):
        routed_values, routed_support, patched_values, patched_support = simulate()
        state["examples"] = []
        changed = []
        undecided = []
        for key in sorted(patched_points):
            ours = endpoint_value(key, routed_values)
            theirs = patched_values[patched_points[key]]
            if ours != theirs:
                changed.append(key)
            elif key not in proved and (key in pin_overrides or
                                        routed_support[routed_points[key]] != patched_support[patched_points[key]]):
                undecided.append(key)
        if undecided:
            t = terms()
            for key in undecided:
                example = differ(t, [(endpoint_term(t, key), t.net("p", patched_points[key]))], args.solver,
                                 args.timeout)
                if example is None:
                    proved.add(key)
                else:
                    state["examples"].append(example)
            if state["examples"]:
                for example in state["examples"]:
                    add_example(example)
                print(f"eco_spares: {len(state['examples'])} counterexamples added")
                continue
        if changed_at_start is None:
            changed_at_start = list(changed)
        print(f"eco_spares: {len(changed)} changed endpoints, {len(proved)} proved unchanged")
        if not changed:
            break

        # Routed nets by function
        table = defaultdict(list)
        for net, source in routed.driver.items():
            if source[0] == "port" and net in constants:
                continue
            if source[0] != "port" and source[0] in spares:
                continue
            table[(routed_values[net], routed_support[net])].append(net)
        simulator = Simulator(routed, cells, routed_values)

        # Rewiring points
        # A routed net whose loads, moved to a patched net's function, bring every
        # endpoint behind it to the patched netlist's value and no other endpoint
        # off it; or one endpoint's own pin. The most endpoints for the fewest
        # cells first.
        remaining = set(changed)
        routed_cones = {key: fanin_cone(routed, cells, routed_points[key], args.depth) for key in remaining
                        if key not in pin_overrides}
        patched_cones = {key: fanin_cone(patched, cells, patched_points[key], args.depth) for key in remaining}
        reaches = defaultdict(set)
        for key, cone in routed_cones.items():
            for net in cone:
                reaches[net].add(key)
        best = None
        for net, keys in sorted(reaches.items()):
            if net in constants or net in overrides or net in high or routed.driver.get(net, ("port",))[0] == "port":
                continue
            order = fanout_gates(routed, cells, net, args.fanout_limit)
            if order is None:
                continue
            behind = {net}
            for name in order:
                behind.update(output_nets(routed, cells, name))
            candidates = set.intersection(*(set(patched_cones[key]) for key in keys))
            for patched_net in sorted(candidates):
                value = patched_values[patched_net]
                if value == routed_values[net]:
                    continue
                result = simulator.propagate({net: value}, order)
                mended = set()
                spoiled = False
                for changed_net, new_value in result.items():
                    for key in endpoints_of.get(changed_net, []):
                        if key in pin_overrides:
                            continue
                        if key in remaining and new_value == patched_values[patched_points[key]]:
                            mended.add(key)
                        else:
                            spoiled = True
                if spoiled or not mended:
                    continue
                trial = {}
                resolve(patched_net, table, behind, trial, {}, routed_values)
                rank = (-len(mended), len(trial), len(routed.loads.get(net, [])), net, patched_net)
                if best is None or rank < best[0]:
                    best = (rank, net, patched_net, mended, behind)
        for key in sorted(remaining):
            if key[0] == "port":
                continue
            trial = {}
            resolve(patched_points[key], table, set(), trial, {}, routed_values)
            rank = (-1, len(trial) + (100 if routed_points[key] in high else 0), 1, "", key[0])
            if best is None or rank < best[0]:
                best = (rank, None, patched_points[key], {key}, set())

        # An endpoint's old function joined with one patched net by one gate
        # This reads the net beside the register that it feeds, and leaves the
        # old cone, with its own timing, as it is.
        for key in sorted(remaining):
            if key[0] == "port" or key in pin_overrides or routed_points[key] in high:
                continue
            old_net = routed_points[key]
            old_value = routed_values[old_net]
            goal = patched_values[patched_points[key]]
            for other in sorted(patched_cones[key]):
                value = patched_values[other]
                for join in JOINS:
                    if join_value(join, old_value, value) != goal:
                        continue
                    trial = {}
                    resolve(other, table, set(), trial, {}, routed_values)
                    rank = (-1, len(trial) + 1 - 2 + (0 if join in ("and", "or") else 1), 0, other, key[0])
                    if best is None or rank < best[0]:
                        best = (rank, None, ("join", join, old_net, other), {key}, set())
        # Two routed nets of the endpoint's old cone joined by one gate
        for key in sorted(remaining):
            if key[0] == "port" or key in pin_overrides or routed_points[key] in high:
                continue
            goal = patched_values[patched_points[key]]
            cone_nets = [other for other in sorted(fanin_cone(routed, cells, routed_points[key], args.depth))
                         if other not in high and other not in overrides and other not in constants
                         and routed.driver.get(other, ("port",))[0] != "port"]
            for first_index, first in enumerate(cone_nets):
                for second in cone_nets[first_index + 1:]:
                    for a, b in ((first, second), (second, first)):
                        for join in JOINS:
                            if join_value(join, routed_values[a], routed_values[b]) != goal:
                                continue
                            rank = (-1, 0 if join in ("and", "or") else 1, 0, f"{a} {b}", key[0])
                            if best is None or rank < best[0]:
                                best = (rank, None, ("join", join, a, ("old", b)), {key}, set())
        if best is None:
            fail(f"no rewiring point mends {sorted(remaining)[:5]}")
        _, net, patched_net, mended, behind = best
        memo = {}
        cone = {}
        if isinstance(patched_net, tuple):
            _, join, old_net, other = patched_net
            if isinstance(other, tuple):
                target = joined(join, ("old", old_net), other, cone)
                other = other[1]
            else:
                target = joined(join, ("old", old_net), resolve(other, table, behind, cone, memo, routed_values), cone)
            patched_net = f"{join}({old_net}, {other})"
        else:
            target = resolve(patched_net, table, behind, cone, memo, routed_values)
        if state["examples"]:
            for example in state["examples"]:
                add_example(example)
            print(f"eco_spares: {len(state['examples'])} counterexamples added while reusing nets")
            continue

        # Prove the rewiring before it is taken
        trial_logic = dict(logic)
        trial_logic.update(cone)
        trial_overrides = dict(overrides)
        trial_pins = dict(pin_overrides)
        if net is None:
            key = next(iter(mended))
            trial_pins[key] = target
            checked = [key]
        else:
            trial_overrides[net] = target
            order = fanout_gates(routed, cells, net, 10 ** 6)
            checked = set(endpoints_of.get(net, []))
            for name in order:
                for out in output_nets(routed, cells, name):
                    checked.update(endpoints_of.get(out, []))
            checked = sorted(checked)
        t = Terms(routed, patched, cells, constants, trial_overrides, trial_logic)

        def trial_term(key):
            if key in trial_pins:
                return t.item(trial_pins[key])
            return t.net("r", routed_points[key])

        example = differ(t, [(trial_term(key), t.net("p", patched_points[key])) for key in checked],
                         args.solver, args.timeout)
        if example is not None:
            add_example(example)
            print(f"eco_spares: rewiring {net or sorted(mended)[0]} to {patched_net} disproved, counterexample added")
            continue
        logic.update(cone)
        overrides.clear()
        overrides.update(trial_overrides)
        pin_overrides.clear()
        pin_overrides.update(trial_pins)
        if net is None:
            key = next(iter(mended))
            routed_net = routed_points[key]
            loads = [f"{routed_boundary[key[0]]}/{key[1]}"]
            rewired = routed_net
        else:
            loads = [f"{name}/{pin}" for name, pin in routed.loads.get(net, [])]
            rewired = net
        rewires.append({"net": rewired, "function": patched_net, "target": list(target), "loads": loads,
                        "mends": sorted(f"{key[0]}/{key[1]}" for key in mended), "proved": len(checked)})
        print(f"eco_spares: loads of {rewired} ({len(loads)}) take {patched_net}, mending {len(mended)} endpoints, "
              f"{len(checked)} proved")
    else:
        fail(f"no plan after {args.tries} rounds")

    # Every endpoint that the plan reaches, proved against the patched netlist
    t = terms()
    reached = set(pin_overrides)
    for net in overrides:
        reached.update(endpoints_of.get(net, []))
        for name in fanout_gates(routed, cells, net, 10 ** 6):
            for out in output_nets(routed, cells, name):
                reached.update(endpoints_of.get(out, []))
    reached.update(changed_at_start or [])
    example = differ(t, [(endpoint_term(t, key), t.net("p", patched_points[key])) for key in sorted(reached)],
                     args.solver, args.timeout)
    if example is not None:
        fail("the plan does not prove equal to the patched netlist")
    print(f"eco_spares: {len(reached)} endpoints proved equal to the patched netlist")

    # Nets of the same function that a spare may read instead
    # A net counts if it equals the one chosen with scan_en free as well, is
    # drawn no higher than the top layer and lies behind no rewired net.
    free_values, _ = signatures(routed, cells, dict(seeds), {}, {})
    table = defaultdict(list)
    for net, source in routed.driver.items():
        if source[0] != "port" and source[0] in spares:
            continue
        if source[0] == "port" and net in constants:
            continue
        table[(routed_values[net], routed_support[net], free_values.get(net))].append(net)
    behind_rewires = set()
    for net in overrides:
        behind_rewires.add(net)
        for name in fanout_gates(routed, cells, net, 10 ** 6):
            behind_rewires.update(output_nets(routed, cells, name))

    # The added logic as a module
    inputs = {}
    wires = {}

    def signal(item):
        kind, name = item
        if kind == "new":
            if name not in wires:
                wires[name] = f"w{len(wires)}"
            return wires[name]
        if name not in inputs:
            inputs[name] = f"i{len(inputs)}"
        return f"~{inputs[name]}" if kind == "inverse" else inputs[name]

    statements = []
    for net, (master, pin, connections, origin) in logic.items():
        names = {input_pin: signal(item) for input_pin, item in connections.items()}
        expression = liberty_expression(cells[master]["outputs"][pin], names)
        statements.append(f"  assign {signal(('new', net))} = {expression};  // {master} {origin}")
    outputs = []
    for index, rewire in enumerate(rewires):
        kind, name = rewire["target"]
        rewire["port"] = None
        if kind == "old":
            continue
        rewire["port"] = f"o{index}"
        outputs.append(rewire["port"])
        statements.append(f"  assign o{index} = {signal((kind, name))};")
    read_high = sorted(name for name in inputs if name in high)
    with open(args.logic, "w") as out:
        out.write("// Logic that the ECO adds, written by scripts/eco_spares.py\n")
        ports = [f"  input  logic {name}" for name in inputs.values()]
        ports += [f"  output logic {name}" for name in outputs]
        out.write("module eco_logic (\n" + ",\n".join(ports) + "\n);\n")
        for name in wires.values():
            out.write(f"  logic {name};\n")
        out.write("\n".join(statements) + "\nendmodule\n")
    alternatives = {}
    for name, signal in inputs.items():
        value = routed_values[name]
        key = (value, routed_support[name], free_values.get(name))
        same = [name]
        if trusted(value):
            same += sorted(net for net in table.get(key, []) if net != name and net not in high
                           and net not in behind_rewires)
        alternatives[signal] = same
    plan = {"routed": args.routed, "patched": args.patched, "inputs": {v: k for k, v in inputs.items()},
            "alternatives": alternatives,
            "rewires": rewires, "changed": [f"{key[0]}/{key[1]}" for key in changed_at_start],
            "read_above_top_layer": read_high}
    with open(args.plan, "w") as out:
        json.dump(plan, out, indent=1)
    with open(args.report, "w") as out:
        out.write(f"routed {args.routed}\npatched {args.patched}\n")
        out.write(f"changed endpoints {len(changed_at_start)}\n")
        for key in changed_at_start:
            out.write(f"  endpoint {key[0]}/{key[1]}\n")
        out.write(f"rewired nets {len(rewires)}\n")
        for rewire in rewires:
            out.write(f"  net {rewire['net']}: {len(rewire['loads'])} loads to {rewire['target'][0]} "
                      f"{rewire['target'][1]}, mends {len(rewire['mends'])}\n")
        out.write(f"endpoints proved equal {len(reached)}\n")
        out.write(f"simulation patterns from counterexamples {state['patterns']}\n")
        out.write(f"logic cells before mapping {len(logic)}\n")
        for net, (master, pin, _, origin) in logic.items():
            out.write(f"  {master} {origin} -> {net}\n")
        out.write(f"routed nets read {len(inputs)}, {len(read_high)} of them drawn above {args.top_layer}\n")
        for name in read_high:
            out.write(f"  {name}\n")
    print(f"eco_spares: {len(rewires)} rewired nets, {len(logic)} logic cells to map, {len(inputs)} routed nets read, "
          f"{len(read_high)} of them drawn above {args.top_layer}")


if __name__ == "__main__":
    main()
