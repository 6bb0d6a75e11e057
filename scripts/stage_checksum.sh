#!/usr/bin/env bash
# Stage input checksum
set -uo pipefail

sum=$1
shift

# Checksum the inputs, leaving out a product not built yet
mkdir -p "$(dirname "$sum")"
sha256sum "$@" > "$sum.new" 2> /dev/null

# Replace the file only when a checksum differs
# A new checksum file takes the date of its newest input, so that stages
# built before the file existed are judged by their dates once.
if [ ! -f "$sum" ]; then
  mv "$sum.new" "$sum"
  newest=$(ls -t "$@" 2> /dev/null | head -1)
  if [ -n "$newest" ]; then
    touch -r "$newest" "$sum"
  fi
elif cmp -s "$sum.new" "$sum"; then
  rm "$sum.new"
else
  mv "$sum.new" "$sum"
  echo "inputs changed: $(basename "$sum" .sha256)"
fi
