# Figures after global placement: outline, density, overflow and timing at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($microns * $microns)}]

set log [open $::env(LOG_DIR)/3_3_place_gp.log]
set overflow unknown
regexp {Final overflow: ([0-9.]+)} [read $log] -> overflow
close $log

set summary [open $::env(REPORTS_DIR)/3_3_place_gp_summary.rpt w]
foreach {label value} [list \
  die_um [format "%.3f x %.3f" [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}]] \
  core_um [format "%.3f x %.3f" [expr {[$core dx] / double($microns)}] [expr {[$core dy] / double($microns)}]] \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  logic_density_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] \
  target_density $::env(PLACE_DENSITY) \
  overflow $overflow \
  worst_slack_slow_ps [format %.1f [worst_slack -max -corner slow]] \
  total_negative_slack_slow_ps [format %.1f [total_negative_slack -max -corner slow]] \
  worst_hold_slack_fast_ps [format %.1f [worst_slack -min -corner fast]]] {
  puts $summary "$label $value"
  puts "placement: $label $value"
}
close $summary

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > $::env(REPORTS_DIR)/3_3_place_gp_slow_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 50 -format end > $::env(REPORTS_DIR)/3_3_place_gp_slow_ends.rpt
