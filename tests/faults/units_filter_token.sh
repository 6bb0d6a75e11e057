# Deliberate test bug: the H filter takes two credits for an error token, or runs a token through all four column groups, and the filter token bench must fail on each.
# Usage: bash PATH/tests/faults/units_filter_token.sh [RTL_DIR], from the project root
set -uo pipefail

source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
work=build/checks/faults/filter_token
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $rtl/interp/mc_hfilter.sv ]]; then
  echo "fault: no $rtl/interp/mc_hfilter.sv"
  echo "fault: FAIL (not applied)"
  exit 1
fi

# Apply one edit to a copy of the RTL, run the bench and expect the token checks alone to fail
failed=0
try_fault() {
  local name=$1 line=$2 replacement=$3 expected=$4
  local copy=$work/$name
  mkdir -p "$copy"
  cp -r "$rtl" "$copy/rtl"
  local target=$copy/rtl/interp/mc_hfilter.sv
  local count
  count=$(grep -c "$line" "$target")
  if [[ $count -ne 1 ]]; then
    echo "fault: expected one '$line' in mc_hfilter.sv, found $count"
    echo "fault: $name not applied"
    failed=1
    return
  fi
  sed -i "s/$line/$replacement/" "$target"
  echo "fault: $name in $target"
  bash "$source_root/tests/units/run.sh" --rtl "$copy/rtl" --work "$copy/check" filter_token
  local status=$?
  local log=$copy/check/filter_token.log
  if [[ $status -ne 0 ]] && grep -qs "^$expected" "$log" \
      && grep -qs "^filter_token: the clean block alone, against the specification's arithmetic, gave its 16 beats" "$log"; then
    echo "fault: $name caught, while the clean block alone passed"
  else
    echo "fault: $name not caught as it should be, see $log"
    failed=1
  fi
}

# Charge a token two credits, which never come back
try_fault token_credit "row_beats = CREDIT_W'(1);" "row_beats = CREDIT_W'(2);" \
  "FAIL: after the token behind rows 0 to 6 .* with 15 of 16 credits"

# Keep the filter busy for a token's other column groups
try_fault token_columns "busy_next = (STEPS > 1) \&\& !row_err;" "busy_next = (STEPS > 1);" \
  "FAIL: rows 0 to 6 and the token answered with 3 beats, 1 of them errors"

if [[ $failed -eq 0 ]]; then
  echo "fault: PASS (the filter token bench failed on both faults)"
  exit 0
fi
echo "fault: FAIL (the filter token bench missed a fault)"
exit 1
