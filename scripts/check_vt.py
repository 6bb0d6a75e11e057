#!/usr/bin/env python3
# Vt check of netlists and layouts

import re
import sys
from collections import Counter
from pathlib import Path

# Verilog instances and DEF components both name the master before the instance
VERILOG_CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_([A-Z]+))\s+\S+\s*\(", re.M)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_([A-Z]+))\b", re.M)


def count_flavours(path):
    text = path.read_text(errors="replace")
    pattern = DEF_CELL if path.suffix.lower() == ".def" else VERILOG_CELL
    flavours = Counter()
    slvt_masters = Counter()
    for master, flavour in pattern.findall(text):
        flavours[flavour] += 1
        if flavour == "SL":
            slvt_masters[master] += 1
    return flavours, slvt_masters


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_vt.py NETLIST.v|LAYOUT.def ..")
    failed = False
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL {name}: no such file")
            failed = True
            continue

        # Count cells by Vt flavour
        flavours, slvt_masters = count_flavours(path)
        summary = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
        if not flavours:
            print(f"FAIL {name}: no ASAP7 standard cell found, so nothing was checked")
            failed = True
        elif slvt_masters:
            worst = ", ".join(f"{master} x{count}" for master, count in slvt_masters.most_common(5))
            print(f"FAIL {name}: {flavours['SL']} SLVT instances ({worst})")
            failed = True
        else:
            print(f"PASS {name}: no SLVT instance ({summary})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
