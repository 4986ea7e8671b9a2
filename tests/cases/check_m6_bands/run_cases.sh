#!/bin/bash
# The M6 band check on its own inputs: the clean layout passes, each damaged one fails its item
set -u
here=$(cd "$(dirname "$0")" && pwd)
check=$(cd "$here/../../.." && pwd)/scripts/check_m6_bands.tcl
passed=0
failed=0

# layout, abstract, expected exit, item that must fail
while read -r def lef status item; do
  output=$(CHECK_DEF=$here/$def CHECK_LEF=${lef/-/} openroad -exit -no_init "$check" 2>&1)
  result=$?
  if [ $result -eq "$status" ] && { [ "$item" = - ] || grep -q "^FAIL $item:" <<<"$output"; }; then
    passed=$((passed + 1))
    echo "as expected: $def $lef (exit $result)"
  else
    failed=$((failed + 1))
    echo "not as expected: $def $lef (exit $result)"
    grep "^FAIL\|^Error" <<<"$output"
  fi
done <<CASES
clean.def - 0 -
signal_in_band.def - 1 m6_bands:signal
clean.def $here/obstruction_over_band.lef 1 m6_bands:abstract
CASES
echo "m6 band cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
