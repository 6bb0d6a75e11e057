#!/bin/bash
# Simulator hook for the project's own checks
# Usage: tools/simulate.sh [--gates] [--threads N] FILELIST TOP SEED [+PLUSARG...]
set -euo pipefail

gates=0
threads=4
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --gates) gates=1; shift ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
[[ $# -ge 3 ]] || { echo "usage: simulate.sh [--gates] [--threads N] FILELIST TOP SEED [+PLUSARG...]" >&2; exit 2; }

filelist=$1
top=$2
seed=$3
shift 3
for plusarg in "$@"; do
  [[ $plusarg == +* ]] || { echo "simulate.sh: $plusarg is not a plusarg" >&2; exit 2; }
done

# Take gate netlists without their timing paths and checks
options=(--timescale 1ns/1ps --threads "$threads" --build-threads "$threads")
if [[ $gates -eq 1 ]]; then
  options+=(-nospecify)
fi

exec poppy sim -f "$filelist" --top "$top" --seed "$seed" "${options[@]}" "$@"
