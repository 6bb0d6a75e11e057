#!/usr/bin/env bash
# Workload throughput accounting
# Usage: bash tests/throughput/run.sh [--name NAME] [--seeds "1 2"] [--latencies "4 100"] [--ctus N] [--jobs N]
set -uo pipefail
cd "$(dirname "$0")/../.."

name=main
seeds="1 2 3 4 5 6"
latencies="4 50 100 150"
ctus=
jobs=6
while [[ $# -gt 0 ]]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --latencies) latencies=$2; shift 2 ;;
    --ctus) ctus=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "throughput: unknown option $1"; exit 2 ;;
  esac
done

work=build/throughput/$name
mkdir -p "$work/runs"

# List the macro models, the RTL, the bench and the monitors
python3 - "$work/files.f" <<'EOF'
import glob
import json
import sys

design = json.load(open("designs/tullow_mc.json"))
files = sorted(glob.glob("tb/macros/*.sv")) + design["files"] + design["bench"]["files"]
files += ["tb/monitor/l2_monitor.sv", "tb/monitor/partition_monitor.sv", "tb/monitor/throughput_monitor.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF

# Build the bench unless it is newer than every source
# The C++ is compiled without optimization, which takes about a minute
# instead of ten, and a workload run then takes a few seconds.
binary=$work/obj/tb
stale=1
if [[ -x $binary ]]; then
  stale=0
  while read -r file; do
    [[ $file -nt $binary ]] && stale=1
  done < "$work/files.f"
fi
if [[ $stale -eq 1 ]]; then
  echo "throughput: building the bench with the monitors in $work/obj"
  if ! verilator --binary --timing --top-module tb_tullow_mc -Wno-fatal -j 4 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" -f "$work/files.f" -o tb \
      > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "throughput: FAIL (the bench did not build)"
    exit 1
  fi
else
  echo "throughput: bench in $work/obj is up to date"
fi

# Run every seed at every latency, a few at a time
suffix=
plusargs=
if [[ -n $ctus ]]; then
  suffix=_c$ctus
  plusargs=+ctus=$ctus
fi
for latency in $latencies; do
  for seed in $seeds; do
    echo "$seed $latency"
  done
done | xargs -P "$jobs" -n 2 sh -c '
  log='"$work"'/runs/workload_s$0_l$1'"$suffix"'.log
  '"$binary"' +test=workload +seed=$0 +axi_latency=$1 +period_ns=1.111 '"$plusargs"' > "$log" 2>&1
  echo "throughput: seed $0, latency $1: $(grep -h "^FIGURE interp" "$log" | cut -d" " -f3) $(grep -h "^BENCH" "$log" | tail -n 1)"
'
logs=()
for latency in $latencies; do
  for seed in $seeds; do
    logs+=("$work/runs/workload_s${seed}_l${latency}${suffix}.log")
  done
done

# Summarize and check the accounting
python3 tests/throughput/summarize.py "${logs[@]}" | tee "$work/summary${suffix}.txt"
exit "${PIPESTATUS[0]}"
