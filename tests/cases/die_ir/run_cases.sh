#!/bin/bash
# The whole-die drop map on a small hand-written slice run and top run: each damaged copy must fail.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/checks/die_ir/cases
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# $(damage NAME LEVEL): a copy of the good run of LEVEL under NAME
damage() {
  cp -r "$here/$2" "$work/$1"
  echo "$work/$1"
}

# Damaged copies of the runs
sed -i '$ s/,M1,20.0000.*$/,M1,20.0000/' "$(damage cut_row top)/ir/VDD.voltage.csv"
sed -i 's/0.629000$/0.62x000/' "$(damage bad_number slice)/ir/VDD.voltage.csv"
rm "$(damage no_slice_vss slice)/ir/VSS.voltage.csv"
sed -i '/^u_slice1,/d' "$(damage node_missing top)/ir/VSS.voltage.csv"
sed -i 's/"macro_power_mw": 20.0/"macro_power_mw": 0.0/' "$(damage unpowered_slices top)/report.json"
sed -i 's/6.30e-01/7.00e-01/' "$(damage other_supply slice)/ir/VDD.log"
sed -i 's/ FS ;/ FX ;/' "$(damage bad_orientation top)/layout/final.def"

# case, expected exit, line that must appear, slice run, top run
while read -r name status line slice top; do
  output=$(cd "$root" && python3 -B scripts/die_ir_map.py "$(eval echo "$slice")" "$(eval echo "$top")" 0.63 \
    "$work/$name" --width 60 2>&1)
  result=$?
  if [ $result -eq "$status" ] && grep -q "^$line" <<<"$output"; then
    passed=$((passed + 1))
    echo "as expected: $name (exit $result): $(grep -m1 "^$line" <<<"$output" | cut -c1-130)"
  else
    failed=$((failed + 1))
    echo "not as expected: $name (exit $result)"
    echo "$output"
  fi
done <<'CASES'
good_vdd 0 die_ir_map:.VDD.worst.7.00.mV.(1.111%).at.(13.0,.43.0).um.in.u_slice0.*8.75.mV $here/slice $here/top
good_vss 0 die_ir_map:.VSS.worst.6.80.mV.(1.079%).at.(9.0,.16.0).um.in.u_slice1.*8.50.mV $here/slice $here/top
cut_row 1 die_ir_map:.FAIL:.*VDD.voltage.csv.line.5:.4.fields $here/slice $work/cut_row
bad_number 1 die_ir_map:.FAIL:.*VDD.voltage.csv.line.3:.not.a.number $work/bad_number $here/top
no_slice_vss 1 die_ir_map:.FAIL:.no.file.*VSS.voltage.csv $work/no_slice_vss $here/top
node_missing 1 die_ir_map:.FAIL:.VSS:.the.top's.analysis.has.no.node.for.u_slice1 $here/slice $work/node_missing
unpowered_slices 1 die_ir_map:.FAIL:.the.top's.run.counts.its.2.slices.at.0.00.mW $here/slice $work/unpowered_slices
other_supply 1 die_ir_map:.FAIL:.*analyses.at.0.7.V $work/other_supply $here/top
bad_orientation 1 die_ir_map:.FAIL:.u_slice1.has.orientation.FX $here/slice $work/bad_orientation
CASES
echo "die ir cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
