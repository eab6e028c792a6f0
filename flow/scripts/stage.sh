#!/usr/bin/env bash
# ==============================================================================
# stage.sh : run a flow stage when its inputs' content changed
# ==============================================================================
# Usage: stage.sh STAMP INPUT... -- COMMAND...
# The stamp holds a hash of every input file's content and of the command.
# A previous stage's stamp is an input like any other, so a change upstream
# reruns every stage after it.
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command for $stamp" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: input $input of $(basename "$stamp") is missing" >&2
    exit 1
  fi
done

hash=$(
  for input in "${inputs[@]}"; do
    printf '%s ' "$(basename "$input")"
    sha256sum < "$input"
  done
  printf '%s\n' "$*"
)
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)

name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: up to date"
  exit 0
fi

echo "stage $name: running"
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$hash" > "$stamp"
