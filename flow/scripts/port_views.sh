#!/usr/bin/env bash
# ==============================================================================
# port_views.sh : partition views for the top, one corner per session
# ==============================================================================
# Usage: port_views.sh DATABASE SPEF VIEWS_DIR
# The views take the functional constraints, test_mode low included. With the
# test pins free, rst_n reached every register through the reset bypass, and
# the view gave it a 4.06 ns setup time that functional mode never sees.
set -euo pipefail

database=$1
spef=$2
views=$3
threads=${NUM_CORES:-4}
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
copies=$(dirname "$views")/lib

declare -A corners=(
  [slow]="$platform/sg13g2_stdcell_slow_1p08V_125C.lib $copies/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"
  [typ]="$platform/sg13g2_stdcell_typ_1p20V_25C.lib $copies/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib"
  [fast]="$platform/sg13g2_stdcell_fast_1p32V_m40C.lib $copies/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib"
)

mkdir -p "$views"
for corner in slow typ fast; do
  VCAT_CORNER=$corner VCAT_VIEWS=$views VCAT_DB=$database VCAT_SPEF=$spef VCAT_LIBS="${corners[$corner]}" \
    VCAT_SDC=constraints/vcat_port_func.sdc VCAT_ROOT=$PWD \
    openroad -no_splash -exit -threads "$threads" flow/scripts/write_views.tcl \
    > "$views/write_views_$corner.log" 2>&1 || { tail -20 "$views/write_views_$corner.log"; exit 1; }
done
