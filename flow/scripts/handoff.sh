#!/usr/bin/env bash
# ==============================================================================
# handoff.sh : hand-off views of both levels from a finished build
# ==============================================================================
# Usage: handoff.sh BUILD_ROOT OUT_DIR LOG_DIR
# VCAT_RCX_SLOW and VCAT_RCX_FAST name the extraction rules of each corner.
set -euo pipefail

root=$1
out=$2
logs=$3
threads=${NUM_CORES:-4}
platform=$FLOW_HOME/platforms/ihp-sg13g2
views=$root/flow/views

declare -A results=(
  [vcat_port]=$root/flow/vcat_port/results/ihp-sg13g2/vcat_port/base
  [vcat_top]=$root/flow/vcat_top/results/ihp-sg13g2/vcat_top/base
)
declare -A liberty=(
  [slow]=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  [fast]=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
)
declare -A rules=(
  [slow]=${VCAT_RCX_SLOW:-$platform/rcx_patterns.rules}
  [fast]=${VCAT_RCX_FAST:-$platform/rcx_patterns.rules}
)

run_session() {
  local log=$1
  shift
  if ! openroad -no_splash -exit -threads "$threads" "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "handoff.sh: session failed, see $log" >&2
    exit 1
  fi
}

rm -rf "${out:?}" "${logs:?}"
mkdir -p "$out"/gds "$out"/lef "$out"/lib "$out"/verilog "$out"/spef "$out"/sdc "$logs"
for corner in slow fast; do
  echo "$corner ${rules[$corner]}" >> "$logs/rules.txt"
done

# ------------------------------------------------------------------------------
# Copies of the files that sign-off reads
# ------------------------------------------------------------------------------
cp "${results[vcat_top]}/6_final.gds" "$out/gds/vcat_top.gds"
cp "${results[vcat_port]}/6_final.gds" "$out/gds/vcat_port.gds"
cp "$views/vcat_port.lef" "$out/lef/vcat_port.lef"
for corner in slow typ fast; do
  cp "$views/vcat_port_$corner.lib" "$out/lib/vcat_port_$corner.lib"
done
for level in vcat_port vcat_top; do
  for mode in func shift; do
    cp "constraints/${level}_$mode.sdc" "$out/sdc/${level}_$mode.sdc"
  done
done

# ------------------------------------------------------------------------------
# Netlists and abstract, then parasitics one corner per session
# ------------------------------------------------------------------------------
for level in vcat_port vcat_top; do
  database=${results[$level]}/6_final.odb
  echo "handoff.sh: $level netlists"
  VCAT_LEVEL=$level VCAT_DB=$database VCAT_HANDOFF=$out VCAT_FIGURES=$logs/$level.figures \
    run_session "$logs/${level}_netlists.log" flow/scripts/handoff_netlists.tcl
  for corner in slow fast; do
    echo "handoff.sh: $level parasitics, $corner corner, $(basename "${rules[$corner]}")"
    VCAT_DB=$database VCAT_CORNER=$corner VCAT_LIBERTY=${liberty[$corner]} VCAT_RCX_RULES=${rules[$corner]} \
      VCAT_SPEF=$out/spef/${level}_$corner.spef \
      run_session "$logs/${level}_spef_$corner.log" flow/scripts/handoff_spef.tcl
  done
done
