# After the tree: constraints read again, timing repair

# Port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] top_no_slvt.tcl]

# The platform's one wire value reads the few long vertical wires, which cross a slice on M7
# (the memory flush handshakes between the sequencer and the north and south edges), over a
# nanosecond late, and setup repair on them once inserted 16,668 buffers (run 13). The top's
# long horizontal wires run on M4 and M6 in the spine. Setting the flush nets alone to M7
# (set_net_routing) read them later still (run 16f), so the estimate takes its values by
# direction from M4 and M7.
set_wire_rc -signal -layers {M4 M7}
estimate_parasitics -placement

# The tree leaves the top's registers later than the slices' own, so the memory links, which
# pass between the ports and the slices with no register of the top, missed setup into the
# slices at the slow corner and hold out of them at the fast one (run 16d: -60 ps at global
# routing, and 1,008 memory outputs under the hold margin). A few clock buffers in front of each
# slice's clock pin move the slices later against the top's registers, by about 21 ps each at
# the slow corner and 14 ps at the fast one.
# The column registers' paths into the slices keep their hold, which had 53 ps at the fast
# corner before.
set delay_cell $::env(SLICE_CLOCK_DELAY_CELL)
foreach inst [find_macros] {
  set pin [get_pins [$inst getName]/clk]
  for {set count 0} {$count < $::env(SLICE_CLOCK_DELAY_BUFFERS)} {incr count} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name slice_clock_delay -net_name slice_clock_delay
  }
}

# Clock arrival at each slice's pin, and where its own tree then lands
foreach corner {slow fast} {
  foreach inst [find_macros] {
    set pin [get_pins [$inst getName]/clk]
    puts [format "clock tree: %s %s/clk arrives %.1f to %.1f ps" $corner [$inst getName] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Setup, then hold to the margin; global routing repairs hold again on its own estimates.
# Only ends under the margin are padded (top_pre_global_route.tcl gives the reason).
source [file join [file dirname [info script]] top_timing_classes.tcl]
timing_classes tree $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
timing_classes setup_repaired $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose

set_placement_padding -masters [get_lib_cells */HB*] -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Worst setup paths after the repair, for the run record
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow
