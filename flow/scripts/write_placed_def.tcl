# Placement as DEF, for the floorplan check and the early sign-off run
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# Netlist with the scan chains stitched, for the equivalence check
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
