# Timing repair on the routed top, from extracted wires

source [file join [file dirname [info script]] top_row_snap.tcl]
source [file join [file dirname [info script]] top_no_slvt.tcl]

# Detailed routing lost up to 55 ps of setup on the completion columns' merge registers
# against global routing (run 13), where the spine's wires detour round the slices' pins.
# Ends that miss setup, or come under the hold margin, are repaired here on the routed
# database, and only the nets that change are routed again. As before routing, only ends under
# the hold margin are padded: the full padding took 566 hold buffers for 4 ends that missed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "detailed route: setup %.1f ps, hold %.1f ps on extracted wires" $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0} {
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 5 -verbose
  }
  repair_timing -hold -hold_margin 2 -hold_missed_only -verbose
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts [format "detailed route: setup %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]
}
