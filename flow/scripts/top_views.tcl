# Hand-off views of the routed top: VIEW=lef for the abstract, else the timing model of
# the one corner in CORNERS, each in a session of its own

source $::env(SCRIPTS_DIR)/load.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

if {$::env(VIEW) eq "lef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/pac_top.lef
  puts "views: pac_top.lef"
  exit
}

# Timing model of one corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: CORNERS must name one corner, not '$corner'"
}

# The model must not count the port driver of the constraints into its arcs
set file [open $::env(TOP_SDC_FILE)]
set constraints [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
set sdc $views/pac_top_views_$corner.sdc
set file [open $sdc w]
puts $file [join $constraints \n]
close $file
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pac_top_$corner $views/pac_top_$corner.lib
puts "views: pac_top_$corner.lib"
