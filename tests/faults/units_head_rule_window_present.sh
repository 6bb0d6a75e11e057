# Deliberate test bug: the fetch reports the window present without looking at its lines, and the head rule bench must fail.
# Usage: bash PATH/tests/faults/units_head_rule_window_present.sh [RTL_DIR], from the project root
set -uo pipefail

source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
work=build/checks/faults/head_rule_window_present
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $rtl/interp/mc_l1_ctrl.sv ]]; then
  echo "fault: no $rtl/interp/mc_l1_ctrl.sv"
  echo "fault: FAIL (not applied)"
  exit 1
fi
cp -r "$rtl" "$work/rtl"

# Drop the line state from window_present
target=$work/rtl/interp/mc_l1_ctrl.sv
line="window_present <= !start_take \&\& &(~block_window | released_lines | (line_valid \& ~line_pending));"
count=$(grep -c "$line" "$target")
if [[ $count -ne 1 ]]; then
  echo "fault: expected one update of window_present in mc_l1_ctrl.sv, found $count"
  echo "fault: FAIL (not applied)"
  exit 1
fi
sed -i "s/$line/window_present <= !start_take;/" "$target"
echo "fault: window_present without the window's lines in $target"

# Run the bench, which must fail on a row 7 read before the window is filled
bash "$source_root/tests/units/run.sh" --rtl "$work/rtl" --work "$work/check" head_rule
status=$?
log=$work/check/head_rule_150.log
if [[ $status -ne 0 ]] && grep -qs "^FAIL: block [0-9]* reads window row 7 before its window is filled" "$log"; then
  echo "fault: PASS (the head rule bench failed on a row read before its window was filled)"
  exit 0
fi
echo "fault: FAIL (the head rule bench did not fail as it should, see $log)"
exit 1
