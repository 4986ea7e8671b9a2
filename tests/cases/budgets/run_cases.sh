#!/bin/bash
# The budget check on damaged inputs: each must fail for its own reason.
# usage: run_cases.sh SLICE_SIGNOFF_DIR TOP_SIGNOFF_DIR SLICE_VIEW
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ $# -ne 3 ] || [ ! -d "$1" ] || [ ! -d "$2" ] || [ ! -s "$3" ]; then
  echo "budget cases: not run, need the slice's and the top's sign-off folders and the slice's slow view"
  exit 1
fi
slice=$1 top=$2 view=$3
work=$root/build/checks/budgets/cases
rm -rf "$work"
mkdir -p "$work"
cd "$root"
passed=0
failed=0

# case name, expected exit, line that must appear, then check_budgets.py's options
run() {
  local name=$1 status=$2 line=$3
  shift 3
  local output result
  output=$(python3 scripts/check_budgets.py --slice-netlist "$slice/layout/final.v" \
    --slice-spef "$slice/parasitics/SS.spef" --top-netlist "$top/layout/final.v" \
    --top-spef "$top/parasitics/SS.spef" --slice-view "$view" --out "$work/$name" "$@" 2>&1)
  result=$?
  if [ $result -eq "$status" ] && grep -q "$line" <<<"$output"; then
    passed=$((passed + 1))
    echo "as expected: $name (exit $result): $(grep -m1 "$line" <<<"$output" | cut -c1-160)"
  else
    failed=$((failed + 1))
    echo "not as expected: $name (exit $result)"
    echo "$output" | tail -5
  fi
}

# Request fields with a 400 ps input budget, which the top's spine cannot meet
sed 's/-max 640 \[get_ports {in_mark/-max 400 [get_ports {in_mark/' constraints/pac_slice_func.sdc > "$work/tight.sdc"
grep -q -- "-max 400" "$work/tight.sdc" || { echo "budget cases: the request budget line was not found"; exit 1; }
run tight_inputs 1 "budgets: FAIL" --slice-sdc "$work/tight.sdc"

# The top as built, held to a margin that no pin group has
run wide_margin 1 "budgets: FAIL" --min-margin 2000

# A slice without its spef
run no_parasitics 1 "FAIL budgets: no file" --slice-spef "$work/missing.spef"

# A spine pin group that the slice's constraints leave without a budget
sed "s/ in_operand//g" constraints/pac_slice_func.sdc > "$work/unbudgeted.sdc"
run unbudgeted 1 "has no budget" --slice-sdc "$work/unbudgeted.sdc"

echo "budget cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
