#!/bin/bash
# The SRAM power check on hand-written power tables (watts, as sign-off writes them)
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
passed=0
failed=0

# table, report, expected exit, line that must appear
while read -r table report status line; do
  output=$(cd "$root" && python3 scripts/check_sram_power.py --table "$here/$table" \
    --report "$([ "$report" = - ] && echo none || echo "$here/$report")" 2>&1)
  result=$?
  if [ $result -eq "$status" ] && grep -q "^$line" <<<"$output"; then
    passed=$((passed + 1))
    echo "as expected: $table $report (exit $result): $(grep "^$line" <<<"$output" | head -1 | cut -c1-110)"
  else
    failed=$((failed + 1))
    echo "not as expected: $table $report (exit $result)"
    echo "$output"
  fi
done <<CASES
workload.tsv - 0 PASS.sram_power:u_write_buffer.g_quarter.0.*3.002.mW
workload.tsv report_adder_left_out.json 0 NOTE.sram_power:adder:.*leaves.the.adder.out
workload.tsv report_adder_included.json 1 FAIL.sram_power:u_undo_log.u_value.u_ram:.2.553.mW
gated_quarter.tsv - 1 FAIL.sram_power:u_write_buffer.g_quarter.2.*1.660.mW
missing_log.tsv - 1 FAIL.sram_power:fakeram_256x64:.0.instances
no_such_table.tsv - 1 FAIL.sram_power:table:
CASES
echo "sram power cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
