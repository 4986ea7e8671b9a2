# Hand-off views of the routed slice: VIEW=lef for the abstract, else the timing model of
# the one corner in CORNERS. Each corner has a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

if {$::env(VIEW) eq "lef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]

  # The reserved M6 bands are the M6 routing obstructions of the grid step
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if {![llength $bands]} {
    error "views: the routed slice holds no reserved M6 bands"
  }

  # Every routing layer is blocked over the whole die, but M6 only between the
  # bands, where the slice's own wires and straps run. The top routes its memory
  # buses across the slice in the bands.
  set whole $views/pac_slice_whole.lef
  write_abstract_lef -bloat_occupied_layers $whole
  set die [$block getDieArea]
  set right [expr {[$die xMax] / double($microns)}]
  set rects {}
  set bottom [$die yMin]
  foreach band $bands {
    if {[lindex $band 0] > $bottom} {
      lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" [expr {$bottom / double($microns)}] $right \
        [expr {[lindex $band 0] / double($microns)}]]
    }
    set bottom [lindex $band 1]
  }
  if {$bottom < [$die yMax]} {
    lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" [expr {$bottom / double($microns)}] $right \
      [expr {[$die yMax] / double($microns)}]]
  }
  set file [open $whole]
  set text [read $file]
  close $file
  set obstruction [regexp -inline {\n    LAYER M6 ;\n[^\n]*RECT[^\n]*\n} [string range $text [string first "\n  OBS" $text] end]]
  if {[llength $obstruction] != 1} {
    error "views: the abstract has no single M6 obstruction to open"
  }
  set at [string last [lindex $obstruction 0] $text]
  set text [string replace $text $at [expr {$at + [string length [lindex $obstruction 0]] - 1}] \
    "\n    LAYER M6 ;\n[join $rects \n]\n"]
  set file [open $views/pac_slice.lef w]
  puts -nonewline $file $text
  close $file
  file delete $whole
  puts "views: pac_slice.lef with M6 open over [llength $bands] bands"
  exit
}

# Timing model of one corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: CORNERS must name one corner, not '$corner'"
}

# The model must not count the port driver of the slice's own constraints into its
# arcs, so the constraints are read without set_driving_cell.
set file [open $::env(SLICE_SDC_FILE)]
set constraints [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
set sdc $views/pac_slice_views_$corner.sdc
set file [open $sdc w]
puts $file [join $constraints \n]
close $file
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# write_timing_model puts the source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pac_slice_$corner $views/pac_slice_$corner.lib
puts "views: pac_slice_$corner.lib"
