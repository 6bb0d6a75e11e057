# Deliberate test bug: read queues of eight hits, as release 3.0's change had them, and the queued read bench must fail.
# Usage: bash PATH/tests/faults/units_queued_read_depth8.sh [RTL_DIR], from the project root
set -uo pipefail

source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
work=build/checks/faults/queued_read_depth8
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $rtl/top/mc_l2_ctrl.sv ]]; then
  echo "fault: no $rtl/top/mc_l2_ctrl.sv"
  echo "fault: FAIL (not applied)"
  exit 1
fi
cp -r "$rtl" "$work/rtl"

# Deepen the read queues
target=$work/rtl/top/mc_l2_ctrl.sv
line="localparam int PORT_QUEUE_DEPTH = 4;"
count=$(grep -c "$line" "$target")
if [[ $count -ne 1 ]]; then
  echo "fault: expected one PORT_QUEUE_DEPTH of 4 in mc_l2_ctrl.sv, found $count"
  echo "fault: FAIL (not applied)"
  exit 1
fi
sed -i "s/$line/localparam int PORT_QUEUE_DEPTH = 8;/" "$target"
echo "fault: read queues of eight in $target"

# Run the bench at the two shortest delays of the design's own runs, which must both fail
delays="17 20"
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
