#!/bin/bash
# eqcheck of a level's placed netlist against its RTL
set -euo pipefail

level=$1
database=$(realpath "$2")
stages=$(realpath "$3")
sources=$(realpath $4)
libraries=$(realpath $5)
clocks=$6
work=$(realpath -m "$7")

# Work in the real folder, inputs one folder below
# eqcheck refuses paths through a symbolic link and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
echo "eqcheck: $level, placed netlist from $database"

# Write the reference without the scan outputs
gatesyn ref --top "$level" $(printf -- "--lib %s " $libraries) --remove-port scan_out --ignore-assertions -o in/reference.v $sources > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }

# Write the placed netlist without taps and scan outputs
# The chains end on scan_out, which the reference no longer has.
DATABASE=$database NETLIST=$work/in/placed_full.v laypnr -exit /dev/stdin > netlist.log 2>&1 <<'TCL' \
  || { tail -20 netlist.log; exit 1; }
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
TCL
python3 - in/placed_full.v in/placed.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*output\s+(\[[0-9:]+\]\s+)?scan_out;", r"\n wire \1scan_out;", text, count=1)
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
open(sys.argv[2], "w").write(text)
PY

# Write the job
library_list=$(printf "'%s', " $libraries)
clock_list=$(printf "'%s', " $clocks)
cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
$([ $(echo $clocks | wc -w) -gt 1 ] && echo 'control_rule: off')
hints: ['$stages']
budget_wall_s: 1500
threads: ${THREADS:-8}
report_json: report.json
log_file: eqcheck.log
YAML

# Prove
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "eqcheck: $level exit $status (0 is equivalent)"
exit $status
