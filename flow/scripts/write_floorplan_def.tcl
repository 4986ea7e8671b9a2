# Floorplan as DEF, for the floorplan check
write_def $::env(RESULTS_DIR)/2_floorplan.def
