#!/bin/bash
# Unit benches of the L2 and the partition
# Usage: bash PATH/tests/units/run.sh [--rtl DIR] [--work DIR] [--delays "0 4"] [BENCH...], from the project root
set -uo pipefail

# Benches and memory models from the tree that holds this script, hooks and build folder from the project root
source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=rtl
work=build/checks/units
delays="0 1 2 4 8 30"
benches=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --delays) delays=$2; shift 2 ;;
    --*) echo "units: unknown option $1"; echo "units: FAIL"; exit 1 ;;
    *) benches+=("$1"); shift ;;
  esac
done
[[ ${#benches[@]} -gt 0 ]] || benches=(queued_read miss_wrap head_rule filter_token l1_hits)
time_limit=120
if [[ ! -x tools/simulate.sh ]]; then
  echo "units: no tools/simulate.sh here, run from the project root"
  echo "units: FAIL"
  exit 1
fi
mkdir -p "$work"

# Run one bench with its plusargs, and keep its verdict
failed=0
runs=0
run_bench() {
  local name=$1 top=$2 pass_line=$3 seed=$4 plusargs=$5 shown=${6:-"^[a-z_]+: "}
  local log=$work/$name.log
  runs=$((runs + 1))
  echo "units: $name ${plusargs:-(defaults)}"
  timeout "$time_limit" tools/simulate.sh "$work/$top.f" "$top" "$seed" $plusargs > "$log" 2>&1
  local status=$?
  grep -E "$shown" "$log" | sed 's/^/  /'
  grep -E "^(FAIL|ERROR)" "$log" | head -n 8 | sed 's/^/  /'
  if [[ $status -eq 124 ]]; then
    echo "  timed out after $time_limit s"
  elif [[ $status -eq 0 ]] && tail -n 3 "$log" | grep -qx "$pass_line"; then
    echo "  $pass_line"
    return
  else
    grep -qE "^[A-Z ]+ (PASS|FAIL)" "$log" || tail -n 10 "$log" | sed 's/^/  | /'
    grep -E "^[A-Z ]+ FAIL" "$log" | sed 's/^/  /'
    echo "  exit status $status, see $log"
  fi
  failed=$((failed + 1))
}

# Write a bench's file list, package first
list_files() {
  local top=$1
  shift
  local file
  for file in "$@"; do
    [[ -f $file ]] || { echo "units: no $file"; return 1; }
    echo "$file"
  done > "$work/$top.f"
}

for bench in "${benches[@]}"; do
  case $bench in
    queued_read)
      # Queued hit against a miss on its set, with the pending bursts returned at each delay after the miss
      list_files tb_queued_read "$rtl/common/mc_pkg.sv" "$rtl/common/mc_clock_gate.sv" \
        "$rtl/common/mc_rf2p_128x64.sv" "$rtl/top/mc_l2_miss.sv" "$rtl/top/mc_l2_arb.sv" "$rtl/top/mc_l2_ctrl.sv" \
        "$source_root/tb/macros/ICGx1_ASAP7_75t_L.sv" "$source_root/tb/macros/fakeregfile_128x64.sv" \
        "$source_root/tests/units/tb_queued_read.sv" || { failed=$((failed + 1)); continue; }
      for delay in $delays; do
        run_bench "queued_read_$delay" tb_queued_read "QUEUED READ PASS" 1 "+release_delay=$delay"
      done
      ;;
    miss_wrap)
      # Every miss entry in use across the pointer wrap, with fabric resets
      list_files tb_l2_miss_wrap "$rtl/common/mc_pkg.sv" "$rtl/common/mc_clock_gate.sv" "$rtl/top/mc_l2_miss.sv" \
        "$source_root/tb/macros/ICGx1_ASAP7_75t_L.sv" "$source_root/tests/units/tb_l2_miss_wrap.sv" \
        || { failed=$((failed + 1)); continue; }
      run_bench miss_wrap tb_l2_miss_wrap "MISS WRAP PASS" 1 ""
      ;;
    head_rule)
      # Blocks with error lines in and below the head, late lower tile rows
      list_files tb_head_rule "$rtl/common/mc_pkg.sv" "$rtl/common/mc_clock_gate.sv" "$rtl/interp/mc_l1_ctrl.sv" \
        "$rtl/interp/mc_rotator.sv" "$source_root/tb/macros/ICGx1_ASAP7_75t_L.sv" \
        "$source_root/tests/units/tb_head_rule.sv" || { failed=$((failed + 1)); continue; }
      shown="^head_rule: (tile|block list|window|block .* sent)"
      run_bench head_rule_150 tb_head_rule "HEAD RULE PASS" 1 "+late=150" "$shown"
      run_bench head_rule_400 tb_head_rule "HEAD RULE PASS" 2 "+late=400" "$shown"
      run_bench head_rule_400_below_first tb_head_rule "HEAD RULE PASS" 3 "+late=400 +rotate=1" "$shown"
      run_bench head_rule_400_head_first tb_head_rule "HEAD RULE PASS" 4 "+late=400 +rotate=2" "$shown"
      ;;
    filter_token)
      # Error token behind rows 0 to 6, then a clean block
      list_files tb_filter_token "$rtl/common/mc_pkg.sv" "$rtl/common/mc_clock_gate.sv" \
        "$rtl/interp/mc_hfilter.sv" "$rtl/interp/mc_vfilter.sv" "$rtl/interp/mc_out_fifo.sv" \
        "$source_root/tb/macros/ICGx1_ASAP7_75t_L.sv" "$source_root/tests/units/tb_filter_token.sv" \
        || { failed=$((failed + 1)); continue; }
      run_bench filter_token tb_filter_token "FILTER TOKEN PASS" 1 "+stall=0"
      run_bench filter_token_stalls tb_filter_token "FILTER TOKEN PASS" 2 "+stall=1"
      ;;
    l1_hits)
      # Every block twice on the whole partition: the repeat hits in the L1 and gives the same beats
      list_files tb_l1_hits "$rtl/common/mc_pkg.sv" "$rtl/common/mc_check_arm.sv" "$rtl/common/mc_clock_gate.sv" \
        "$rtl/common/mc_sram_256x64.sv" "$rtl/interp/mc_blk_queue.sv" "$rtl/interp/mc_hfilter.sv" \
        "$rtl/interp/mc_interp.sv" "$rtl/interp/mc_l1_banks.sv" "$rtl/interp/mc_l1_ctrl.sv" "$rtl/interp/mc_out_fifo.sv" \
        "$rtl/interp/mc_rotator.sv" "$rtl/interp/mc_vfilter.sv" "$source_root/tb/macros/ICGx1_ASAP7_75t_L.sv" \
        "$source_root/tb/macros/fakeram_256x64.sv" "$source_root/tests/l1_hits/tb_l1_hits.sv" \
        || { failed=$((failed + 1)); continue; }
      run_bench l1_hits tb_l1_hits "BENCH PASS" 1 "+seed=1" "^l1_hits: "
      ;;
    *)
      echo "units: no bench named $bench"
      failed=$((failed + 1))
      ;;
  esac
done

# Verdict
if [[ $failed -eq 0 && $runs -gt 0 ]]; then
  echo "units: PASS ($runs runs)"
  exit 0
fi
echo "units: FAIL ($failed of $runs runs)"
exit 1
