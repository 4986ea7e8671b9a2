# Hold on extracted wires after detailed routing

# The global-route estimate and extraction differ by a few picoseconds, so a few ends
# that met the hold margin at global routing miss hold once extracted, most of them
# at the fast corner. They get hold buffers here, and only the nets that change are
# routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set hold_slack [worst_slack -min]
puts [format "detailed route: hold slack %.1f ps on extracted wires" $hold_slack]
if {$hold_slack < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 2 -verbose
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts [format "detailed route: hold slack %.1f ps after repair" [worst_slack -min]]
}
