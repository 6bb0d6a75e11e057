#!/bin/bash
# Four-state reset check
# Usage: tests/fourstate/run.sh [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
work=build/checks/fourstate
time_limit=120
mkdir -p "$work"

# Collect sources, package first
[[ -f $rtl/common/mc_pkg.sv ]] || { echo "fourstate: no $rtl/common/mc_pkg.sv"; echo "fourstate: FAIL"; exit 1; }
common=("$rtl/common/mc_pkg.sv")
for file in "$rtl"/common/*.sv; do
  [[ $file == */mc_pkg.sv ]] || common+=("$file")
done
printf "%s\n" "${common[@]}" "$rtl"/interp/*.sv "$rtl"/top/*.sv tb/macros/*.sv tests/fourstate/tb_fourstate_top.sv > "$work/top.f"
printf "%s\n" "${common[@]}" "$rtl"/interp/*.sv tb/macros/*.sv tests/fourstate/tb_fourstate_interp.sv > "$work/interp.f"

# Run each level with readies low and high
failures=0
runs=0
for level in top interp; do
  for ready in 0 1; do
    name=${level}_ready${ready}
    log=$work/$name.log
    echo "fourstate: $name"
    timeout "$time_limit" tools/simulate.sh "$work/$level.f" "tb_fourstate_$level" 1 +ready=$ready > "$log" 2>&1
    status=$?
    grep -E "checks open|released|rises|FOURSTATE" "$log" | sed 's/^/  /'
    grep -E "FAIL .*unknown" "$log" | head -3 | sed 's/^/  /'
    runs=$((runs + 1))
    if [[ $status -eq 124 ]]; then
      echo "  timed out after $time_limit s"
      failures=$((failures + 1))
    elif [[ $status -ne 0 ]] || ! tail -n 3 "$log" | grep -q "^FOURSTATE PASS"; then
      grep -q "^FOURSTATE" "$log" || tail -n 10 "$log" | sed 's/^/  | /'
      echo "  exit status $status, see $log"
      failures=$((failures + 1))
    fi
  done
done

# Verdict
if [[ $failures -eq 0 ]]; then
  echo "fourstate: PASS ($runs runs)"
  exit 0
fi
echo "fourstate: FAIL ($failures of $runs runs)"
exit 1
