#!/bin/bash
# Collects the hand-off views of both levels into one folder, with a checksum list.
# Usage: scripts/handoff.sh OUT_DIR
set -euo pipefail

out=$1
rm -rf "$out"
mkdir -p "$out"

missing=0
take() {
  local from=$1 to=$2
  if [[ ! -s $from ]]; then
    echo "handoff: missing $from" >&2
    missing=1
    return
  fi
  mkdir -p "$(dirname "$out/$to")"
  cp "$from" "$out/$to"
}

for level in pac_slice pac_top; do
  results=build/$level/results/asap7/$level/base
  views=build/$level/views
  signoff=build/signoff/$level
  take "$results/6_final.gds" "$level/$level.gds"
  take "$views/$level.lef" "$level/$level.lef"
  for corner in slow typ fast; do
    take "$views/${level}_$corner.lib" "$level/${level}_$corner.lib"
  done
  take "$signoff/layout/final.v" "$level/$level.v"
  for corner in SS TT FF; do
    take "$signoff/parasitics/$corner.spef" "$level/${level}_$corner.spef"
  done
  for mode in func shift; do
    take "constraints/${level}_$mode.sdc" "$level/${level}_$mode.sdc"
  done
done

if (( missing )); then
  echo "handoff: FAIL, views missing" >&2
  exit 1
fi
(cd "$out" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS)
echo "handoff: $(($(wc -l < "$out/SHA256SUMS"))) files in $out"
