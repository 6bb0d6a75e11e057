#!/usr/bin/env python3
# Standard-cell power per interpolated sample

import argparse
import json
import sys


def figures(path, keys):
    try:
        report = json.load(open(path))
        return [float(report["figures"][key]) for key in keys]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"power-per-sample: FAIL {path}: no figure {error}")


def main():
    parser = argparse.ArgumentParser(description="Workload standard-cell power of the whole block per sample")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--clock-mhz", type=float, default=900.0)
    parser.add_argument("--at-most", type=float, help="bound in pJ per sample")
    args = parser.parse_args()

    # The top counts each partition among its macros, at the partition's view
    top_power, top_macros, samples = figures(args.top, ["power_mw", "macro_power_mw", "bench_interp_samples_per_kcycle"])
    partition_power, partition_macros = figures(args.partition, ["power_mw", "macro_power_mw"])
    top_cells = top_power - top_macros
    partition_cells = partition_power - partition_macros
    cells = top_cells + args.copies * partition_cells
    if samples <= 0 or cells <= 0:
        print(f"power-per-sample: FAIL samples {samples}, standard-cell power {cells:.3f} mW")
        return 1

    # Samples a second at the core clock
    rate = samples / 1000.0 * args.clock_mhz * 1e6
    energy_pj = cells * 1e-3 / rate * 1e12
    print(f"power-per-sample: top cells {top_cells:.3f} mW, partition cells {partition_cells:.3f} mW x {args.copies}")
    print(f"power-per-sample: total power {top_power:.2f} mW, standard cells {cells:.3f} mW, "
          f"{samples:.0f} samples per kilocycle, {energy_pj:.3f} pJ per sample")
    if args.at_most is not None:
        verdict = "PASS" if round(energy_pj, 3) <= args.at_most else "FAIL"
        print(f"power-per-sample: {verdict} {energy_pj:.3f} pJ against at most {args.at_most:g} pJ")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
