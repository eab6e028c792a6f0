#!/usr/bin/env bash
# ==============================================================================
# handoff_check.sh : hand-off views timed in bare sta sessions
# ==============================================================================
set -u

handoff=build/handoff
out=build/handoff_check/run
levels="vcat_port vcat_top"
modes="func shift"
corners="slow fast"
stdcell_dir=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib
sram_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
threads=2
session_limit=3600

usage() {
  echo "usage: $0 [--handoff DIR] [--out DIR] [--levels 'vcat_port vcat_top'] [--modes 'func shift']" \
       "[--corners 'slow fast'] [--stdcell-dir DIR] [--sram-dir DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --handoff)     handoff=$2 ;;
    --out)         out=$2 ;;
    --levels)      levels=$2 ;;
    --modes)       modes=$2 ;;
    --corners)     corners=$2 ;;
    --stdcell-dir) stdcell_dir=$2 ;;
    --sram-dir)    sram_dir=$2 ;;
    *)             usage ;;
  esac
  shift 2
done

fail() {
  echo "HANDOFF-CHECK FAIL $*"
  exit 1
}

command -v sta > /dev/null || fail "sta is not installed"
[ -d "$handoff" ] || fail "no hand-off folder $handoff"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/slack.txt"

declare -A stdcell=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A sram=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)

# ------------------------------------------------------------------------------
# Sessions, one level, mode and corner each
# ------------------------------------------------------------------------------
problems=()
sessions=0
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      [ -n "${stdcell[$corner]:-}" ] || fail "corner $corner is neither slow nor fast"
      libs="$stdcell_dir/sg13g2_stdcell_${stdcell[$corner]}.lib"
      for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
        libs="$libs $sram_dir/${macro}_${sram[$corner]}.lib"
      done
      if [ "$level" = vcat_top ]; then
        libs="$libs $handoff/lib/vcat_port_$corner.lib"
      fi
      session=$out/${level}_${mode}_$corner
      mkdir -p "$session"
      sessions=$((sessions + 1))

      VCAT_CHECK_LEVEL=$level VCAT_CHECK_MODE=$mode VCAT_CHECK_CORNER=$corner VCAT_CHECK_OUT=$session \
      VCAT_CHECK_LIBS=$libs VCAT_CHECK_NETLIST=$handoff/verilog/$level.v \
      VCAT_CHECK_SPEF=$handoff/spef/${level}_$corner.spef VCAT_CHECK_SDC=$handoff/sdc/${level}_${mode}_$corner.sdc \
        timeout $session_limit sta -no_splash -threads $threads -exit scripts/handoff_check.tcl \
        > "$session/session.log" 2>&1
      status=$?
      grep "^HANDOFF-CHECK" "$session/session.log"

      # A session passes only with exit 0, one DONE line, one SLACK line and
      # no FAIL line. Anything else that it printed in the protocol is an error.
      done_lines=$(grep -c "^HANDOFF-CHECK DONE level=$level mode=$mode corner=$corner$" "$session/session.log")
      slack=$(grep "^HANDOFF-CHECK SLACK level=$level mode=$mode corner=$corner " "$session/session.log")
      fails=$(grep -c "^HANDOFF-CHECK FAIL" "$session/session.log")
      other=$(grep "^HANDOFF-CHECK" "$session/session.log" | grep -v -c -E "^HANDOFF-CHECK (DONE|SLACK|FAIL) ")
      errors=$(grep -c "^Error" "$session/session.log")
      if [ "$status" -eq 124 ]; then
        problems+=("$level $mode $corner: timed out after $session_limit s")
      elif [ "$status" -ne 0 ] || [ "$fails" -gt 0 ] || [ "$done_lines" -ne 1 ] || [ "$errors" -gt 0 ]; then
        problems+=("$level $mode $corner: exit $status, $fails failures, see $session/session.log")
      fi
      [ "$other" -eq 0 ] || problems+=("$level $mode $corner: $other unparsed protocol lines")

      if [[ $slack =~ setup=(-?[0-9]+\.[0-9]+|none)\ hold=(-?[0-9]+\.[0-9]+|none) ]]; then
        printf "%-10s %-6s %-5s setup %8s ns  hold %8s ns\n" "$level" "$mode" "$corner" \
          "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" >> "$out/slack.txt"
      else
        problems+=("$level $mode $corner: no slack line")
      fi
    done
  done
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
[ -f "$out/slack.txt" ] && cat "$out/slack.txt"
if [ ${#problems[@]} -gt 0 ]; then
  for problem in "${problems[@]}"; do
    echo "HANDOFF-CHECK FAIL $problem"
  done
  echo "HANDOFF-CHECK FAIL ${#problems[@]} problems in $sessions sessions"
  exit 1
fi
echo "HANDOFF-CHECK PASS $sessions sessions of $handoff"
exit 0
