#!/usr/bin/env bash
# ==============================================================================
# ci_place.sh : partition through placement, with its checks
# ==============================================================================
# Runs the vcat_port flow on 4 threads, then fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro, an open
# supply, or a miss of the floorplan and scan targets.
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${FLOW_CORES:-4}
make -f flow/flow.mk FLOW_CORES="$threads" port-place

results=build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base
logs=build/flow/vcat_port/ci
mkdir -p "$logs"
libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      build/flow/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"

# Constraints of both modes and of the flow
status=0
for sdc in constraints/vcat_port_func.sdc constraints/vcat_port_shift.sdc flow/vcat_port/flow.sdc; do
  log=$logs/$(basename "$sdc" .sdc).log
  if ! VCAT_ROOT=$PWD VCAT_DB=$results/3_place.odb VCAT_SDC=$sdc VCAT_LIBS="$libs" \
      openroad -no_splash -exit -threads "$threads" flow/scripts/ci_checks.tcl > "$log" 2>&1; then
    status=1
  fi
  grep '^CHECK' "$log" || true
  if grep -E 'not found|^Error|\[ERROR' "$log"; then
    echo "CHECK FAIL $sdc: a name matches nothing or the session stopped"
    status=1
  fi
  if ! grep -q '^CHECK' "$log"; then
    echo "CHECK FAIL $sdc: no checks ran"
    tail -5 "$log"
    status=1
  fi
done

# Floorplan and scan targets
make -f flow/flow.mk FLOW_CORES="$threads" port-check || status=1

exit $status
