#!/usr/bin/env bash
# Hand-off SDC against sign-off's port slack
set -uo pipefail

if [ $# -ne 6 ]; then
  echo "usage: $0 LEVEL LAYOUT PARASITICS SIGNOFF_OUT SDC_FOLDER REPORT_FOLDER" >&2
  echo "  LAYOUT is the level's .odb (or .def with LEFS set), PARASITICS a folder with" >&2
  echo "  LEVEL_CORNER.spef or sign-off's own CORNER.spef, SIGNOFF_OUT the level's sign-off" >&2
  echo "  out folder; CORNER_LIBS_SLOW and CORNER_LIBS_FAST name each corner's libraries" >&2
  exit 2
fi
level=$1
layout=$2
parasitics=$3
signoff=$4
sdc_folder=$5
reports=$6
corners=${COMPARE_CORNERS:-slow fast}
pnr=${PNR_EXE:?PNR_EXE names the layout tool}

# Check the inputs
for path in "$layout" "$parasitics" "$signoff/timing" "$sdc_folder"; do
  if [ ! -e "$path" ]; then
    echo "compare: FAIL $path is missing"
    exit 1
  fi
done
mkdir -p "$reports"

# Time each mode and corner that sign-off timed
items=()
failed=0
for mode_folder in "$signoff"/timing/*/; do
  mode=$(basename "$mode_folder")
  for corner in $corners; do

    # Find sign-off's name of the corner, for its own parasitics
    name=""
    for script in "$mode_folder"*/sta.tcl; do
      if grep -q "\"SIGNOFF_ROLE\" \"$corner\"" "$script" 2>/dev/null; then
        name=$(basename "$(dirname "$script")")
      fi
    done
    if [ -z "$name" ]; then
      echo "compare: FAIL sign-off timed $mode at no $corner corner in $signoff"
      failed=1
      continue
    fi

    # Take the level's own extraction, or else sign-off's
    spef="$parasitics/${level}_$corner.spef"
    if [ ! -f "$spef" ]; then
      spef="$parasitics/$name.spef"
    fi
    sdc="$sdc_folder/$level.$mode.$corner.sdc"
    libraries_variable="CORNER_LIBS_${corner^^}"
    libraries=${!libraries_variable:-}
    for file in "$spef" "$sdc"; do
      if [ ! -f "$file" ]; then
        echo "compare: FAIL $file is missing"
        failed=1
        continue 2
      fi
    done
    if [ -z "$libraries" ]; then
      echo "compare: FAIL $libraries_variable names no library"
      failed=1
      continue
    fi

    # Write the port slack of the delivered SDC
    report="$reports/$level.$mode.$corner.txt"
    rm -f "$report"
    echo "compare: $level $mode at $corner ($name), $(basename "$sdc") with $(basename "$spef")"
    if ! CORNER_LIBS="$libraries" LAYOUT="$layout" SPEF="$spef" SDC="$sdc" REPORT="$report" \
        "$pnr" -exit -threads "${THREADS:-4}" scripts/port_slack.tcl > "${report%.txt}.log" 2>&1; then
      tail -20 "${report%.txt}.log"
      echo "compare: FAIL the timing session of $level $mode at $corner ended with an error"
      failed=1
      continue
    fi
    items+=("$mode:$corner:$report")
  done
done

# Compare every port with sign-off's
if [ ${#items[@]} -eq 0 ]; then
  echo "compare: FAIL no mode and corner was timed"
  exit 1
fi
python3 scripts/compare_port_slack.py --signoff "$signoff" "${items[@]}" | tee "$reports/$level.compare.txt"
status=${PIPESTATUS[0]}
if [ "$failed" -ne 0 ] || [ "$status" -ne 0 ]; then
  echo "compare: FAIL $level"
  exit 1
fi
echo "compare: PASS $level, every port within the tolerance in every mode at $corners"
