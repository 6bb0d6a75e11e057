#!/bin/bash
# Layout to Verilog netlist
# Usage: tools/write_netlist.sh LAYOUT.odb|LAYOUT.def NETLIST.v [LEF...]
set -euo pipefail

[[ $# -ge 2 ]] || { echo "usage: write_netlist.sh LAYOUT.odb|LAYOUT.def NETLIST.v [LEF...]" >&2; exit 2; }
layout=$1
netlist=$2
shift 2

# Read the database, or the DEF over its LEF views
case $layout in
  *.odb) read="read_db {$layout}" ;;
  *.def)
    read=""
    for lef in "$@"; do
      read+="read_lef {$lef}"$'\n'
    done
    read+="read_def {$layout}"
    ;;
  *) echo "write_netlist.sh: $layout is neither .odb nor .def" >&2; exit 2 ;;
esac

laypnr -exit /dev/stdin <<TCL
$read
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} {$netlist}
TCL
