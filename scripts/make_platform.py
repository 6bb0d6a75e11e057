#!/usr/bin/env python3
# Technology set-up without SLVT

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# SLVT views carry "SLVT" in Liberty names and "_SL_" or "_SL." in LEF, GDS and map names
SLVT_NAME = re.compile(r"SLVT|_SL_|_SL\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    if not (kit / "config.mk").is_file():
        sys.exit(f"error: no platform at {kit}")

    # Copy the kit afresh, leaving every SLVT view behind
    print(f"platform: copying {kit} to {out}")
    if out.exists():
        shutil.rmtree(out)
    dropped = []

    def skip_slvt(folder, names):
        skipped = [name for name in names if SLVT_NAME.search(name)]
        dropped.extend(os.path.join(folder, name) for name in skipped)
        return skipped

    shutil.copytree(kit, out, ignore=skip_slvt)
    print(f"platform: left out {len(dropped)} SLVT files")

    # Default the Vt list to LVT RVT and refuse SLVT in it
    # The first Vt named gives flops, clock buffers, taps and tie cells, so LVT leads.
    config = out / "config.mk"
    text = config.read_text()
    stock = "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)"
    if stock not in text:
        sys.exit("error: the kit's config.mk has no VT_LIST line to change")
    text = text.replace(stock, "export ASAP7_USE_VT ?= LVT RVT\n"
                        "export VT_LIST = $(strip $(ASAP7_USE_VT))\n"
                        "ifneq ($(filter SLVT,$(VT_LIST)),)\n"
                        "  $(error this platform holds no SLVT views)\n"
                        "endif")
    config.write_text(text)

    # Check what is left
    left = [str(path) for path in out.rglob("*") if path.is_file() and SLVT_NAME.search(path.name)]
    if left:
        sys.exit("error: SLVT files left: " + " ".join(left))
    libraries = sorted(path.name for path in (out / "lib" / "NLDM").glob("asap7sc7p5t_*"))
    for vt in ("LVT", "RVT"):
        count = sum(1 for name in libraries if f"_{vt}_" in name)
        print(f"platform: {count} {vt} Liberty files")
        if count == 0:
            sys.exit(f"error: no {vt} Liberty in the copy")
    print(f"platform: done, ASAP7_USE_VT defaults to LVT RVT in {config}")


if __name__ == "__main__":
    main()
