#!/usr/bin/env python3
# Workload accounting summary

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path
from statistics import mean

LOG_NAME = re.compile(r"workload_s(\d+)_l(\d+)(?:_c(\d+))?\.log$")

# Partition categories in the monitor's priority order
PARTITION = [
    ("filtering", "H filter busy"),
    ("output_other_partition", "output held, merge on another block"),
    ("output_partner", "output held, merge waits for the partner"),
    ("output_merge", "output held, merge on this block"),
    ("rotator_window", "rotator waits for the whole window"),
    ("rotator_fill", "rotator held by an L1 fill beat"),
    ("rotator_start", "rotator starting a block"),
    ("none_arriving", "no block queued, one arriving"),
    ("none_dispatch_blocked", "no block queued, dispatcher blocked"),
    ("none_queue_full", "no block queued, completion queue full"),
    ("none_no_command", "no block queued, no command"),
    ("none_dispatching", "no block queued, dispatcher busy"),
    ("fetch_line_in_use", "fetch waits, line in use"),
    ("fetch_request_queue", "fetch waits, request queue full"),
    ("fetch_walk", "fetch walking the window"),
    ("window_partition_queue", "window line, request in partition"),
    ("window_l2_boundary", "window line, L2 boundary register"),
    ("window_miss_entry_full", "window line, waits for a miss entry"),
    ("window_axi", "window line, burst in flight"),
    ("window_replay", "window line, replay or lookup"),
    ("window_response", "window line, L2 read or response"),
    ("start_check", "window present, start check"),
]
MERGE = ["beat", "answer", "wait_first", "wait_second", "credit", "empty"]
DISPATCH = ["working", "blocked", "queue_full", "no_command"]
AXI_AR = ["transfer", "stall", "load", "limit", "empty"]
AXI_R = ["beat", "held", "idle"]


class AccountingError(Exception):
    pass


def parse_log(path):
    run = {"thru": defaultdict(dict), "figure": {}, "l2mon": {}, "verdict": None, "errors": 0}
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if line.startswith("THRU ") and len(words) == 4:
            run["thru"][words[1]][words[2]] = int(words[3])
        elif line.startswith("FIGURE ") and len(words) == 3:
            run["figure"][words[1]] = int(words[2])
        elif line.startswith("L2MON miss entries busy"):
            run["l2mon"]["entries"] = float(words[4])
        elif line.startswith("L2MON lookups_per_request"):
            run["l2mon"]["lookups"] = float(words[2])
            run["l2mon"]["tag_busy"] = float(words[4])
        elif line.startswith("BENCH PASS"):
            run["verdict"] = "PASS"
        elif line.startswith("BENCH FAIL") or line.startswith("%Error"):
            run["verdict"] = "FAIL"
            run["errors"] += 1
    return run


def check_sum(path, group, counts, names, total):
    missing = [name for name in names if name not in counts]
    if missing:
        raise AccountingError(f"{path.name}: {group} lacks {', '.join(missing)}")
    extra = [name for name in counts if name not in names]
    if extra:
        raise AccountingError(f"{path.name}: {group} has unknown categories {', '.join(extra)}")
    summed = sum(counts[name] for name in names)
    if summed != total:
        raise AccountingError(f"{path.name}: {group} categories sum to {summed}, not {total} cycles")
    if any(counts[name] < 0 for name in names):
        raise AccountingError(f"{path.name}: {group} has a negative count")


def check_run(path, run):
    if run["verdict"] != "PASS":
        raise AccountingError(f"{path.name}: the run did not end with BENCH PASS")
    thru = run["thru"]
    for key in ("interp_samples_per_kcycle", "cycles"):
        if key not in run["figure"]:
            raise AccountingError(f"{path.name}: no FIGURE {key}")
    if "core" not in thru or "fabric" not in thru:
        raise AccountingError(f"{path.name}: no THRU lines (was the monitor built in?)")
    core = thru["core"]["cycles"]
    fabric = thru["fabric"]["cycles"]
    if core != run["figure"]["cycles"]:
        raise AccountingError(f"{path.name}: monitor window of {core} cycles, bench window of {run['figure']['cycles']}")
    for index in range(4):
        group = f"part{index}"
        counts = dict(thru[group])
        cycles = counts.pop("cycles", None)
        counts.pop("rows", None)
        if cycles != core:
            raise AccountingError(f"{path.name}: {group} counted {cycles} cycles, not {core}")
        check_sum(path, group, counts, [name for name, _ in PARTITION], core)
    if "bursts" not in thru["run"] or "distinct_lines" not in thru["run"]:
        raise AccountingError(f"{path.name}: no burst and line counts of the run")
    check_sum(path, "merge", thru["merge"], MERGE, core)
    check_sum(path, "dispatch", thru["dispatch"], DISPATCH, core)
    histogram = {str(k): v for k, v in thru["mshr_histogram"].items()}
    check_sum(path, "mshr_histogram", histogram, sorted(histogram, key=int), core)
    check_sum(path, "axi_ar", thru["axi_ar"], AXI_AR, fabric)
    check_sum(path, "axi_r", thru["axi_r"], AXI_R, fabric)
    histogram = {str(k): v for k, v in thru["outstanding_histogram"].items()}
    check_sum(path, "outstanding_histogram", histogram, sorted(histogram, key=int), fabric)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def run_figures(run):
    thru = run["thru"]
    core = thru["core"]["cycles"]
    fabric = thru["fabric"]["cycles"]
    figures = {"figure": run["figure"]["interp_samples_per_kcycle"]}
    for name, _ in PARTITION:
        figures[name] = mean(share(thru[f"part{p}"][name], core) for p in range(4))
    for name in MERGE:
        figures[f"merge_{name}"] = share(thru["merge"][name], core)
    figures["merge_wait_other_ready"] = share(thru["core"]["merge_wait_other_ready"], core)
    for name in DISPATCH:
        figures[f"dispatch_{name}"] = share(thru["dispatch"][name], core)
    histogram = {int(k): v for k, v in thru["mshr_histogram"].items()}
    top = max(k for k, v in histogram.items() if v > 0) if any(histogram.values()) else 0
    figures["mshr_mean"] = thru["core"]["mshr_sum"] / core
    figures["mshr_full"] = share(thru["core"]["mshr_full"], core)
    figures["mshr_max"] = top
    for low in (16, 24, 28):
        figures[f"mshr_{low}"] = share(sum(v for k, v in histogram.items() if k >= low), core)
    figures["lookups_entries_full"] = thru["core"]["lookup_entries_full"]
    figures["lookup_set_full"] = thru["core"]["lookup_set_full"]
    figures["allocations"] = thru["core"]["allocations"]
    figures["wait_oldest"] = sum(thru["wait_oldest_sum"][str(p)] for p in range(4)) / core
    figures["wait_line"] = sum(thru["wait_line_sum"][str(p)] for p in range(4)) / core
    figures["wait_oldest_cycles"] = mean(share(thru["wait_oldest_cycles"][str(p)], core) for p in range(4))
    for name in AXI_AR:
        figures[f"ar_{name}"] = share(thru["axi_ar"][name], fabric)
    for name in AXI_R:
        figures[f"r_{name}"] = share(thru["axi_r"][name], fabric)
    outstanding = {int(k): v for k, v in thru["outstanding_histogram"].items()}
    figures["outstanding_mean"] = sum(k * v for k, v in outstanding.items()) / fabric
    figures["outstanding_32"] = share(sum(v for k, v in outstanding.items() if k >= 32), fabric)
    for low in (16, 24):
        figures[f"outstanding_{low}"] = share(sum(v for k, v in outstanding.items() if k >= low), fabric)
    figures["tag_busy"] = run["l2mon"].get("tag_busy", float("nan"))
    figures["bursts_per_line"] = thru["run"]["bursts"] / max(1, thru["run"]["distinct_lines"])
    return figures


def print_table(title, columns, rows):
    print()
    print(title)
    widths = [max(len(row[0]) for row in rows + [("",)])] + [max(8, len(c)) for c in columns]
    print("  ".join([" " * widths[0]] + [c.rjust(w) for c, w in zip(columns, widths[1:])]))
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(w) for cell, w in zip(row[1:], widths[1:])]
        print("  ".join(cells))


def main():
    parser = argparse.ArgumentParser(description="Summarize workload runs with the throughput monitor")
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()

    groups = defaultdict(list)
    failed = False
    for path in args.logs:
        match = LOG_NAME.search(path.name)
        if not match:
            print(f"summary: {path} is not named workload_sSEED_lLATENCY[_cCTUS].log")
            failed = True
            continue
        seed, latency, ctus = int(match[1]), int(match[2]), match[3]
        try:
            run = parse_log(path)
            check_run(path, run)
        except (AccountingError, KeyError, ValueError) as error:
            print(f"summary: FAIL {error}")
            failed = True
            continue
        groups[(latency, ctus or "5")].append((seed, run_figures(run)))

    if failed:
        print("summary: FAIL (accounting incomplete)")
        return 1
    columns = []
    summaries = {}
    for key in sorted(groups):
        latency, ctus = key
        runs = sorted(groups[key])
        label = f"L{latency}/{ctus}c"
        columns.append(label)
        summaries[label] = {name: mean(f[name] for _, f in runs) for name in runs[0][1]}
        seeds = " ".join(f"s{seed}={figures['figure']}" for seed, figures in runs)
        print(f"summary: latency {latency}, {ctus} CTUs: {seeds}, mean {summaries[label]['figure']:.0f}")

    def rows(names, form="{:.1f}"):
        return [(label, *[form.format(summaries[c][name]) for c in columns]) for name, label in names]

    print_table("Figure (samples per kilocycle, mean over seeds)", columns, rows([("figure", "figure")], "{:.0f}"))
    print_table("Partition cycles, % (mean of four partitions and the seeds)", columns,
                rows([(name, f"{index + 1:2d} {label}") for index, (name, label) in enumerate(PARTITION)]))
    print_table("Merge cycles, %", columns,
                rows([(f"merge_{name}", name) for name in MERGE]
                     + [("merge_wait_other_ready", "waiting while another partition has beats")]))
    print_table("Dispatcher cycles, %", columns, rows([(f"dispatch_{name}", name) for name in DISPATCH]))
    print_table("Miss entries", columns, rows([
        ("mshr_mean", "mean in use"),
        ("mshr_max", "most in use"),
        ("mshr_16", "% cycles with 16 or more"),
        ("mshr_24", "% cycles with 24 or more"),
        ("mshr_28", "% cycles with 28 or more"),
        ("mshr_full", "% cycles all busy"),
        ("allocations", "allocations"),
        ("lookups_entries_full", "lookups waiting, entries full"),
        ("lookup_set_full", "lookups waiting, set pending"),
        ("wait_line", "requests waiting on their line (mean)"),
        ("wait_oldest", "requests waiting on the oldest (mean)"),
        ("wait_oldest_cycles", "% cycles a partition has one"),
        ("tag_busy", "tag pipeline busy % (L2MON)"),
    ]))
    print_table("AXI port, % of fabric cycles", columns, rows(
        [(f"ar_{name}", f"AR {name}") for name in AXI_AR]
        + [(f"r_{name}", f"R {name}") for name in AXI_R]
        + [("outstanding_mean", "bursts outstanding (mean)"),
           ("outstanding_16", "% cycles with 16 or more"),
           ("outstanding_24", "% cycles with 24 or more"),
           ("outstanding_32", "% cycles at 32 or more")])
        + rows([("bursts_per_line", "bursts per distinct line (whole run)")], "{:.2f}"))
    print()
    print("summary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
