#!/usr/bin/env bash
# ==============================================================================
# eco_status.sh : status ECO from release 1.0's routed top
# ==============================================================================
# Usage: eco_status.sh START_RESULTS ECO_RESULTS WORK_DIR
# Writes ECO_RESULTS/6_1_fill.odb and its SDC, which the flow's final report
# and GDS steps then read as those of any run.
set -euo pipefail

start=$1
results=$2
work=$3
threads=${NUM_CORES:-4}
platform=$FLOW_HOME/platforms/ihp-sg13g2
scripts=$(dirname "$(readlink -f "$0")")

rm -rf "${work:?}"
mkdir -p "$work" "$results"

lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
$platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $VCAT_ROOT/build/flow/views/vcat_port.lef"

run_python() {
  local log=$1
  shift
  if ! openroad -no_splash -exit -threads "$threads" -python "$@" > "$log" 2>&1; then
    tail -30 "$log"
    echo "eco_status.sh: $(basename "$log" .log) failed, see $log" >&2
    exit 1
  fi
}

# ------------------------------------------------------------------------------
# Changed nets routed alone, every other net held as special wiring
# ------------------------------------------------------------------------------
# route_and_assemble DIR [ROUND]: routes DIR/eco_nets.txt on DIR/eco_placed.def
# and writes DIR/assembled.odb. A held signal net that meets a new wire in a
# violation is routed again with the ECO's nets in the next round. The first
# rounds stop early, since their main use is the list of such nets. Clock
# nets stay held throughout, and a violation against one can outlast every
# round: the router then reports it and the sign-off DRC of the GDS decides.
# The rounds end when only such violations are left, or fail after eight.
# ROUND starts at a later round, on the lists that the earlier ones wrote.
route_and_assemble() {
  local dir=$1 first=${2:-1} round iterations added
  [ "$first" -eq 1 ] && cp "$dir/eco_nets.txt" "$dir/eco_nets_1.txt"
  for round in $(seq "$first" 8); do
    case $round in
      1 | 2) iterations=8 ;;
      3) iterations=32 ;;
      *) iterations=64 ;;
    esac
    VCAT_ECO_LEFS=$lefs VCAT_ECO_DEF=$dir/eco_placed.def VCAT_ECO_NETS=$dir/eco_nets_$round.txt \
      VCAT_ECO_ROUTED_DEF=$dir/eco_routed.def VCAT_ECO_DRC_REPORT=$dir/eco_route_drc_$round.rpt \
      VCAT_ECO_DRT_ITER=$iterations VCAT_ECO_ALLOW_VIOLATIONS=1 \
      run_python "$dir/route_$round.log" "$scripts/eco_scratch_route.py"
    grep "^eco_scratch_route:" "$dir/route_$round.log"
    cp "$dir/eco_nets_$round.txt" "$dir/eco_nets.txt"
    if ! grep -q "^violation type" "$dir/eco_route_drc_$round.rpt"; then
      break
    fi
    added=$(python3 "$scripts/eco_expand_nets.py" --nets "$dir/eco_nets_$round.txt" \
      --report "$dir/eco_route_drc_$round.rpt" --clock-nets "$dir/clock_nets.txt" \
      --out "$dir/eco_nets_$((round + 1)).txt")
    echo "$added"
    if echo "$added" | grep -q " 0 held signal nets added"; then
      echo "eco_status.sh: $(grep -c '^violation type' "$dir/eco_route_drc_$round.rpt") router violations" \
        "against held clock wires remain, see eco_route_drc_$round.rpt"
      break
    fi
    if [ "$round" -eq 8 ]; then
      echo "eco_status.sh: violations remain against held signal nets after eight rounds" >&2
      exit 1
    fi
  done
  python3 "$scripts/eco_splice.py" --patched "$dir/eco_placed.def" --routed "$dir/eco_routed.def" \
    --nets "$dir/eco_nets.txt" --out "$dir/eco_spliced.def"
  VCAT_ECO_LEFS=$lefs VCAT_ECO_PLACED=$dir/eco_placed.odb VCAT_ECO_SPLICED=$dir/eco_spliced.def \
    VCAT_ECO_NETS=$dir/eco_nets.txt VCAT_ECO_DB=$dir/assembled.odb \
    run_python "$dir/assemble.log" "$scripts/eco_assemble.py"
  grep "^eco_assemble:" "$dir/assemble.log"
}

# ------------------------------------------------------------------------------
# Netlist edit and placement, then its route
# ------------------------------------------------------------------------------
VCAT_ECO_START=$start/6_final.odb VCAT_ECO_OUT=$work VCAT_ECO_SYNTH=${VCAT_ECO_SYNTH:-$results/1_2_yosys.v} \
  run_python "$work/edit.log" "$scripts/eco_status_edit.py"
grep -q "^ECO-EDIT PASS" "$work/edit.log" || { echo "eco_status.sh: the edit did not finish" >&2; exit 1; }
grep "^eco_status_edit:\|^eco_place:" "$work/edit.log"
route_and_assemble "$work"
assembled=$work/assembled.odb

# ------------------------------------------------------------------------------
# Antenna rounds
# ------------------------------------------------------------------------------
# Each round puts a diode beside every pin that check_antennas names and
# routes those nets again. Whatever still breaks the rule after three rounds
# is reported here and judged by the sign-off antenna check.
clean=0
for round in a1 a2 a3 a4; do
  mkdir -p "$work/$round"
  VCAT_ECO_IN=$assembled VCAT_ECO_OUT=$work/$round VCAT_ECO_ROUND=$round \
    run_python "$work/$round/edit.log" "$scripts/eco_antenna_edit.py"
  grep "^eco_antenna_edit:\|^eco_place:" "$work/$round/edit.log"
  if grep -q "^ECO-ANTENNA CLEAN" "$work/$round/edit.log"; then
    clean=1
    break
  fi
  if [ "$round" = a4 ]; then
    break
  fi
  grep -q "^ECO-ANTENNA EDIT" "$work/$round/edit.log" || { echo "eco_status.sh: antenna round $round did not finish" >&2; exit 1; }
  route_and_assemble "$work/$round"
  assembled=$work/$round/assembled.odb
done
if [ "$clean" -ne 1 ]; then
  echo "eco_status.sh: antenna violations remain after three rounds, see $work/a4/antenna.rpt"
fi

cp "$assembled" "$results/6_1_fill.odb"
cp "$start/6_final.sdc" "$results/6_1_fill.sdc"
cp "$start/6_final.sdc" "$results/6_final.sdc"
