#!/usr/bin/env python3
"""Port slack of a delivered SDC against sign-off's"""

import argparse
import pathlib
import re
import sys

SIDES = ("max", "min")
SIDE_NAMES = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def port_slacks(ports, paths):
    """Worst slack of each port and side from the worst path of every endpoint."""
    slacks = {}
    for side, endpoint, startpoint, slack in paths:
        for name in (endpoint, startpoint):
            if name in ports:
                key = (name, side)
                slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def read_signoff(folder):
    """Ports and endpoint paths of one mode and corner from sign-off's facts, in ps."""
    facts = folder / "sta.tsv"
    if not facts.is_file():
        raise ReportError(f"{facts}: missing")
    ports = {}
    paths = []
    ended = False
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output", "bidirect", "tristate"):
                raise ReportError(f"{facts}:{number}: cannot read the port line")
            ports[fields[1]] = fields[2]
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in SIDES:
                raise ReportError(f"{facts}:{number}: cannot read the slack line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise ReportError(f"{facts}:{number}: slack '{fields[4]}' is not a number") from None
            paths.append((fields[1], fields[5], fields[6], slack))
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ReportError(f"{facts}: ends early, the timing run did not finish")
    if not ports or not paths:
        raise ReportError(f"{facts}: no port or no slack line")
    return ports, paths


def signoff_corner(folder):
    """The corner role (slow, fast, typical) of one of sign-off's timing folders."""
    script = folder / "sta.tcl"
    if not script.is_file():
        raise ReportError(f"{script}: missing")
    match = re.search(r'"SIGNOFF_ROLE" "(\w+)"', script.read_text())
    if not match:
        raise ReportError(f"{script}: names no corner role")
    return match.group(1)


def read_layout_tool(report):
    """Ports and endpoint paths from scripts/port_slack.tcl, in ps."""
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    ports = {}
    paths = []
    for number, line in enumerate(report.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["port"] and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[:1] == ["path"] and len(fields) == 5 and fields[1] in SIDES:
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{report}:{number}: slack '{fields[4]}' is not a number") from None
            paths.append((fields[1], fields[2], fields[3], slack))
        else:
            raise ReportError(f"{report}:{number}: cannot read '{line}'")
    if not ports or not paths:
        raise ReportError(f"{report}: no port or no path line")
    return ports, paths


def compare(label, signoff, layout_tool, tolerance):
    """Print each port that differs and return the number of faults."""
    signoff_ports, signoff_paths = signoff
    tool_ports, tool_paths = layout_tool
    faults = 0

    # Check that both timers see the same ports
    for name in sorted(set(signoff_ports) ^ set(tool_ports)):
        where = "sign-off" if name in signoff_ports else "the layout tool"
        print(f"FAIL {label} {name}: port only in the report of {where}")
        faults += 1

    # Compare each port's setup and hold
    ports = set(signoff_ports) & set(tool_ports)
    expected = port_slacks(ports, signoff_paths)
    measured = port_slacks(ports, tool_paths)
    worst = {side: (0.0, None) for side in SIDES}
    compared = 0
    for name in sorted(ports):
        for side in SIDES:
            key = (name, side)
            check = SIDE_NAMES[side]
            if key not in expected and key not in measured:
                continue
            if key not in measured or key not in expected:
                where = "the layout tool" if key in measured else "sign-off"
                print(f"FAIL {label} {name} {check}: timed only by {where}")
                faults += 1
                continue
            compared += 1
            difference = measured[key] - expected[key]
            if abs(difference) > abs(worst[side][0]) or worst[side][1] is None:
                worst[side] = (difference, name)
            if abs(difference) > tolerance:
                print(f"FAIL {label} {name} {check}: {measured[key]:.1f} ps against sign-off's "
                      f"{expected[key]:.1f} ps ({difference:+.1f} ps)")
                faults += 1
            if measured[key] < 0:
                print(f"FAIL {label} {name} {check}: short by {-measured[key]:.1f} ps")
                faults += 1

    # Summarize the mode and corner
    summary = ", ".join(f"{SIDE_NAMES[side]} {difference:+.1f} ps ({name})"
                        for side, (difference, name) in worst.items() if name is not None)
    state = "PASS" if not faults else "FAIL"
    print(f"{state} {label}: {compared} port slacks, largest differences {summary}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="sign-off out folder of the level")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference, in ps")
    parser.add_argument("reports", nargs="+", metavar="MODE:CORNER:REPORT",
                        help="report of scripts/port_slack.tcl for one mode and corner")
    arguments = parser.parse_args()

    # Find sign-off's timing folder of each mode and corner
    folders = {}
    for folder in sorted(arguments.signoff.glob("timing/*/*")):
        try:
            folders[(folder.parent.name, signoff_corner(folder))] = folder
        except ReportError as error:
            print(f"FAIL {error}")
            return 1

    # Compare every report given
    faults = 0
    for item in arguments.reports:
        parts = item.split(":", 2)
        if len(parts) != 3:
            print(f"FAIL {item}: not MODE:CORNER:REPORT")
            faults += 1
            continue
        mode, corner, report = parts
        label = f"{mode}/{corner}"
        try:
            if (mode, corner) not in folders:
                raise ReportError(f"{arguments.signoff}: no timing of mode {mode} at the {corner} corner")
            faults += compare(label, read_signoff(folders[(mode, corner)]),
                              read_layout_tool(pathlib.Path(report)), arguments.tolerance)
        except ReportError as error:
            print(f"FAIL {label}: {error}")
            faults += 1
    print(f"compare: {'FAIL' if faults else 'PASS'}, {faults} faults in {len(arguments.reports)} reports")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
