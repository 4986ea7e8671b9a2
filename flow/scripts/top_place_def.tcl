# DEF of the placed top, for the floorplan check, the early sign-off run and the picture

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
