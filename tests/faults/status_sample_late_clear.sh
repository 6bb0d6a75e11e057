# Deliberate test bug: a status read clears the read error flag without keeping a pulse of its own cycle, and the status read sampling check must fail.
# Usage: bash PATH/tests/faults/status_sample_late_clear.sh [RTL_DIR], from the project root
set -uo pipefail

source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
work=build/checks/faults/status_late_clear
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $rtl/top/mc_dispatch.sv ]]; then
  echo "fault: no $rtl/top/mc_dispatch.sv"
  echo "fault: FAIL (not applied)"
  exit 1
fi
cp -r "$rtl" "$work/rtl"

# Let the clear win over a pulse in the sample cycle
target=$work/rtl/top/mc_dispatch.sv
line="read_error_q <= read_error_seen | (read_error_q \& !status_read);"
count=$(grep -c "$line" "$target")
if [[ $count -ne 1 ]]; then
  echo "fault: expected one update of read_error_q in mc_dispatch.sv, found $count"
  echo "fault: FAIL (not applied)"
  exit 1
fi
sed -i "s/$line/read_error_q <= (read_error_seen | read_error_q) \& !status_read;/" "$target"
echo "fault: read_error_q cleared over a pulse in the sample cycle in $target"

# Run the check, which must fail
bash "$source_root/tests/status_sample/run.sh" "$work/rtl" "$work/check"
status=$?

# Only the two steps whose pulse arrives in a sample cycle may fail
log=$work/check/dispatch.log
expected="STATUS SAMPLE FAIL: 2 errors"
if [[ $status -ne 0 ]] && grep -qs "^FAIL: beat at -1 " "$log" \
    && grep -qs "^FAIL: beat taken in the first of two reads in a row" "$log" \
    && [[ $(grep -cs "^FAIL" "$log") -eq 2 ]] && grep -qsx "$expected" "$log" \
    && grep -qsx "ERROR PULSE PASS" "$work/check/miss.log"; then
  echo "fault: PASS (the sampling check failed at the beat one cycle before the sample cycle and at two reads in a row, and only there)"
  exit 0
fi
echo "fault: FAIL (the sampling check did not fail for the lost beat alone, see $log)"
exit 1
