#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh : flat timing sessions, summary and verdict
# ==============================================================================
set -u

top_results=build/flow/vcat_top/results/ihp-sg13g2/vcat_top/base
port_results=build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base
top_netlist=$top_results/6_final.v
top_spef=$top_results/6_final.spef
port_netlist=$port_results/6_final.v
port_spef=$port_results/6_final.spef
top_estimate=
modes="func shift"
corners="slow fast"
out=build/checks/flat_timing/run

# Capacitance scale of each corner, as sign-off and the hand-off apply it
declare -A cap_scale=([slow]=1.12 [fast]=0.88)

# Two threads per session, so that runs repeat exactly
threads=2
session_limit=3600

# ------------------------------------------------------------------------------
# Stand-in inputs while the top is not routed
# ------------------------------------------------------------------------------
# The top netlist and its parasitics come from the top's clock tree database,
# with wires estimated from placement. The partition's final netlist and SPEF
# are copied only once, because a new partition run replaces them.
standin() {
  local dir=$1
  mkdir -p "$dir" || exit 1
  for file in $port_results/6_final.v $port_results/6_final.spef \
              $top_results/4_cts.odb build/flow/views/vcat_port_slow.lib; do
    if [ ! -f "$dir/$(basename "$file")" ]; then
      cp -p "$file" "$dir/" || { echo "FLAT-TIMING FAIL no $file to copy"; exit 1; }
    fi
  done
  FLAT_STANDIN=$dir openroad -no_splash -threads 2 -exit <(cat <<'END'
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
# The partition's timing view makes its pins buses in the netlist
read_liberty $::env(FLAT_STANDIN)/vcat_port_slow.lib
read_db $::env(FLAT_STANDIN)/4_cts.odb
write_verilog $::env(FLAT_STANDIN)/vcat_top_4_cts.v
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_STANDIN)/vcat_top_4_cts_estimate.spef
END
  ) || { echo "FLAT-TIMING FAIL stand-in top netlist not written"; exit 1; }
  ls -l "$dir"
  exit 0
}

if [ "${1:-}" = "--standin" ]; then
  [ $# -eq 2 ] || { echo "usage: $0 --standin DIR" >&2; exit 2; }
  standin "$2"
fi

usage() {
  echo "usage: $0 --standin DIR" >&2
  echo "       $0 [--top-netlist V] [--top-spef SPEF] [--top-estimate SPEF]" \
       "[--port-netlist V] [--port-spef SPEF] [--modes 'func shift']" \
       "[--corners 'slow fast'] [--cap-slow 1.12] [--cap-fast 0.88] [--out DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist)  top_netlist=$2 ;;
    --top-spef)     top_spef=$2 ;;
    --top-estimate) top_estimate=$2 ;;
    --port-netlist) port_netlist=$2 ;;
    --port-spef)    port_spef=$2 ;;
    --modes)        modes=$2 ;;
    --corners)      corners=$2 ;;
    --cap-slow)     cap_scale[slow]=$2 ;;
    --cap-fast)     cap_scale[fast]=$2 ;;
    --out)          out=$2 ;;
    *)              usage ;;
  esac
  [ $# -ge 2 ] || usage
  shift 2
done

fail() {
  echo "FLAT-TIMING FAIL $*"
  exit 1
}

command -v sta > /dev/null || fail "sta is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/summary.txt "$out"/clocks.txt "$out"/crossings.txt "$out"/runtime.txt "$out"/insertion.txt

# ------------------------------------------------------------------------------
# Parasitics at the sign-off RC corners
# ------------------------------------------------------------------------------
# The SPEFs are extracted with nominal rules. Each corner reads copies whose
# capacitance unit carries its scale, which leaves resistance nominal. A
# missing SPEF is passed on as it is, so that the session names it.
declare -A scaled=()
for corner in $corners; do
  scale=${cap_scale[$corner]:-}
  [[ $scale =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no capacitance scale for the corner $corner"
  mkdir -p "$out/parasitics" || fail "cannot make $out/parasitics"
  for entry in top:$top_spef estimate:$top_estimate port:$port_spef; do
    name=${entry%%:*}
    file=${entry#*:}
    scaled[${name}_$corner]=$file
    if [ -z "$file" ] || [ ! -f "$file" ]; then
      continue
    fi
    grep -q -m 1 '^\*C_UNIT 1 PF$' "$file" || fail "parasitics: $file has no *C_UNIT 1 PF line to scale"
    copy=$out/parasitics/${name}_$corner.spef
    sed "0,/^\*C_UNIT 1 PF$/s//*C_UNIT $scale PF/" "$file" > "$copy" || fail "cannot write $copy"
    scaled[${name}_$corner]=$copy
  done
done

# ------------------------------------------------------------------------------
# Sessions, one mode and corner each
# ------------------------------------------------------------------------------
# Each session holds all five netlists and SPEFs (about 2.6 GB) and runs on
# two threads, so the sessions run one after another.
# The flow may replace an input while the sessions run, which would mix two
# layouts in one summary, so every input is checked after each session
fingerprint() {
  for file in "$top_netlist" "$top_spef" $top_estimate "$port_netlist" "$port_spef" constraints/vcat_*.sdc; do
    if [ -e "$file" ]; then stat -c '%n %s %Y' "$file"; else echo "$file absent"; fi
  done
}
inputs=$(fingerprint)

problems=()
logs=()
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    mkdir -p "$session"
    logs+=("$session/session.log")
    start=$(date +%s)
    VCAT_FLAT_MODE=$mode VCAT_FLAT_CORNER=$corner VCAT_FLAT_OUT=$session \
    VCAT_FLAT_TOP_NETLIST=$top_netlist VCAT_FLAT_TOP_SPEF=${scaled[top_$corner]} \
    VCAT_FLAT_TOP_ESTIMATE=${scaled[estimate_$corner]} VCAT_FLAT_CAP_SCALE=${cap_scale[$corner]} \
    VCAT_FLAT_PORT_NETLIST=$port_netlist VCAT_FLAT_PORT_SPEF=${scaled[port_$corner]} \
      timeout $session_limit sta -no_splash -threads $threads -exit scripts/flat_timing.tcl \
      > "$session/session.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    echo "$mode $corner ${seconds} s exit $status" >> "$out/runtime.txt"
    grep "^FLAT-TIMING" "$session/session.log"
    echo "FLAT-TIMING RUNTIME mode=$mode corner=$corner seconds=$seconds exit=$status"

    # Every line of the protocol must parse, and a session must either end
    # with DONE and exit 0 or report its failure and exit 1
    parsed=$(awk -v mode="$mode" -v corner="$corner" \
                 -v summary="$out/summary.txt" -v crossings="$out/crossings.txt" \
                 -v clocks="$out/clocks.txt" -v insertion="$out/insertion.txt" '
      function shown(wns) { return wns == "none" ? "no path" : wns " ns" }
      function number(text) { return text ~ /^-?[0-9]+\.[0-9]+$/ }
      function value(field, name) {
        if (index(field, name "=") != 1) { bad = 1; return "" }
        return substr(field, length(name) + 2)
      }
      /^FLAT-TIMING / {
        bad = 0
        kind = $2
        if (kind == "FAIL" && $0 ~ / session (ends|stops) with [0-9]+ failures$/) { next }
        if (kind == "FAIL") { fails++; next }
        if (kind == "NOTE") { next }
        if (kind == "DONE" && $3 == "mode=" mode && $4 == "corner=" corner) { done++; next }
        if (kind == "FIGURE" && NF == 10) {
          check = value($5, "check"); scope = value($6, "scope"); wns = value($7, "wns")
          tns = value($8, "tns"); count = value($9, "violators"); wires = value($10, "wires")
          if (value($3, "mode") != mode || value($4, "corner") != corner) bad = 1
          if (wns !~ /^(-?[0-9]+\.[0-9]+|none)$/ || tns !~ /^-?[0-9]+\.[0-9]+$/) bad = 1
          if (!bad) {
            printf "%-6s %-5s %-9s %-10s wns %12s  tns %11s ns  violators %6d  wires %s\n", \
                   mode, corner, check, scope, shown(wns), tns, count, wires >> clocks
            next
          }
        }
        if (kind == "SUMMARY" && NF == 10) {
          if (value($3, "mode") != mode || value($4, "corner") != corner) bad = 1
          check = value($5, "check"); wns = value($6, "wns"); tns = value($7, "tns")
          count = value($8, "violators"); clock = value($9, "worst"); wires = value($10, "wires")
          if (wns !~ /^(-?[0-9]+\.[0-9]+|none)$/ || tns !~ /^-?[0-9]+\.[0-9]+$/) bad = 1
          if (!bad) {
            printf "%-6s %-5s %-9s wns %12s  tns %11s ns  violators %6d  worst %-10s wires %s\n", \
                   mode, corner, check, shown(wns), tns, count, clock, wires >> summary
            seen[check] = 1
            if (wns == "none" && !(mode == "shift" && (check == "recovery" || check == "removal"))) negative++
            if (wns != "none" && wns < 0) negative++
            next
          }
        }
        if (kind == "CROSSING" && NF == 11) {
          group = value($5, "group"); check = value($6, "check"); wns = value($7, "wns")
          tns = value($8, "tns"); count = value($9, "violators"); clock = value($10, "clock")
          wires = value($11, "wires")
          if (wns !~ /^(-?[0-9]+\.[0-9]+|none)$/ || tns !~ /^-?[0-9]+\.[0-9]+$/) bad = 1
          if (!bad) {
            printf "%-6s %-5s %-17s %-9s wns %12s  tns %11s ns  violators %6d  clock %-10s wires %s\n", \
                   mode, corner, group, check, shown(wns), tns, count, clock, wires >> crossings
            if (wns != "none" && wns < 0) negative++
            next
          }
        }
        if (kind == "INSERTION" && NF == 9) {
          if (value($3, "mode") != mode || value($4, "corner") != corner) bad = 1
          clock = value($5, "clock"); count = value($6, "sinks"); low = value($7, "min")
          mean = value($8, "mean"); high = value($9, "max")
          if (count !~ /^[0-9]+$/ || !number(low) || !number(mean) || !number(high)) bad = 1
          if (!bad) {
            spread[clock] = sprintf("sinks %6d  min %7.3f  mean %7.3f  max %7.3f ns", count, low, mean, high)
            insertions++
            next
          }
        }
        # The limits are compared again here, so that a wrong verdict in the
        # session cannot pass
        if (kind == "TARGET" && NF == 10) {
          if (value($3, "mode") != mode || value($4, "corner") != corner) bad = 1
          clock = value($5, "clock"); skew = value($6, "skew"); skew_limit = value($7, "skew_limit")
          latest = value($8, "insertion"); latest_limit = value($9, "insertion_limit"); result = value($10, "result")
          if (!number(skew) || !number(skew_limit) || !number(latest) || !number(latest_limit)) bad = 1
          if (!(clock in spread) || (result != "met" && result != "missed")) bad = 1
          if (!bad) {
            over = (skew + 0 > skew_limit + 0 || latest + 0 > latest_limit + 0)
            if (over != (result == "missed")) {
              print "unparsed line: verdict disagrees with the figures: " $0
              unparsed++
            }
            if (over) missed++
            printf "%-6s %-5s %-10s %s  skew %7.3f of %5.3f  insertion %7.3f of %5.3f ns  %s\n", \
                   mode, corner, clock, spread[clock], skew, skew_limit, latest, latest_limit, result >> insertion
            targets++
            next
          }
        }
        print "unparsed line: " $0
        unparsed++
      }
      END {
        missing = ""
        split("setup hold recovery removal", checks, " ")
        for (i = 1; i <= 4; i++) if (!(checks[i] in seen)) missing = missing " " checks[i]
        if (insertions == 0) missing = missing " insertion"
        if (targets != insertions) missing = missing " targets"
        printf "fails=%d done=%d unparsed=%d negative=%d missed=%d missing=%s\n", \
               fails, done, unparsed, negative, missed, missing
      }' "$session/session.log")
    counts=$(echo "$parsed" | tail -n 1)
    echo "$parsed" | grep "^unparsed line" | sed "s/^/FLAT-TIMING FAIL $mode $corner: /"
    eval "$(echo "$counts" | sed 's/ missing=\(.*\)$/ missing="\1"/')"

    errors=$(grep -c "^Error" "$session/session.log")
    [ "$errors" -eq 0 ] || problems+=("$mode $corner: script error: $(grep -m 1 "^Error" "$session/session.log")")
    if [ "$status" -eq 124 ]; then
      problems+=("$mode $corner: timed out after $session_limit s")
    elif [ "$fails" -gt 0 ]; then
      problems+=("$mode $corner: $fails faults, see $session/session.log")
    elif [ "$status" -ne 0 ] || [ "$done" -ne 1 ]; then
      problems+=("$mode $corner: session ended with exit $status and no verdict, see $session/session.log")
    fi
    [ "$unparsed" -eq 0 ] || problems+=("$mode $corner: $unparsed unparsed lines")
    if [ -n "${missing// /}" ] && [ "$fails" -eq 0 ]; then
      problems+=("$mode $corner: summary missing for$missing")
    fi
    [ "$negative" -eq 0 ] || problems+=("$mode $corner: $negative checks or crossings with negative or no slack")
    [ "$missed" -eq 0 ] || problems+=("$mode $corner: $missed clocks over their skew or insertion target")

    changed=$(diff <(echo "$inputs") <(fingerprint) | grep "^>" | cut -c3- | head -n 1)
    if [ -n "$changed" ]; then
      echo "FLAT-TIMING FAIL $mode $corner: input changed during the run: $changed" | tee -a "$session/session.log"
      problems+=("input changed during the run after $mode $corner: $changed")
      break 2
    fi
  done
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
rm -rf "$out/parasitics"
echo "FLAT-TIMING summary in $out/summary.txt, per clock in $out/clocks.txt, crossings in $out/crossings.txt, skew and insertion in $out/insertion.txt"
[ -f "$out/summary.txt" ] && cat "$out/summary.txt"
[ -f "$out/insertion.txt" ] && cat "$out/insertion.txt"
if [ ${#problems[@]} -gt 0 ]; then
  for problem in "${problems[@]}"; do
    echo "FLAT-TIMING FAIL $problem"
  done
  # The last line names the faults common to the sessions, such as a missing
  # top SPEF, or else the timing that failed
  faults=$(for log in "${logs[@]}"; do grep "^FLAT-TIMING FAIL" "$log"; done \
             | grep -v " session \(ends\|stops\) with [0-9]* failures$" \
             | sed 's/^FLAT-TIMING FAIL [a-z]* [a-z]*: //' | sort | uniq -c | sort -rn | sed 's/^ *[0-9]* //')
  if [ -n "$faults" ]; then
    faults=$( { echo "$faults" | grep "missing"; echo "$faults" | grep -v "missing"; } )
    echo "FLAT-TIMING FAIL $(echo "$faults" | head -n 3 | paste -sd ';' | sed 's/;/; /g')" \
         "($(echo "$faults" | wc -l) distinct faults in ${#logs[@]} sessions)"
  else
    echo "FLAT-TIMING FAIL ${problems[0]} (${#problems[@]} problems in all)"
  fi
  exit 1
fi
scales=""
for corner in $corners; do
  scales+=" $corner ${cap_scale[$corner]}"
done
echo "FLAT-TIMING PASS $(wc -l < "$out/summary.txt") checks and $(wc -l < "$out/insertion.txt") clock targets" \
     "in $modes at $corners corners, capacitance scale$scales"
