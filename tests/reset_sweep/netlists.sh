#!/usr/bin/env bash
# Reset sweep on the netlists of both levels
# Usage: bash tests/reset_sweep/netlists.sh [CONFIG...]
#
# The sign-off command's gate-level check takes the design's own twelve bench
# runs, and the reset sweep is a thirteenth. Each level's configuration is
# copied under build/ with a design description whose bench holds the sweep
# alone, and the gate-level check runs on that copy: the synthesized and the
# routed netlist, each from three random starts and from all ones.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/checks/reset_sweep
mkdir -p "$work"
status=0

levels=("$@")
[[ ${#levels[@]} -gt 0 ]] || levels=(mc_interp tullow_mc)
for level in "${levels[@]}"; do
  echo "reset sweep: $level"

  # Write the copies
  python3 - "$level" "$work" <<'PY' || { echo "FAIL $level: copies not written"; exit 1; }
import json, re, sys
level, work = sys.argv[1], sys.argv[2]
design = json.load(open(f"designs/{level}.json"))
design["bench"]["plusargs"] = ["+test=reset_sweep"]
json.dump(design, open(f"{work}/{level}.json", "w"), indent=1)
config = open(f"signoff/{level}.toml").read()
config = config.replace(f'design = "designs/{level}.json"', f'design = "{work}/{level}.json"')
if f'design = "{work}/{level}.json"' not in config:
    sys.exit("no design line")
config = re.sub(r'(?ms)^\[\[extra_bench\]\].*?(?=^\[|\Z)', '', config)
open(f"{work}/{level}.toml", "w").write(config)
PY

  # Run the gate-level check on the copy
  log=$work/$level.log
  signoff run "$work/$level.toml" --only gatesim --out "$work/$level" > "$log" 2>&1
  grep -E "gatesim|passes from|fails" "$log" | sed "s/^/  /"
  if grep -qE "^PASS +gatesim" "$log"; then
    echo "reset sweep: PASS $level"
  else
    echo "reset sweep: FAIL $level, see $log"
    status=1
  fi
done

exit $status
