#!/bin/bash
# Scan shift check
# Usage: tests/scan/run.sh NETLIST TOP [NETLIST...]
set -uo pipefail
cd "$(dirname "$0")/../.."

if [[ $# -lt 2 ]]; then
  echo "usage: tests/scan/run.sh NETLIST TOP [NETLIST...]"
  echo "scan: FAIL (no netlist given)"
  exit 1
fi
first=$1
top=$2
shift 2
netlists=("$first" "$@")

kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
lef_dir=build/platform/asap7/lef
time_limit=120
work=build/checks/scan/$top-$(basename "${first%.*}")
rm -rf "$work"
mkdir -p "$work"
echo "scan: $top from ${netlists[*]}"

fail() {
  echo "scan: FAIL $top ($1)"
  exit 1
}

# Write a placed layout out as Verilog
verilog=()
for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || fail "no file $netlist"
  case $netlist in
    *.odb|*.def)
      lefs=("$lef_dir/asap7_tech_1x_201209.lef" "$lef_dir"/asap7sc7p5t_28_[LR]_1x_220121a.lef "$lef_dir"/fakeram*.lef "$lef_dir"/fakeregfile*.lef)
      [[ -f build/mc_interp/abstract/mc_interp.lef ]] && lefs+=(build/mc_interp/abstract/mc_interp.lef)
      for lef in "${lefs[@]}"; do
        [[ -f $lef ]] || fail "no $lef, run make platform"
      done
      converted=$work/$(basename "${netlist%.*}").v
      echo "scan: writing $netlist as $converted"
      tools/write_netlist.sh "$netlist" "$converted" "${lefs[@]}" > "$work/write_netlist.log" 2>&1 \
        || { tail -5 "$work/write_netlist.log"; fail "cannot read $netlist"; }
      verilog+=("$converted")
      ;;
    *)
      verilog+=("$netlist")
      ;;
  esac
done

# Trace the chains and write the testbench
arguments=()
for netlist in "${verilog[@]}"; do
  arguments+=(--netlist "$netlist")
done
python3 tests/scan/scan_bench.py "${arguments[@]}" --top "$top" --out "$work" \
  --kit-models "$kit_models" --exclude-cell ICGx1_ASAP7_75t_L --exclude-cell ICGx1_ASAP7_75t_R \
  || fail "chains not traced"

# Shift through every chain
{
  echo "$work/cells.v"
  ls tb/macros/*.sv
  echo tests/scan/clock_gate_rvt.sv
  printf "%s\n" "${verilog[@]}"
  echo "$work/tb_scan.sv"
} > "$work/files.f"
echo "scan: simulating, log in $work/simulation.log"
timeout "$time_limit" tools/simulate.sh --gates "$work/files.f" tb_scan 1 > "$work/simulation.log" 2>&1
status=$?
grep -E "^scan:|^SCAN" "$work/simulation.log" | sed 's/^/  /'
[[ $status -ne 124 ]] || fail "simulation timed out after $time_limit s"
if [[ $status -ne 0 ]] || ! grep -q "^SCAN PASS" "$work/simulation.log"; then
  grep -q "^SCAN FAIL" "$work/simulation.log" || tail -n 10 "$work/simulation.log" | sed 's/^/  | /'
  fail "simulation exit status $status"
fi

# Verdict
chains=$(python3 -c "import json, sys; print(len(json.load(open(sys.argv[1]))))" "$work/chains.json")
echo "scan: PASS $top ($chains chains)"
