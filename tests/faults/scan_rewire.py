# Deliberate test bug: one scan flop of a netlist gets a miswired scan pin, and the scan check must fail.
# Usage: python3 tests/faults/scan_rewire.py NETLIST.v OUT.v --pin SI|SE [--flop N]

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"(SDFH\w+\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.S)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--pin", choices=("SI", "SE"), required=True)
    parser.add_argument("--flop", type=int, default=1000, help="which scan flop in file order")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    # Find the chosen scan flop
    flops = list(FLOP.finditer(text))
    if len(flops) <= arguments.flop:
        print(f"fault: only {len(flops)} scan flops in {arguments.netlist}")
        sys.exit(1)
    match = flops[arguments.flop]
    body = match.group(3)
    name = match.group(2)

    # Wire SI to the flop's own D net, or tie SE low
    if arguments.pin == "SI":
        old = pin_net(body, "SI")
        new = pin_net(body, "D")
    else:
        old = pin_net(body, "SE")
        new = "1'b0"
    if old is None or new is None:
        print(f"fault: {name} lacks the pins to rewire")
        sys.exit(1)
    changed = body.replace(f".{arguments.pin}({old})", f".{arguments.pin}({new})", 1)
    text = text[:match.start(3)] + changed + text[match.end(3):]
    Path(arguments.out).write_text(text)
    print(f"fault: {name}.{arguments.pin} moved from {old} to {new}")


if __name__ == "__main__":
    main()
