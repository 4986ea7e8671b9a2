#!/bin/bash
# Runs the floorplan check on every damaged case; each must fail on its own item.
# usage: run_cases.sh FLOORPLAN_DEF PLACED_DEF
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
passed=0
failed=0
for case in "$here"/*.tcl; do
  read -r stage item <<<"$(sed -n '1s/^# stage: \([a-z]*\), fails: \(.*\)$/\1 \2/p' "$case")"
  def=$([ "$stage" = floorplan ] && echo "$1" || echo "$2")
  output=$(CHECK_STAGE=$stage CHECK_DEF=$def CHECK_CASE=$case openroad -exit -no_init "$root/scripts/check_floorplan.tcl" 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $item:" <<<"$output"; then
    passed=$((passed + 1))
    echo "caught $(basename "$case"): $(grep "^FAIL $item:" <<<"$output" | cut -c1-150)"
  else
    failed=$((failed + 1))
    echo "missed $(basename "$case") (exit $status)"
    grep "^FAIL\|^Error" <<<"$output"
  fi
done
echo "floorplan cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
