# Deliberate test bug: the fetch takes the list bit of its tag from the neighbouring queue slot, and the L1 hit bench must fail.
# Usage: bash PATH/tests/faults/units_l1_hits_list_bit.sh [RTL_DIR], from the project root
set -uo pipefail

source_root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
work=build/checks/faults/l1_hits_list_bit
rm -rf "$work"
mkdir -p "$work"
if [[ ! -f $rtl/interp/mc_l1_ctrl.sv ]]; then
  echo "fault: no $rtl/interp/mc_l1_ctrl.sv"
  echo "fault: FAIL (not applied)"
  exit 1
fi
cp -r "$rtl" "$work/rtl"

# Read the list bit from the slot beside the walked one
target=$work/rtl/interp/mc_l1_ctrl.sv
line="walk_list <= entries\[walk_ptr\[SLOT_W-1:0\]\].list;"
count=$(grep -c "$line" "$target")
if [[ $count -ne 1 ]]; then
  echo "fault: expected one capture of walk_list in mc_l1_ctrl.sv, found $count"
  echo "fault: FAIL (not applied)"
  exit 1
fi
sed -i "s/$line/walk_list <= entries[walk_ptr[SLOT_W-1:0] ^ 3'd1].list;/" "$target"
echo "fault: walk_list from the neighbouring slot in $target"

# Run the bench, which must fail on a repeated block that misses in the L1
bash "$source_root/tests/units/run.sh" --rtl "$work/rtl" --work "$work/check" l1_hits
status=$?
log=$work/check/l1_hits.log
if [[ $status -ne 0 ]] && grep -qs "^BENCH FAIL: .*: the repeat sent [0-9]* requests to the L2" "$log"; then
  echo "fault: PASS (the L1 hit bench failed on a repeated block that missed in the L1)"
  exit 0
fi
echo "fault: FAIL (the L1 hit bench did not fail as it should, see $log)"
exit 1
