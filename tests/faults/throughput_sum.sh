#!/usr/bin/env bash
# Deliberate accounting fault: one partition cycle counted twice, and the throughput summary must fail.
# Usage: bash tests/faults/throughput_sum.sh [WORKLOAD_LOG]
set -uo pipefail
cd "$(dirname "$0")/../.."

source_log=${1:-build/throughput/main/runs/workload_s1_l100.log}
work=build/checks/faults/throughput_sum
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $source_log ]]; then
  echo "fault: no workload log at $source_log, run bash tests/throughput/run.sh first"
  echo "fault: FAIL (not run)"
  exit 1
fi

# The log as the monitor wrote it must pass
good=$work/good/workload_s1_l100.log
mkdir -p "$(dirname "$good")"
cp "$source_log" "$good"
if ! python3 tests/throughput/summarize.py "$good" > "$work/good.txt" 2>&1; then
  tail -n 5 "$work/good.txt"
  echo "fault: FAIL (the unchanged log does not pass)"
  exit 1
fi
echo "fault: unchanged log passes"

# Count one more cycle of filtering in partition 2
bad=$work/bad/workload_s1_l100.log
mkdir -p "$(dirname "$bad")"
awk '$1 == "THRU" && $2 == "part2" && $3 == "filtering" { $4 = $4 + 1 } { print }' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "fault: FAIL (no filtering count of partition 2 to change)"
  exit 1
fi
echo "fault: partition 2 filtering raised by one cycle in $bad"

# The summary must refuse it
python3 tests/throughput/summarize.py "$bad" > "$work/bad.txt" 2>&1
status=$?
grep "^summary: FAIL" "$work/bad.txt"
if [[ $status -eq 0 ]] || ! grep -q "part2 categories sum to" "$work/bad.txt"; then
  echo "fault: FAIL (the summary accepted a category sum that does not add up)"
  exit 1
fi
echo "fault: PASS (the summary failed as it should)"
