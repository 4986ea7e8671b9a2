# Gate to detailed routing: no global-route overflow, timing nearly met

# Detailed routing gains 20 to 45 ps of setup on ASAP7 against the global-route
# estimate, and hold moves little, so these are the furthest misses we route.
set least_setup_slack -20.0
set least_hold_slack -5.0

# No overflow is routed, unless a trial run allows some by SLICE_OVERFLOW_LIMIT
set overflow_limit 0
if {[info exists ::env(SLICE_OVERFLOW_LIMIT)]} {
  set overflow_limit $::env(SLICE_OVERFLOW_LIMIT)
}

# Overflow, from a fresh congestion report of the final routes. The hold buffers of
# the repair come in through incremental routing, which can leave a few crowded gcell
# edges. A further incremental pass reroutes the nets around them, so passes are
# repeated while the overflow falls.
proc overflow {report} {
  file delete -force $report
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
  set tracks 0
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    foreach {- count} [regexp -all -inline {congestion:(\d+)} [read $file]] {
      incr tracks $count
      incr edges
    }
    close $file
  }
  list $tracks $edges
}
set report $::env(REPORTS_DIR)/congestion_final.rpt
lassign [overflow $report] overflow crowded
for {set pass 1} {$pass < 6 && $overflow > 0} {incr pass} {
  set before $overflow
  lassign [overflow $report] overflow crowded
  puts "global route: pass $pass leaves $overflow tracks of overflow"
  if {$overflow >= $before} {
    break
  }
}

estimate_parasitics -global_routing
set setup_slack [worst_slack -max -corner slow]
set setup_total [total_negative_slack -max -corner slow]
set hold_slack_slow [worst_slack -min -corner slow]
set hold_slack_fast [worst_slack -min -corner fast]

set summary [open $::env(REPORTS_DIR)/5_1_grt_summary.rpt w]
foreach {label value} [list \
  overflow_tracks $overflow \
  overflow_gcell_edges $crowded \
  setup_slack_slow_ps [format %.1f $setup_slack] \
  setup_total_negative_slow_ps [format %.1f $setup_total] \
  hold_slack_slow_ps [format %.1f $hold_slack_slow] \
  hold_slack_fast_ps [format %.1f $hold_slack_fast]] {
  puts $summary "$label $value"
  puts "global route: $label $value"
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/5_1_grt_slow_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  > $::env(REPORTS_DIR)/5_1_grt_fast_hold_paths.rpt

set reasons {}
if {$overflow > $overflow_limit} {
  lappend reasons "$overflow tracks of overflow on $crowded gcell edges"
}
if {$setup_slack < $least_setup_slack} {
  lappend reasons "setup slack [format %.1f $setup_slack] ps at the slow corner"
}
if {min($hold_slack_slow, $hold_slack_fast) < $least_hold_slack} {
  lappend reasons "hold slack [format %.1f [expr {min($hold_slack_slow, $hold_slack_fast)}]] ps"
}
if {[llength $reasons]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "global route: not ready for detailed routing: [join $reasons {, }]"
}
