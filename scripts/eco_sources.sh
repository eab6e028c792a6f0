#!/usr/bin/env bash
# ==============================================================================
# eco_sources.sh : patched copy of the RTL and bench
# ==============================================================================
# Usage: eco_sources.sh PATCH OUT_DIR
set -euo pipefail

patch_file=$(readlink -f "$1")
out=$2

rm -rf "${out:?}"
mkdir -p "$out"
cp -r rtl tb "$out/"

# A hunk that does not apply stops the build, as does any fuzz
patch -p1 -d "$out" --no-backup-if-mismatch --fuzz=0 --reject-file=- < "$patch_file"
if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco_sources.sh: rejected hunks in $out" >&2
  exit 1
fi
echo "eco_sources.sh: $(grep -c '^+++ ' "$patch_file") files patched in $out"
