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
sed 's/BUFx2_ASAP7_75t_R/BUFx2_ASAP7_75t_SL/' "$here/top.v" > "$work/top_slvt.v"
{ grep -v '^endmodule' "$here/top.v"; for index in $(seq 23000); do echo "  BUFx2_ASAP7_75t_R u_extra$index ();"; done
  echo endmodule; } > "$work/top_big.v"
grep -v 'g_quarter\[3\]' "$here/slice.v" > "$work/slice_three_quarters.v"

# A pending list that holds the own-cell target open
echo "targets:top_cells  open in this case" > "$work/pending_top_cells"

# A routed top with 3,000 setup buffers in a row on the request bus
python3 - "$here/top.def" "$work/top_buffered.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
count = 3000
cells = "".join(f"- rebuffer{1000 + index} BUFx2_ASAP7_75t_R + PLACED ( 2000 240000 ) N ;\n" for index in range(count))
nets = "".join(f"- chain{index} ( rebuffer{1000 + index} Y ) ( rebuffer{1001 + index} A ) + USE SIGNAL ;\n"
               for index in range(count - 1))
text = text.replace("END COMPONENTS", cells + "END COMPONENTS")
text = text.replace("- net1 ( rebuffer1 Y )", f"- chain_in ( rebuffer1 Y ) ( rebuffer1000 A ) + USE SIGNAL ;\n{nets}- net1 ( rebuffer{1000 + count - 1} Y )")
open(sys.argv[2], "w").write(text)
PY

# case, expected exit, line that must appear, then the inputs that differ from the good set
while read -r name status line changes; do
  declare -A input=([slice-netlist]=$here/slice.v [top-netlist]=$here/top.v [top-synth]=$here/top.v
    [package]=$here/pkg_depth_16.sv [bumps]=$here/bumps.toml
    [slice-report]=$here/slice_report.json [top-report]=$here/top_report.json [top-def]=$here/top.def
    [pending]=/dev/null)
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
good 0 targets:.8.passed,.0.open,.0.failed -
big_top_pending 0 OPEN.targets:top_cells:.23010 top-netlist=$work/top_big.v pending=$work/pending_top_cells
pending_but_met 1 FAIL.targets:top_cells:.listed.as.pending pending=$work/pending_top_cells
buffered_request_bus 1 FAIL.targets:inserted:.*request.bus.3002 top-def=$work/top_buffered.def
slvt_top 1 FAIL.targets:top_slvt:.10.SLVT top-netlist=$work/top_slvt.v
big_top 1 FAIL.targets:top_cells:.23010 top-netlist=$work/top_big.v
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
