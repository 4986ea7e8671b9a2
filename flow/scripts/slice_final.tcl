# Final figures: extracted timing at each corner, cells, area and threshold mix

# The stock report reads the SPEF once for all corners; each corner gets it on its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^TAPCELL} $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($microns * $microns)}]

set summary [open $::env(REPORTS_DIR)/6_slice_summary.rpt w]
foreach {label value} [list \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  slvt_pct [format %.2f [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]] \
  lvt_pct [format %.2f [expr {100.0 * [dict get $flavours L] / max(1, $cells)}]] \
  rvt_pct [format %.2f [expr {100.0 * [dict get $flavours R] / max(1, $cells)}]] \
  setup_slack_slow_ps [format %.1f [worst_slack -max -corner slow]] \
  setup_total_negative_slow_ps [format %.1f [total_negative_slack -max -corner slow]] \
  hold_slack_slow_ps [format %.1f [worst_slack -min -corner slow]] \
  hold_slack_fast_ps [format %.1f [worst_slack -min -corner fast]] \
  hold_total_negative_fast_ps [format %.1f [total_negative_slack -min -corner fast]]] {
  puts $summary "$label $value"
  puts "final: $label $value"
}
close $summary

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/6_slow_setup_paths.rpt
report_checks -corner slow -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  > $::env(REPORTS_DIR)/6_slow_hold_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  > $::env(REPORTS_DIR)/6_fast_hold_paths.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/6_clock_skew.rpt
