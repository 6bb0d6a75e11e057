# Deliberate test bug: the merge's output valid register loses its reset, and the four-state check must fail.
# Usage: bash tests/faults/fourstate_merge_valid.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/faults/merge_valid
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Drop the reset of pred_valid_q
target=$work/rtl/top/mc_merge.sv
count=$(grep -c "pred_valid_q <= 1'b0;" "$target")
if [[ $count -ne 1 ]]; then
  echo "fault: expected one reset of pred_valid_q in mc_merge.sv, found $count"
  echo "fault: FAIL (not applied)"
  exit 1
fi
sed -i "/pred_valid_q <= 1'b0;/d" "$target"
echo "fault: reset of pred_valid_q removed in $target"

# The check must report the fault
if tests/fourstate/run.sh "$work/rtl"; then
  echo "fault: FAIL (the four-state check passed a design with an unreset valid)"
  exit 1
fi
echo "fault: PASS (the four-state check failed as it should)"
