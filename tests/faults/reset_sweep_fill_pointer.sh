#!/usr/bin/env bash
# Deliberate design fault: the fill FIFO's write pointer resets from the fabric pin alone, and reset_sweep must fail.
# Usage: bash tests/faults/reset_sweep_fill_pointer.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/faults/fill_pointer
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Reset the write pointer from fabric_rst_n instead of the bridge reset
fifo=$work/rtl/top/mc_axi_fill_fifo.sv
master=$work/rtl/top/mc_axi_rd.sv
count=$(sed -n '/u_write_pointer_rst (/,/);/p' "$fifo" | grep -c "rst_n(fabric_bridge_rst_n)")
if [[ $count -ne 1 ]]; then
  echo "fault: expected one bridge reset on the fill FIFO's write pointer, found $count"
  echo "fault: FAIL (not applied)"
  exit 1
fi
sed -i '/u_write_pointer_rst (/,/);/ s/rst_n(fabric_bridge_rst_n)/rst_n(fabric_rst_n)/' "$fifo"
sed -i 's/^\(  input  logic         fabric_bridge_rst_n,\)$/\1\n  input  logic         fabric_rst_n,/' "$fifo"
sed -i '/) u_fill_fifo (/a\    .fabric_rst_n(fabric_rst_n),' "$master"
if ! grep -q "input  logic         fabric_rst_n," "$fifo" || ! grep -q "^    .fabric_rst_n(fabric_rst_n),$" "$master"; then
  echo "fault: FAIL (the fabric reset did not reach the fill FIFO)"
  exit 1
fi
echo "fault: fill FIFO write pointer reset from fabric_rst_n alone in $fifo"

# List the copy's RTL, the macro models and the bench
python3 - "$work" <<'EOF'
import glob
import json
import sys

work = sys.argv[1]
design = json.load(open("designs/tullow_mc.json"))
files = sorted(glob.glob("tb/macros/*.sv"))
files += [f"{work}/{name}" if name.startswith("rtl/") else name for name in design["files"] + design["bench"]["files"]]
open(f"{work}/files.f", "w").write("\n".join(files) + "\n")
EOF

# Build the bench without the RTL's assertions, so that the bench's own checks must find the fault as on a
# netlist, and without optimization, which compiles in about a minute instead of ten
echo "fault: building the bench on the copy"
if ! verilator --binary --timing --top-module tb_tullow_mc -Wno-fatal -Wno-lint -Wno-style -j 4 --no-assert \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" -f "$work/files.f" -o tb \
    > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "fault: FAIL (the bench did not build)"
  exit 1
fi

# The run must report the fault
echo "fault: running +test=reset_sweep"
"$work/obj/tb" +test=reset_sweep +period_ns=1.111 > "$work/reset_sweep.log" 2>&1
grep -m 12 -E "BENCH FAIL|%Error|Assertion" "$work/reset_sweep.log"
if [[ "$(grep -E "^BENCH (PASS|FAIL)" "$work/reset_sweep.log" | tail -n 1)" == "BENCH PASS" ]] \
    && ! grep -qE "BENCH FAIL|%Error|Assertion" "$work/reset_sweep.log"; then
  echo "fault: FAIL (reset_sweep passed a fill FIFO whose write pointer ignores the core reset)"
  exit 1
fi
echo "fault: PASS (reset_sweep failed as it should)"
