# Deliberate test bug: the miss unit's tail pointer counts in binary instead of wrapping at entry 47, and the miss entry wrap bench must fail.
# Usage: bash PATH/tests/faults/units_miss_wrap_binary_tail.sh [RTL_DIR], from the project root
set -uo pipefail

source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
work=build/checks/faults/miss_wrap_binary_tail
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $rtl/top/mc_l2_miss.sv ]]; then
  echo "fault: no $rtl/top/mc_l2_miss.sv"
  echo "fault: FAIL (not applied)"
  exit 1
fi
cp -r "$rtl" "$work/rtl"

# Count the tail in binary
target=$work/rtl/top/mc_l2_miss.sv
line="tail <= next_entry(tail);"
count=$(grep -c "$line" "$target")
if [[ $count -ne 1 ]]; then
  echo "fault: expected one tail update in mc_l2_miss.sv, found $count"
  echo "fault: FAIL (not applied)"
  exit 1
fi
sed -i "s/$line/tail <= tail + 1'b1;/" "$target"
echo "fault: tail counted in binary in $target"

# Run the bench, which must fail on the full flag and on the tail past entry 47
bash "$source_root/tests/units/run.sh" --rtl "$work/rtl" --work "$work/check" miss_wrap
status=$?
log=$work/check/miss_wrap.log
if [[ $status -ne 0 ]] && grep -qs "^FAIL: full flag 0 .* with 48 entries in use" "$log" \
    && grep -qs "^FAIL: a pointer names entry 48 or above (tail 48" "$log"; then
  echo "fault: PASS (the miss entry wrap bench failed on the full flag and the tail past the last entry)"
  exit 0
fi
echo "fault: FAIL (the miss entry wrap bench did not fail as it should, see $log)"
exit 1
