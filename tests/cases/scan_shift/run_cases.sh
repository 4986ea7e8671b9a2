#!/bin/bash
# The scan shift check on a slice netlist, on damaged copies of it and with faults of the test
# protocol: the netlist as given passes, and each case fails with the line that it names.
# usage: run_cases.sh [NETLIST], by default the routed slice's
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
netlist=$(realpath "${1:-$root/build/scan/pac_slice/final.v}")
if [ ! -f "$netlist" ]; then
  echo "scan shift cases: no netlist $netlist"
  exit 1
fi
work=$root/build/scan/cases
passed=0
failed=0

check() {
  make -C "$root" --no-print-directory scan-sim-pac_slice SCAN_DIR="$work/$1" SCAN_NETLIST_pac_slice="$2" \
    SCAN_PLUSARGS="${3:-}" 2>&1
}

# judge NAME STATUS OUTPUT EXPECTED
judge() {
  if [ "$2" -ne 0 ] && grep -qE "$4" <<<"$3" && grep -q '^SCAN SHIFT FAIL' <<<"$3"; then
    passed=$((passed + 1))
    echo "caught $1: $(grep -E "$4" <<<"$3" | head -1 | cut -c1-160)"
  else
    failed=$((failed + 1))
    echo "missed $1 (exit $2)"
    grep "^chain\|^SCAN\|^scan" <<<"$3"
  fi
}

# The netlist as given
output=$(check clean "$netlist")
if [ $? -eq 0 ]; then
  passed=$((passed + 1))
  echo "as expected: the netlist as given passes"
else
  failed=$((failed + 1))
  echo "not as expected: the netlist as given fails"
  grep "FAIL\|problem" <<<"$output"
fi

# Each damaged copy
for case in "$here"/*.py; do
  name=$(basename "$case" .py)
  expected=$(sed -n '1s/^# fails: //p' "$case")
  [ -n "$expected" ] || continue
  mkdir -p "$work/$name"
  if ! python3 "$case" "$netlist" "$work/$name/netlist.v" > "$work/$name/edit.log" 2>&1; then
    failed=$((failed + 1))
    echo "not as expected: $name could not damage the netlist"
    cat "$work/$name/edit.log"
    continue
  fi
  output=$(check "$name" "$work/$name/netlist.v")
  judge "$name" $? "$output" "$expected"
done

# Each protocol fault, on the netlist as given, with the plusargs that its case lists
for case in "$here"/*.plusargs; do
  name=$(basename "$case" .plusargs)
  expected=$(sed -n '1s/^# fails: //p' "$case")
  [ -n "$expected" ] || continue
  output=$(check "$name" "$netlist" "$(grep -v '^#' "$case" | xargs)")
  judge "$name" $? "$output" "$expected"
done
echo "scan shift cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
