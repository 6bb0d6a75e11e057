#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

FIELDS = ["file", "level", "kind", "corner", "mode", "stage", "bytes", "sha256"]
KINDS = {".gds": "gds", ".v": "netlist", ".lef": "lef", ".lib": "liberty", ".spef": "spef", ".sdc": "sdc",
         ".csv": "views", ".py": "setup_script"}
CORNER = re.compile(r"[_.](slow|typical|fast)\.(lib|spef|sdc)$")
SDC_MODE = re.compile(r"\.(\w+)\.(?:slow|typical|fast)\.sdc$")

# Commands that read a file, at the start of a command or in brackets
FILE_COMMAND = re.compile(r"(?:^|[;\[{])\s*(source|read_sdc|include|open|file|exec|glob|load|package)\b")
PATH_WORD = re.compile(r"(?:^|[\s{\[\"])((?:~|\.{1,2})?/[\w.+-]+(?:/[\w.+-]*)*|[\w.~/+-]+\.(?:tcl|sdc|tm)\b)")
HELPER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def describe(root, name, stage, mode):
    path = root / name
    if path.name.endswith(".spares.csv"):
        kind = "spare_map"
    elif path.name.endswith(".mask_changes.rst"):
        kind = "mask_change_list"
    else:
        kind = KINDS.get(path.suffix, path.suffix.lstrip("."))
    level = Path(name).parts[0] if len(Path(name).parts) > 1 and kind != "setup_script" else "both"
    corner = CORNER.search(path.name)
    sdc_mode = SDC_MODE.search(path.name) if kind == "sdc" else None
    return {"file": name, "level": level, "kind": kind, "corner": corner.group(1) if corner else "",
            "mode": sdc_mode.group(1) if sdc_mode else mode, "stage": stage,
            "bytes": path.stat().st_size, "sha256": digest(path)}


def write(root, manifest, groups):
    rows = []
    for stage, mode, names in groups:
        for name in names:
            if not (root / name).is_file():
                sys.exit(f"manifest: FAIL {name} of stage {stage} is missing")
            rows.append(describe(root, name, stage, mode))
    with manifest.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files in {manifest}")


def sdc_reads(path):
    # A delivered SDC must stand alone on the chip team's machine
    problems = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        reads = [match.group(1) for match in FILE_COMMAND.finditer(line)]
        reads += [match.group(1) for match in PATH_WORD.finditer(line) if match.group(1) not in reads]
        helpers = [match.group(1) for match in HELPER.finditer(line)]
        if reads:
            problems.append(f"line {number} reads a file ({', '.join(reads)}): {line.strip()}")
        if helpers:
            problems.append(f"line {number} needs the sign-off helper ({', '.join(helpers)}): {line.strip()}")
    return problems


def check(root, manifest):
    if not manifest.is_file():
        print(f"manifest: FAIL no manifest at {manifest}")
        return 1
    with manifest.open(newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        print(f"manifest: FAIL {manifest} lists no file")
        return 1
    failures = 0
    for row in rows:
        path = root / row["file"]
        if not path.is_file():
            problems = ["missing"]
        elif path.stat().st_size == 0:
            problems = ["empty"]
        else:
            problems = ["checksum differs"] if digest(path) != row["sha256"] else []
            if row["kind"] == "sdc":
                problems += sdc_reads(path)
        for problem in problems:
            print(f"FAIL {row['file']} ({row['kind']}, stage {row['stage']}): {problem}")
        failures += bool(problems)
    if failures:
        print(f"manifest: FAIL {failures} of {len(rows)} listed files")
        return 1
    print(f"manifest: PASS {len(rows)} listed files present, non-empty and unchanged, no SDC reads a file")
    return 0


def parse_groups(words):
    # Read "--stage NAME [--mode MODE] FILE..." groups
    groups = []
    stage, mode = None, ""
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("--stage", "--mode"):
            if index + 1 >= len(words):
                sys.exit(f"manifest: {word} needs a value")
            if word == "--stage":
                stage, mode = words[index + 1], ""
                groups.append((stage, mode, []))
            else:
                mode = words[index + 1]
                groups[-1] = (stage, mode, groups[-1][2])
            index += 2
            continue
        if stage is None:
            sys.exit(f"manifest: {word} comes before any --stage")
        groups[-1][2].append(word)
        index += 1
    return groups


def main():
    parser = argparse.ArgumentParser(allow_abbrev=False)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--root", required=True, help="hand-off folder, which file names count from")
    parser.add_argument("--manifest", default=None, help="default ROOT/MANIFEST.csv")
    args, rest = parser.parse_known_args()
    root = Path(args.root)
    manifest = Path(args.manifest) if args.manifest else root / "MANIFEST.csv"
    if args.action == "write":
        write(root, manifest, parse_groups(rest))
    else:
        if rest:
            sys.exit(f"manifest: unexpected arguments {' '.join(rest)}")
        sys.exit(check(root, manifest))


if __name__ == "__main__":
    main()
