#!/bin/bash
# The stand-alone SDC check on damaged copies of the slice's functional SDC at SS: each must fail for its own reason.
# usage: run_cases.sh HANDOFF_DIR SLICE_SIGNOFF_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ ! -s "${1:-}/pac_slice/pac_slice_func_SS.sdc" ] || [ ! -s "${2:-}/layout/final.v" ]; then
  echo "stand-alone SDC cases: not run, for want of the hand-off set ('${1:-}') or the slice's sign-off outputs ('${2:-}')"
  exit 1
fi
handoff=$(cd "$1" && pwd)
signoff=$(cd "$2" && pwd)
work=${CASES_DIR:-$root/build/checks/handoff_sdc/cases}
rm -rf "$work"
mkdir -p "$work"
cd "$root"
passed=0
failed=0

# case name, expected exit, line that must appear, then the SDC to time in place of the one written
run() {
  local name=$1 status=$2 line=$3
  shift 3
  local output result
  output=$(python3 scripts/handoff_sdc.py --config signoff/pac_slice.toml --signoff "$signoff" --modes func --corners SS \
    --jobs 1 --out "$work/$name" "$@" 2>&1)
  result=$?
  if [ $result -eq "$status" ] && grep -q "$line" <<<"$output"; then
    passed=$((passed + 1))
    echo "as expected: $name (exit $result): $(grep -m1 "$line" <<<"$output" | cut -c1-200)"
  else
    failed=$((failed + 1))
    echo "not as expected: $name (exit $result)"
    echo "$output"
  fi
}

# The SDC as the generator writes it times as the source does. The damaged copies below start from it.
run as_written 0 "^PASS sdc:pac_slice/func/SS"
written=$work/as_written/pac_slice_func_SS.sdc

# The reference pin that sign-off picks at FF, used at SS as if one pin served every corner
fast_pin=$(grep -o -m1 'reference_pin \[get_pins {[^}]*}\]' "$handoff/pac_slice/pac_slice_func_FF.sdc")
slow_pin=$(grep -o -m1 'reference_pin \[get_pins {[^}]*}\]' "$written")
if [ -z "$fast_pin" ] || [ -z "$slow_pin" ] || [ "$fast_pin" = "$slow_pin" ]; then
  failed=$((failed + 1))
  echo "not as expected: fast_pin, no FF reference pin that differs from the one at SS"
else
  awk -v slow="$slow_pin" -v fast="$fast_pin" '{ at = index($0, slow); if (at) $0 = substr($0, 1, at - 1) fast substr($0, at + length(slow)) } 1' \
    "$written" > "$work/fast_pin.sdc"
  run fast_pin 1 "^FAIL sdc:pac_slice/func/SS: setup slack" --sdc "func/SS=$work/fast_pin.sdc"
fi

# A memory input budget 1 ps longer than the interface's, caught in the constraints as timed
# even where no worst slack moves
sed 's/^set_input_delay {\*}\$outside -max 600 \$memory_inputs$/set_input_delay {*}$outside -max 601 $memory_inputs/' "$written" > "$work/budget_moved.sdc"
run budget_moved 1 "^FAIL sdc:pac_slice/func/SS: .*constraints as timed differ, [0-9]* lines" --sdc "func/SS=$work/budget_moved.sdc"

# The source SDC itself, which still asks the helper and the environment
run source_sdc 1 "is not stand-alone: source /opt/signoff/sdc.tcl" --sdc "func/SS=constraints/pac_slice_func.sdc"

echo "stand-alone SDC cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
