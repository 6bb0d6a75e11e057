#!/bin/bash
# Miss round trip of the whole design
# Usage: bash tests/units/round_trip.sh [--latencies "0 1 2 3 4"], from the project root
set -uo pipefail
cd "$(dirname "$0")/../.."

latencies="0 1 2 3 4"
while [[ $# -gt 0 ]]; do
  case $1 in
    --latencies) latencies=$2; shift 2 ;;
    *) echo "round_trip: unknown option $1"; echo "round_trip: FAIL"; exit 1 ;;
  esac
done
work=build/checks/round_trip
time_limit=300
mkdir -p "$work"

# List the macro models, the RTL, the bench and the monitor
python3 - "$work/files.f" <<'PYTHON'
import glob
import json
import sys

design = json.load(open("designs/tullow_mc.json"))
files = sorted(glob.glob("tb/macros/*.sv")) + design["files"] + design["bench"]["files"]
files += ["tests/units/round_trip_monitor.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PYTHON

# Run the L2 hit streams at each AXI latency of the bench's slave
failed=0
for latency in $latencies; do
  log=$work/l2_hits_$latency.log
  echo "round_trip: l2_hits at an AXI latency of $latency (AR to first R beat $((latency + 1)) fabric cycles)"
  timeout "$time_limit" tools/simulate.sh "$work/files.f" tb_tullow_mc 1 +test=l2_hits +axi_latency="$latency" \
    > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] && grep -q "^BENCH PASS" "$log" && grep -q "^ROUND TRIP [1-9]" "$log"; then
    grep "^ROUND TRIP" "$log" | sed 's/^/  /'
  else
    tail -n 10 "$log" | sed 's/^/  | /'
    echo "  exit status $status, see $log"
    failed=$((failed + 1))
  fi
done

# Verdict
if [[ $failed -eq 0 ]]; then
  echo "round_trip: PASS"
  exit 0
fi
echo "round_trip: FAIL ($failed runs)"
exit 1
