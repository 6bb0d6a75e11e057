#!/bin/bash
# Status read sampling check
# Usage: bash PATH/tests/status_sample/run.sh [RTL_DIR [WORK_DIR]], from the project root
set -uo pipefail

# Benches and memory models from the tree that holds this script, hooks and build folder from the project root
source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
work=${2:-build/checks/status_sample}
time_limit=120
if [[ ! -x tools/simulate.sh ]]; then
  echo "status_sample: no tools/simulate.sh here, run from the project root"
  echo "status_sample: FAIL"
  exit 1
fi
mkdir -p "$work"

# Run one bench on the RTL files given, and keep its verdict
failed=0
run_bench() {
  local name=$1 top=$2 pass_line=$3 fail_line=$4
  shift 4
  local file
  for file in "$@"; do
    [[ -f $file ]] || { echo "  no $file"; failed=1; return; }
    echo "$file"
  done > "$work/$name.f"

  local log=$work/$name.log
  echo "status_sample: $top on $rtl"
  timeout "$time_limit" tools/simulate.sh "$work/$name.f" "$top" 1 > "$log" 2>&1
  local status=$?
  grep -E "^(status_sample|error_pulse|FAIL)" "$log" | sed 's/^/  /'
  if [[ $status -eq 124 ]]; then
    echo "  timed out after $time_limit s"
  elif [[ $status -eq 0 ]] && tail -n 3 "$log" | grep -q "^$pass_line"; then
    echo "  $pass_line"
    return
  else
    grep -q "^$fail_line" "$log" || tail -n 10 "$log" | sed 's/^/  | /'
    echo "  exit status $status, see $log"
  fi
  failed=1
}

# Dispatcher with error pulses around a read's sample cycle
run_bench dispatch tb_status_sample "STATUS SAMPLE PASS" "STATUS SAMPLE FAIL" \
  "$rtl/common/mc_pkg.sv" "$rtl/common/mc_check_arm.sv" "$rtl/common/mc_clock_gate.sv" \
  "$rtl/common/mc_sram_128x64.sv" "$rtl/top/mc_dispatch.sv" \
  "$source_root/tb/macros/fakeram7_128x64.sv" "$source_root/tb/macros/ICGx1_ASAP7_75t_L.sv" \
  "$source_root/tests/status_sample/tb_status_sample.sv"

# Miss unit's pulse, one cycle after each error beat taken
run_bench miss tb_error_pulse "ERROR PULSE PASS" "ERROR PULSE FAIL" \
  "$rtl/common/mc_pkg.sv" "$rtl/common/mc_check_arm.sv" "$rtl/common/mc_clock_gate.sv" "$rtl/top/mc_l2_miss.sv" \
  "$source_root/tb/macros/ICGx1_ASAP7_75t_L.sv" "$source_root/tests/status_sample/tb_error_pulse.sv"

# Verdict
if [[ $failed -eq 0 ]]; then
  echo "status_sample: PASS"
  exit 0
fi
echo "status_sample: FAIL"
exit 1
