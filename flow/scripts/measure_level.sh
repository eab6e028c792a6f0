#!/usr/bin/env bash
# ==============================================================================
# measure_level.sh : clock tree and floorplan figures of a routed level
# ==============================================================================
# Usage: measure_level.sh LEVEL RESULTS_DIR WORK_DIR CONFIG SDC SLOW_LIBS FAST_LIBS
set -euo pipefail

level=$1
results=$2
work=$3
config=$4
sdc=$5
slow_libs=$6
fast_libs=$7
measure=$work/measure
mkdir -p "$measure"
status=0

# Utilization, keep-outs and channels on the routed database
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/$config" WORK_HOME="$work" vars \
  > "$measure/vars.log"
vars=$(ls "$work"/objects/ihp-sg13g2/"$level"/base/vars.sh)
VCAT_DB=$results/6_final.odb VCAT_DEF=$measure/6_final.def \
  openroad -no_splash -exit flow/scripts/write_def.tcl > "$measure/write_def.log" 2>&1
python3 scripts/check_floorplan.py --level "$level" --stage routed \
  --def "$measure/6_final.def" --vars "$vars" \
  ${VCAT_ALLOW_PLAIN_FLOPS:+--allow-plain "$VCAT_ALLOW_PLAIN_FLOPS"} \
  --figures-out "$measure/figures.json" > "$measure/check_floorplan.txt" || status=1
cat "$measure/check_floorplan.txt"
rm -f "$measure/6_final.def"

# Clock skew and insertion at each corner, one corner per session
for corner in slow fast; do
  libs=$slow_libs
  if [ "$corner" = fast ]; then
    libs=$fast_libs
  fi
  VCAT_ROOT=$PWD VCAT_LEVEL=$level VCAT_CORNER=$corner VCAT_DB=$results/6_final.odb \
    VCAT_SPEF=$results/6_final.spef VCAT_SDC=$sdc VCAT_LIBS="$libs" \
    openroad -no_splash -exit -threads "${NUM_CORES:-4}" scripts/clock_tree.tcl \
    > "$measure/clock_tree_$corner.log" 2>&1 || status=1
  if ! grep -q '^clock tree:' "$measure/clock_tree_$corner.log"; then
    echo "measure_level.sh: clock tree measurement at $corner did not finish" >&2
    tail -5 "$measure/clock_tree_$corner.log" >&2
    status=1
  fi
  grep -E '^(clock|core_clk|rx_clk|tx_clk|FIGURE|FAIL)' "$measure/clock_tree_$corner.log" || true
done

exit $status
