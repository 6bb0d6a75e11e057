# Deliberate test bug: a placed partition netlist with one scan input rewired, and one scan enable tied low.
# Usage: bash tests/faults/scan_broken_chain.sh [NETLIST.v|LAYOUT.odb|LAYOUT.def]
set -uo pipefail
cd "$(dirname "$0")/../.."

source=${1:-build/mc_interp/flow/results/asap7/mc_interp/base/3_place.odb}
work=build/checks/faults/scan
rm -rf "$work"
mkdir -p "$work"

# Take the good netlist as Verilog
if [[ $source == *.odb || $source == *.def ]]; then
  tests/scan/run.sh "$source" mc_interp > "$work/good.log" 2>&1
  netlist=build/checks/scan/mc_interp-$(basename "${source%.*}")/$(basename "${source%.*}").v
else
  netlist=$source
fi
[[ -f $netlist ]] || { echo "fault: no netlist $netlist"; echo "fault: FAIL (not applied)"; exit 1; }

failures=0
for pin in SI SE; do
  broken=$work/mc_interp_${pin,,}.v
  python3 tests/faults/scan_rewire.py "$netlist" "$broken" --pin $pin || { echo "fault: FAIL (not applied)"; exit 1; }
  if tests/scan/run.sh "$broken" mc_interp; then
    echo "fault: the scan check passed a netlist with $pin miswired"
    failures=$((failures + 1))
  else
    echo "fault: the scan check failed on $pin miswired, as it should"
  fi
done

if [[ $failures -eq 0 ]]; then
  echo "fault: PASS (both broken netlists failed the scan check)"
  exit 0
fi
echo "fault: FAIL"
exit 1
