#!/usr/bin/env bash
# ==============================================================================
# sram_liberty.sh : run-time copies of the SRAM timing views
# ==============================================================================
# Usage: sram_liberty.sh OUTPUT_DIR LIBERTY...
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF, which stops the resizer (RSZ-0169). The copies state
# 0.064 pF, the last load index of the A_DOUT delay tables.
set -euo pipefail

output=$1
shift
mkdir -p "$output"
for liberty in "$@"; do
  name=$(basename "$liberty")
  sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' "$liberty" > "$output/$name.tmp"
  if grep -q '6.4e-14' "$output/$name.tmp" || ! grep -q 'max_capacitance  : 0.064' "$output/$name.tmp"; then
    echo "sram_liberty.sh: $name does not have the expected A_DOUT limit" >&2
    exit 1
  fi
  mv "$output/$name.tmp" "$output/$name"
done
