#!/usr/bin/env python3
# Slack of the paths that an ECO on spare cells made or changed

import argparse
import csv
import math
import re
import sys
from pathlib import Path


def read_slack(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["net"].replace("\\", "")] = (float(row["setup_ps"]), float(row["hold_ps"]))
    if not table:
        raise ValueError(f"{path} holds no net")
    return table


def main():
    parser = argparse.ArgumentParser(description="Slack at the used spares' outputs and at the nets they read")
    parser.add_argument("--edit", required=True, help="the ECO's edit commands")
    parser.add_argument("--slow", required=True, help="slack at each net's driver at the slow corner (TSV, ps)")
    parser.add_argument("--fast", required=True, help="slack at each net's driver at the fast corner (TSV, ps)")
    parser.add_argument("--setup-floor", type=float, required=True)
    parser.add_argument("--hold-floor", type=float, required=True)
    parser.add_argument("--output-pin", default="Y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        slow = read_slack(args.slow)
        fast = read_slack(args.fast)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco-paths: FAIL {error}")
        return 1
    spares = {}
    for line in Path(args.edit).read_text().splitlines():
        match = re.match(r"eco_connect \{(spare_\S+)\} (\S+) \{(\S+)\}$", line)
        if match:
            spares.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    if not spares:
        print(f"eco-paths: FAIL {args.edit} connects no spare cell")
        return 1

    rows = []
    failures = 0
    for spare, pins in sorted(spares.items()):
        for pin, net in sorted(pins.items()):
            role = "drives" if pin == args.output_pin else "reads"
            if net not in slow or net not in fast:
                rows.append(f"FAIL {spare}/{pin} {role} {net}: no slack found")
                failures += 1
                continue
            setup = slow[net][0]
            hold = fast[net][1]
            verdict = "PASS"
            if (math.isfinite(setup) and setup < args.setup_floor) or (math.isfinite(hold) and hold < args.hold_floor):
                verdict = "FAIL"
                failures += 1
            if not math.isfinite(setup) and not math.isfinite(hold):
                verdict = "FAIL"
                failures += 1
            rows.append(f"{verdict} {spare}/{pin} {role} {net}: setup {setup:.1f} ps (slow), hold {hold:.1f} ps (fast)")
    worst_setup = min(slow[net][0] for pins in spares.values() for net in pins.values() if net in slow)
    worst_hold = min(fast[net][1] for pins in spares.values() for net in pins.values() if net in fast)
    summary = (f"eco-paths: {'PASS' if failures == 0 else 'FAIL'} {len(spares)} spares, worst setup {worst_setup:.1f} ps "
               f"(floor {args.setup_floor:g}), worst hold {worst_hold:.1f} ps (floor {args.hold_floor:g})")
    Path(args.out).write_text("\n".join(rows + [summary]) + "\n")
    print("\n".join(rows))
    print(summary)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
