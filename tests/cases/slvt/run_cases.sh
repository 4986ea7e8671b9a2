#!/bin/bash
# The SLVT check on its own netlists: each must give its exit status and item
set -u
here=$(cd "$(dirname "$0")" && pwd)
check=$(cd "$here/../../.." && pwd)/scripts/check_slvt.py
passed=0
failed=0

# netlist, expected exit, line that must appear
while read -r netlist status line; do
  output=$(python3 "$check" "case=$here/$netlist" 2>&1)
  result=$?
  if [ $result -eq "$status" ] && grep -q "^$line" <<<"$output"; then
    passed=$((passed + 1))
    echo "as expected: $netlist (exit $result): $(grep "^$line" <<<"$output" | cut -c1-120)"
  else
    failed=$((failed + 1))
    echo "not as expected: $netlist (exit $result)"
    echo "$output"
  fi
done <<CASES
slvt_at_limit.v 0 PASS.slvt:case:.25.00%
slvt_heavy.v 1 FAIL.slvt:case:.37.50%
unknown_cell.v 1 FAIL.slvt:case:.cells.without
CASES
echo "slvt cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
