#!/usr/bin/env bash
# ==============================================================================
# handoff.sh : hand-off views of both levels from a finished build
# ==============================================================================
# Usage: handoff.sh BUILD_ROOT OUT_DIR LOG_DIR
# VCAT_TOP_RESULTS names the top's results folder, VCAT_RCX_SLOW and
# VCAT_RCX_FAST the extraction rules and VCAT_CAP_SLOW and VCAT_CAP_FAST the
# capacitance scale of each corner.
set -euo pipefail

root=$1
out=$2
logs=$3
threads=${NUM_CORES:-3}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
views=$root/flow/views

declare -A results=(
  [vcat_port]=$root/flow/vcat_port/results/ihp-sg13g2/vcat_port/base
  [vcat_top]=${VCAT_TOP_RESULTS:-$root/flow/vcat_top/results/ihp-sg13g2/vcat_top/base}
)
declare -A rules=(
  [slow]=${VCAT_RCX_SLOW:-$platform/rcx_patterns.rules}
  [fast]=${VCAT_RCX_FAST:-$platform/rcx_patterns.rules}
)
declare -A scale=(
  [slow]=${VCAT_CAP_SLOW:-1.12}
  [fast]=${VCAT_CAP_FAST:-0.88}
)

# Timing views of each level: the flow's standard cells, the kit's SRAMs
# and, at the top, the partition's view
declare -A corner_libs=(
  [slow]="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
          $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
          $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  [fast]="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
          $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib
          $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"
)
level_libs() {
  local level=$1 corner=$2
  echo ${corner_libs[$corner]}
  if [ "$level" = vcat_top ]; then
    echo "$views/vcat_port_$corner.lib"
  fi
}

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
  echo "$corner ${rules[$corner]} ${scale[$corner]}" >> "$logs/rules.txt"
done
echo "vcat_top ${results[vcat_top]}" > "$logs/results.txt"
echo "vcat_port ${results[vcat_port]}" >> "$logs/results.txt"

# ------------------------------------------------------------------------------
# Copies of the files that sign-off reads
# ------------------------------------------------------------------------------
cp "${results[vcat_top]}/6_final.gds" "$out/gds/vcat_top.gds"
cp "${results[vcat_port]}/6_final.gds" "$out/gds/vcat_port.gds"
cp "$views/vcat_port.lef" "$out/lef/vcat_port.lef"
for corner in slow typ fast; do
  cp "$views/vcat_port_$corner.lib" "$out/lib/vcat_port_$corner.lib"
done

# ------------------------------------------------------------------------------
# Netlists and abstract
# ------------------------------------------------------------------------------
for level in vcat_port vcat_top; do
  echo "handoff.sh: $level netlists"
  VCAT_LEVEL=$level VCAT_DB=${results[$level]}/6_final.odb VCAT_HANDOFF=$out VCAT_FIGURES=$logs/$level.figures \
    run_session "$logs/${level}_netlists.log" flow/scripts/handoff_netlists.tcl
done

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# One extraction for each set of rules, then each corner's copy with its
# capacitance unit scaled. Sign-off scales the nominal rules' capacitance in
# the same way, by 1.12 at the slow corner and 0.88 at the fast one, and
# leaves resistance nominal.
for level in vcat_port vcat_top; do
  declare -A extracted=()
  for corner in slow fast; do
    nominal=${extracted[${rules[$corner]}]:-}
    if [ -z "$nominal" ]; then
      nominal=$logs/${level}_$corner.nominal.spef
      echo "handoff.sh: $level parasitics, $(basename "${rules[$corner]}")"
      VCAT_DB=${results[$level]}/6_final.odb VCAT_RCX_RULES=${rules[$corner]} VCAT_SPEF=$nominal \
        run_session "$logs/${level}_spef_$corner.log" flow/scripts/handoff_spef.tcl
      extracted[${rules[$corner]}]=$nominal
    fi
    if [ ! -s "$nominal" ] || ! grep -q -m 1 '^\*C_UNIT 1 PF$' "$nominal"; then
      echo "handoff.sh: $nominal is missing or has no *C_UNIT 1 PF line to scale" >&2
      exit 1
    fi
    sed "0,/^\*C_UNIT 1 PF$/s//*C_UNIT ${scale[$corner]} PF/" "$nominal" > "$out/spef/${level}_$corner.spef"
  done
  rm -f "${extracted[@]}"
  unset extracted
done

# ------------------------------------------------------------------------------
# Constraints, one mode and corner per session
# ------------------------------------------------------------------------------
# The committed SDC is sourced as sign-off sources it, with its helper, and
# written with every value resolved. A second session reads the written file
# alone, and both must leave the same check_setup counts and slack.
compare_figures() {
  awk '
    function key_of() { return substr($0, 1, length($0) - length($NF)) }
    NR == FNR { original[key_of()] = $NF; next }
    { key = key_of(); seen[key] = 1
      if (!(key in original)) { print "only in the written SDC: " $0; bad++; next }
      a = original[key]; b = $NF
      if (a ~ /^-?[0-9.]+$/ && b ~ /^-?[0-9.]+$/ && index(a, ".")) {
        if (a - b > 0.0005 || b - a > 0.0005) { print key ": " a " against " b; bad++ }
      } else if (a != b) { print key ": " a " against " b; bad++ }
    }
    END {
      for (key in original) if (!(key in seen)) { print "only in the original SDC: " key; bad++ }
      exit bad > 0
    }' "$1" "$2"
}

: > "$logs/sdc_compare.txt"
for level in vcat_port vcat_top; do
  for mode in func shift; do
    for corner in slow fast; do
      name=${level}_${mode}_$corner
      echo "handoff.sh: $level constraints, $mode mode, $corner corner"
      for stage in original written; do
        VCAT_STAGE=$stage VCAT_LEVEL=$level VCAT_MODE=$mode VCAT_CORNER=$corner \
          VCAT_LIBS="$(level_libs $level $corner)" VCAT_DB=${results[$level]}/6_final.odb \
          VCAT_SPEF=$out/spef/${level}_$corner.spef VCAT_SDC=constraints/${level}_$mode.sdc \
          VCAT_WRITTEN=$out/sdc/$name.sdc VCAT_FIGURES=$logs/sdc_$name.$stage \
          run_session "$logs/sdc_${name}_$stage.log" flow/scripts/handoff_sdc.tcl
      done
      if differences=$(compare_figures "$logs/sdc_$name.original" "$logs/sdc_$name.written"); then
        echo "$name same" >> "$logs/sdc_compare.txt"
      else
        echo "$name differs" >> "$logs/sdc_compare.txt"
        echo "handoff.sh: the written SDC of $name times differently:" >&2
        echo "$differences" >&2
        exit 1
      fi
    done
  done
done

# ------------------------------------------------------------------------------
# Timing model of the top, one corner per session
# ------------------------------------------------------------------------------
for corner in slow fast; do
  echo "handoff.sh: vcat_top timing model, $corner corner"
  VCAT_CORNER=$corner VCAT_LIBS="$(level_libs vcat_top $corner)" VCAT_DB=${results[vcat_top]}/6_final.odb \
    VCAT_SPEF=$out/spef/vcat_top_$corner.spef VCAT_SDC=$out/sdc/vcat_top_func_$corner.sdc \
    VCAT_MODEL=$out/lib/vcat_top_$corner.lib \
    run_session "$logs/vcat_top_model_$corner.log" flow/scripts/handoff_model.tcl
done
