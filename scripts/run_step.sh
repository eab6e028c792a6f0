#!/usr/bin/env bash
# ==============================================================================
# run_step.sh : one step of the whole sign-off, kept going on failure
# ==============================================================================
# Usage: run_step.sh STEP_DIR NAME PASS_PATTERN COMMAND...
# PASS_PATTERN is an extended regular expression that a line of the step's
# log must match, or - where the exit status alone decides. The result goes
# to STEP_DIR/NAME.result and the script itself always exits 0, so that the
# steps after a failed one still run.
set -uo pipefail

dir=$1
name=$2
pattern=$3
shift 3
log=$dir/$name.log
mkdir -p "$dir"
rm -f "$dir/$name.result"

echo "step $name: running, log $log"
"$@" > "$log" 2>&1
status=$?

last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ $status -ne 0 ]; then
  result="FAIL exit $status: $last"
elif [ "$pattern" != - ] && ! grep -Eq "$pattern" "$log"; then
  result="FAIL no line matches $pattern: $last"
else
  result=PASS
fi
echo "$result" > "$dir/$name.result"
echo "step $name: $result"
exit 0
