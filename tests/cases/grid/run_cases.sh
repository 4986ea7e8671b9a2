#!/bin/bash
# The grid comparison on its own DEFs: each must give its exit status and line
set -u
here=$(cd "$(dirname "$0")" && pwd)
check=$(cd "$here/../../.." && pwd)/scripts/compare_special_nets.py
passed=0
failed=0

# changed DEF, expected exit, line that must appear
while read -r def status line; do
  output=$(python3 "$check" "$here/released.def" "$here/$def" 2>&1)
  result=$?
  if [ $result -eq "$status" ] && grep -q "^$line" <<<"$output"; then
    passed=$((passed + 1))
    echo "as expected: $def (exit $result): $(grep "^$line" <<<"$output" | cut -c1-120)"
  else
    failed=$((failed + 1))
    echo "not as expected: $def (exit $result)"
    echo "$output"
  fi
done <<CASES
released.def 0 PASS.grid
connected.def 0 PASS.grid
strap_gone.def 1 grid:.special.net.VDD:.1.shapes.gone
band_moved.def 1 grid:.the.BLOCKAGES.section.differs
no_grid.def 1 FAIL.grid:.*has.no.SPECIALNETS
CASES
echo "grid cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
