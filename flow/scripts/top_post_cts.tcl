# After the tree: constraints read again, timing repair

# Port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slices' input budgets, for this stage's and the later stages' repair
source [file join [file dirname [info script]] top_budgets.tcl]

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

# Only hold is repaired here, to twice the margin, because placement estimates move by
# a few picoseconds at global routing. Setup waits for global routing: the estimate of a
# wire across a slice (the memory flush handshakes, the spine's taps) reads over a
# nanosecond late, because no estimate layer fits a wire over a hardened block, and
# setup repair on it here once inserted 16,668 buffers into the spine and strips (run 13).
repair_timing -hold -hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}] -verbose

set_placement_padding -masters [get_lib_cells */HB*] -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
