# Deliberate test bug: the l1_lru run reads no newer regions, so the L2 keeps region 2, and the run must fail.
# Usage: bash tests/faults/l1_lru_region_kept.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/faults/l1_lru
rm -rf "$work"
mkdir -p "$work"

# List the RTL, package first, then the macro models and the bench
{
  echo rtl/common/mc_pkg.sv
  ls rtl/common/*.sv | grep -v "/mc_pkg.sv$"
  ls rtl/interp/*.sv rtl/top/*.sv tb/macros/*.sv
  printf "%s\n" tb/tb_pkg.sv tb/tb_axi_slave.sv tb/tb_protocol.sv tb/tb_tullow_mc.sv
} > "$work/files.f"

# Run l1_lru without the region reads that push region 2 out of the L2
echo "fault: l1_lru with +newer_regions=0"
timeout 600 tools/simulate.sh --threads 2 "$work/files.f" tb_tullow_mc 1 +test=l1_lru +period_ns=1.111 \
  +newer_regions=0 > "$work/run.log" 2>&1
status=$?
grep -E "^l1_lru:|^BENCH" "$work/run.log" | sed 's/^/  /'
if [[ $status -eq 124 ]]; then
  echo "fault: FAIL (the run timed out, see $work/run.log)"
  exit 1
fi

# The run must end in BENCH FAIL, and on the lost-line check
if ! grep -q "^BENCH FAIL: [0-9]* errors" "$work/run.log"; then
  echo "fault: FAIL (l1_lru did not fail with the L2 holding region 2, see $work/run.log)"
  exit 1
fi
if ! grep -q "the L2 lost no line of region 2" "$work/run.log"; then
  echo "fault: FAIL (l1_lru failed, but not on the lost-line check, see $work/run.log)"
  exit 1
fi
echo "fault: PASS (l1_lru failed because the L2 lost no line of region 2)"
