# Deliberate test bug: the victim is chosen among the ways without a pending fill alone, and the queued read bench must fail.
# Usage: bash PATH/tests/faults/units_queued_read_victim.sh [RTL_DIR], from the project root
set -uo pipefail

source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
work=build/checks/faults/queued_read_victim
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $rtl/top/mc_l2_ctrl.sv ]]; then
  echo "fault: no $rtl/top/mc_l2_ctrl.sv"
  echo "fault: FAIL (not applied)"
  exit 1
fi
cp -r "$rtl" "$work/rtl"

# Let the victim take a way that a read still holds
target=$work/rtl/top/mc_l2_ctrl.sv
line="way_taken = way_busy | way_held;"
count=$(grep -c "$line" "$target")
if [[ $count -ne 1 ]]; then
  echo "fault: expected one way_taken from the held ways in mc_l2_ctrl.sv, found $count"
  echo "fault: FAIL (not applied)"
  exit 1
fi
sed -i "s/$line/way_taken = way_busy;/" "$target"
echo "fault: victim chosen among the ways without a pending fill in $target"

# Run the bench at the two delays that put line E's fill ahead of line A's read, which must both fail
delays="2 4"
bash "$source_root/tests/units/run.sh" --rtl "$work/rtl" --work "$work/check" --delays "$delays" queued_read
status=$?

# Each run must fail on line E's write into line A's way, seen by the bench and the L2's own assertion
missed=0
for delay in $delays; do
  log=$work/check/queued_read_$delay.log
  if ! grep -qs "^FAIL: line E written into line A's way before A's queued read" "$log" \
      || ! grep -qs "L2 fill overwrites a line queued for reading" "$log"; then
    echo "fault: no overwrite of line A at a delay of $delay cycles, see $log"
    missed=1
  fi
done
if [[ $status -ne 0 && $missed -eq 0 ]]; then
  echo "fault: PASS (the queued read bench failed at $delays cycles on the fill that overtakes the queued read)"
  exit 0
fi
echo "fault: FAIL (the queued read bench did not fail as it should)"
exit 1
