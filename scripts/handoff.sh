#!/bin/bash
# Collects the hand-off views of both levels into one folder, with a checksum list.
# Usage: scripts/handoff.sh OUT_DIR [SDC_WORK_DIR]
set -euo pipefail

out=$1
work=${2:-build/checks/handoff_sdc}
levels="pac_slice pac_top"
# HANDOFF_VARIANT=eco takes release 1.2's ECO layouts, views, configurations and sign-off runs
variant=${HANDOFF_VARIANT:-base}
suffix=
views_dir=views
if [[ $variant == eco ]]; then
  suffix=_eco
  views_dir=views_eco
fi
corners="SS TT FF"
rm -rf "$out"
mkdir -p "$out"

# Stand-alone SDCs, each timed against the source SDC as sign-off reads it. The levels run side
# by side, two sessions each.
pids=
for level in $levels; do
  mkdir -p "$work"
  python3 scripts/handoff_sdc.py --config "signoff/$level$suffix.toml" --level "$level" --signoff "build/signoff/$level$suffix" \
    --out "$work/$level" --corners $corners > "$work/$level.log" 2>&1 &
  pids="$pids $!"
done
sdc_failed=0
for pid in $pids; do wait "$pid" || sdc_failed=1; done
cat "$work"/*.log | grep -E '^(PASS|FAIL) sdc|^stand-alone SDC' || true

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

for level in $levels; do
  results=build/$level/results/asap7/$level/$variant
  views=build/$level/$views_dir
  signoff=build/signoff/$level$suffix
  take "$results/6_final.gds" "$level/$level.gds"
  take "$views/$level.lef" "$level/$level.lef"
  for corner in slow typ fast; do
    take "$views/${level}_$corner.lib" "$level/${level}_$corner.lib"
  done
  take "$signoff/layout/final.v" "$level/$level.v"
  for corner in $corners; do
    take "$signoff/parasitics/$corner.spef" "$level/${level}_$corner.spef"
  done
  for mode in func shift; do
    for corner in $corners; do
      take "$work/$level/${level}_${mode}_$corner.sdc" "$level/${level}_${mode}_$corner.sdc"
    done
  done
done

if (( sdc_failed )); then
  echo "handoff: FAIL, a stand-alone SDC does not time as its source does (see $work)" >&2
fi
if (( missing )); then
  echo "handoff: FAIL, views missing" >&2
fi
if (( missing || sdc_failed )); then
  exit 1
fi
(cd "$out" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS)
echo "handoff: $(($(wc -l < "$out/SHA256SUMS"))) files in $out"
