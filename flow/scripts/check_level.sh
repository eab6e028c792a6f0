#!/usr/bin/env bash
# ==============================================================================
# check_level.sh : floorplan and scan check of a placed level
# ==============================================================================
# Usage: check_level.sh LEVEL DATABASE WORK_DIR CONFIG
set -euo pipefail

level=$1
database=$2
work=$3
config=$4
check=$work/check
mkdir -p "$check"

make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/$config" WORK_HOME="$work" vars \
  > "$check/vars.log"
vars=$(ls "$work"/objects/ihp-sg13g2/"$level"/base/vars.sh)

VCAT_DB=$database VCAT_DEF=$check/$(basename "$database" .odb).def \
  openroad -no_splash -exit flow/scripts/write_def.tcl > "$check/write_def.log" 2>&1

python3 scripts/check_floorplan.py --level "$level" --stage placed \
  --def "$check/$(basename "$database" .odb).def" --vars "$vars" \
  --figures-out "$check/figures.json" | tee "$check/check_floorplan.txt"
