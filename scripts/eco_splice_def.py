#!/usr/bin/env python3
# Routed DEF with the ECO's nets spliced in

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco_splice: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END\s+{name}\s*\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    # Each entry starts with "- name" and ends with a line that ends in ";"
    found = {}
    order = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?;)\s*$", body, re.S | re.M):
        name = match.group(1)
        if name in found:
            fail(f"entry {name} appears twice")
        found[name] = match.group(0)
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser(description="Put the routed nets of the ECO's scratch layout into the start DEF")
    parser.add_argument("--start", required=True, help="the routed top before the ECO")
    parser.add_argument("--scratch", required=True, help="the scratch layout, touched nets routed, others special")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = Path(args.start).read_text()
    scratch = Path(args.scratch).read_text()
    touched = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]

    for name in ("COMPONENTS", "PINS", "VIAS"):
        if section(start, name).group(0) != section(scratch, name).group(0):
            fail(f"the {name} sections differ; the ECO may change nets alone")
    start_nets = section(start, "NETS")
    scratch_nets = section(scratch, "NETS")
    old, order = entries(start_nets.group(2))
    new, _ = entries(scratch_nets.group(2))

    def key(name):
        return name.replace("\\", "")

    old_by_key = {key(name): name for name in old}
    new_by_key = {key(name): name for name in new}
    # Every other net keeps its pins, and its wires stayed special in the scratch layout
    def pins(entry):
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]))

    touched_keys = {key(net) for net in touched}
    for name_key, name in new_by_key.items():
        if name_key in touched_keys:
            continue
        if "+ ROUTED" in new[name]:
            fail(f"net {name} is routed in the scratch layout but not touched")
        if name_key not in old_by_key or pins(old[old_by_key[name_key]]) != pins(new[name]):
            fail(f"net {name} changed its pins but is not touched")
    missing = set(old_by_key) - set(new_by_key)
    if missing:
        fail(f"{len(missing)} nets of the start are gone, e.g. {sorted(missing)[:3]}")
    replaced = 0
    added = []
    for net in touched:
        if key(net) not in new_by_key:
            fail(f"touched net {net} is not a routed net of the scratch layout")
        name = new_by_key[key(net)]
        if key(net) in old_by_key:
            old[old_by_key[key(net)]] = new[name]
            replaced += 1
        else:
            old[name] = new[name]
            added.append(name)
    order += added
    body = "\n".join(old[name] for name in order) + "\n"
    text = start[:start_nets.start()] + f"NETS {len(order)} ;\n" + body + "END NETS\n" + start[start_nets.end():]
    Path(args.out).write_text(text)
    print(f"eco_splice: {replaced} nets rerouted, {len(added)} added, {len(order) - replaced - len(added)} kept "
          f"as drawn, written to {args.out}")


if __name__ == "__main__":
    main()
