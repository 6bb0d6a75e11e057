#!/usr/bin/env python3
# Technology set-up and view list of one level

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Cell views of the platform copy, LVT first
VT_FLAVOURS = ("LVT", "RVT")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CELL_GROUPS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
               "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
               "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
VT_TAGS = {"LVT": "L", "RVT": "R"}

# Memories and hardened blocks of each level
MEMORIES = {
    "mc_interp": ["fakeram_256x64"],
    "tullow_mc": ["fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"],
}
BLOCKS = {"mc_interp": [], "tullow_mc": ["mc_interp"]}


def platform_views(level):
    views = [("tech_lef", "", "$PLATFORM/lef/asap7_tech_1x_201209.lef")]
    for vt in VT_FLAVOURS:
        views.append(("cell_lef", "", f"$PLATFORM/lef/asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef"))
    for memory in MEMORIES[level]:
        views.append(("macro_lef", "", f"$PLATFORM/lef/{memory}.lef"))
    for corner, tag in CORNERS.items():
        for vt in VT_FLAVOURS:
            for group in CELL_GROUPS:
                views.append(("liberty", corner, "$PLATFORM/lib/NLDM/asap7sc7p5t_" + group.format(vt=vt, corner=tag)))

        # The memories have a typical view only, which every corner loads with a 10% derate
        for memory in MEMORIES[level]:
            views.append(("liberty", corner, f"$PLATFORM/lib/NLDM/{memory}.lib"))
    for vt in VT_FLAVOURS:
        views.append(("cell_gds", "", f"$PLATFORM/gds/asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds"))
    views.append(("rc_rules", "", "$PLATFORM/rcx_patterns.rules"))
    views.append(("layer_rc", "", "$PLATFORM/setRC.tcl"))
    return views


def block_views(level):
    views = []
    for block in BLOCKS[level]:
        views.append(("block_lef", "", f"$HANDOFF/{block}/{block}.lef"))
        views.append(("block_gds", "", f"$HANDOFF/{block}/{block}.gds"))
        views.append(("block_netlist", "", f"$HANDOFF/{block}/{block}.v"))
        for corner in CORNERS:
            views.append(("block_liberty", corner, f"$HANDOFF/{block}/{block}_{corner}.lib"))
            views.append(("block_spef", corner, f"$HANDOFF/{block}/{block}_{corner}.spef"))
    return views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(MEMORIES))
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default=None, help="set-up folder (default build/setup/LEVEL)")
    parser.add_argument("--handoff", default="build/handoff", help="folder with the hand-off views of lower levels")
    args = parser.parse_args()

    out = Path(args.out or f"build/setup/{args.level}")
    platform = out / "platform" / "asap7"
    handoff = Path(args.handoff)
    out.mkdir(parents=True, exist_ok=True)

    # Build the platform copy without SLVT
    print(f"setup: {args.level}, platform in {platform}", flush=True)
    subprocess.run([sys.executable, str(HERE / "make_platform.py"), "--kit", args.kit, "--out", str(platform)], check=True)

    # List the views that the level loads
    views = platform_views(args.level) + block_views(args.level)
    listing = out / f"{args.level}.views.csv"
    with listing.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "view", "corner", "file"])
        for view, corner, name in views:
            writer.writerow([args.level, view, corner, name])
    print(f"setup: {len(views)} views listed in {listing}")

    # Check that every listed view is there
    roots = {"$PLATFORM": platform, "$HANDOFF": handoff}
    missing = 0
    for view, corner, name in views:
        root, _, rest = name.partition("/")
        path = roots[root] / rest
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL {view} {corner or '-'}: {path} is missing or empty")
            missing += 1
    if missing:
        print(f"setup: FAIL {missing} of {len(views)} views missing")
        sys.exit(1)
    print(f"setup: PASS {args.level}, every listed view present ($PLATFORM = {platform}, $HANDOFF = {handoff})")


if __name__ == "__main__":
    main()
