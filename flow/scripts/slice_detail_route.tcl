# Hold on extracted wires after detailed routing

# The global-route estimate and extraction differ by a few picoseconds, so a few ends
# that met the hold margin at global routing come under it once extracted, most of them
# at the fast corner on the memory inputs. They get hold buffers here, up to 5 ps, because
# flat timing reads hold inside a slice a few picoseconds worse than the slice alone, and
# only the nets that change are routed again.
set hold_floor 5.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set hold_slack [worst_slack -min]
puts [format "detailed route: hold slack %.1f ps on extracted wires" $hold_slack]
if {$hold_slack < $hold_floor} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_floor -verbose
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts [format "detailed route: hold slack %.1f ps after repair" [worst_slack -min]]
}
