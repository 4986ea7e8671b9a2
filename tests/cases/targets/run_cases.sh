#!/bin/bash
# The targets check on small hand-written inputs: each damaged input must fail its own item.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/checks/targets/cases
mkdir -p "$work"
passed=0
failed=0

# Damaged copies of the netlists
sed 's/\[319:0\] req_data/[318:0] req_data/' "$here/top.v" > "$work/top_narrow.v"
grep -v 'u_slice7' "$here/top.v" > "$work/top_seven.v"
grep -v 'g_quarter\[3\]' "$here/slice.v" > "$work/slice_three_quarters.v"

# case, expected exit, line that must appear, then the inputs that differ from the good set
while read -r name status line changes; do
  declare -A input=([slice-netlist]=$here/slice.v [top-netlist]=$here/top.v [top-synth]=$here/top.v
    [package]=$here/pkg_depth_16.sv [bumps]=$here/bumps.toml
    [slice-report]=$here/slice_report.json [top-report]=$here/top_report.json)
  for change in $changes; do
    [ "$change" = - ] || input[${change%%=*}]=$(eval echo "${change#*=}")
  done
  options=()
  for key in "${!input[@]}"; do options+=("--$key" "${input[$key]}"); done
  output=$(cd "$root" && python3 scripts/check_targets.py "${options[@]}" 2>&1)
  result=$?
  if [ $result -eq "$status" ] && grep -q "^$line" <<<"$output"; then
    passed=$((passed + 1))
    echo "as expected: $name (exit $result): $(grep -m1 "^$line" <<<"$output" | cut -c1-130)"
  else
    failed=$((failed + 1))
    echo "not as expected: $name (exit $result)"
    echo "$output"
  fi
  unset input
done <<'CASES'
good 0 targets:.5.passed,.0.failed -
narrow_port 1 FAIL.targets:ports:.*req_data.319 top-synth=$work/top_narrow.v
seven_slices 1 FAIL.targets:macros:.42.SRAMs top-netlist=$work/top_seven.v
three_quarters 1 FAIL.targets:macros:.*4.fakeram_256x128 slice-netlist=$work/slice_three_quarters.v
deep_table 1 FAIL.targets:fwd_depth:.FWD_DEPTH.64 package=$here/pkg_depth_64.sv
same_net_bumps 1 FAIL.targets:bumps:.*3.neighbours.on.the.same.net bumps=$here/bumps_same_net.toml
wide_bumps 1 FAIL.targets:bumps:.*pitches.off bumps=$here/bumps_wide.toml
high_drop 1 FAIL.targets:ir_drop:.*3.125% top-report=$here/top_report_high.json
no_top_run 1 FAIL.targets:ir_drop:.no.input top-report=$work/missing.json
CASES
echo "targets cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
