#!/usr/bin/env bash
# ==============================================================================
# run_eco.sh : ECO script of the routed database, through the flow
# ==============================================================================
# Usage: run_eco.sh RESULTS_DIR FLOW_COMMAND...
set -euo pipefail

results=$1
shift
rm -f "$results/5_4_eco.done"
"$@" run RUN_SCRIPT="$(dirname "$(readlink -f "$0")")/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco
if [ ! -f "$results/5_4_eco.done" ]; then
  echo "run_eco.sh: the ECO did not finish, see its log 5_4_eco.log" >&2
  exit 1
fi
