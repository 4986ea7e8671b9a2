# After the repairs: one full global route, then the slice's gate to detailed routing

# The repairs' incremental updates left a few gcells one track over capacity (run 16g: 4 tracks),
# which further incremental passes did not move. A full route of every net, with more rounds
# for the overflow, starts from the final netlist.
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute.rpt
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] slice_global_route.tcl]
