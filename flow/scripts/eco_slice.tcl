# Functional ECO on the routed slice: the patch's cells go into the released database, the
# released cells stay where they are, and only the nets that changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}

# Edits of the patch
proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $::block $cell $name
  lappend ::eco_cells $name
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_iterm {inst pin} {
  set instance [$::block findInst $inst]
  if {$instance eq "NULL"} {
    error "eco: no instance $inst"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst/$pin"
  }
  return $iterm
}

proc eco_connect {inst pin net} {
  set wire [$::block findNet $net]
  if {$wire eq "NULL"} {
    error "eco: no net $net"
  }
  [eco_iterm $inst $pin] connect $wire
  lappend ::eco_nets $net
}

proc eco_disconnect {inst pin} {
  set iterm [eco_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::eco_nets [$net getName]
  }
  $iterm disconnect
}

proc eco_delete {inst} {
  set instance [$::block findInst $inst]
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::eco_nets [$net getName]
    }
  }
  odb::dbInst_destroy $instance
  lappend ::eco_removed $inst
}

set eco_cells {}
set eco_nets {}
set eco_removed {}

proc new_cells {} {
  set ::eco_cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::released [$inst getName]]} {
      lappend ::eco_cells [$inst getName]
    }
  }
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $eco_cells] cells added, [llength $eco_removed] removed"

# New registers: the clock, scan enable and chain of the nearest released scan flop on a leaf of
# the ungated clock tree
proc nearest_flop {x y} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::eco_cells [$inst getName]] >= 0} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_\d+_clk$} [$clock getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Each new cell starts at the middle of the released cells that it connects to
proc place_new {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE" || [$owner getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# Cells whose neighbours are new too are placed once those are
set unplaced $eco_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach name $unplaced {
    if {![place_new [$block findInst $name]]} {
      lappend left $name
    }
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco: cells with no placed neighbour: $unplaced"
}

foreach name $eco_cells {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set neighbour [nearest_flop $x $y]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  # The new flop goes into the chain just ahead of its neighbour.
  set link [[$neighbour findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend eco_nets [$link getName] [[[$inst findITerm QN] getNet] getName]
  puts "eco: $name clocked by [[[$inst findITerm CLK] getNet] getName], scan ahead of [$neighbour getName]"
}

# Legalize the new cells around the released ones
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
global_route -end_incremental

# Timing is judged on extracted wires after routing. The global-route estimate reads the released
# slice up to 45 ps worse than it is, and a repair there (repair_design too) resizes released cells
# on paths that met.
estimate_parasitics -global_routing
proc summary {stage} {
  foreach {label value} [list \
    setup_slack_slow_ps [format %.1f [worst_slack -max -corner slow]] \
    hold_slack_slow_ps [format %.1f [worst_slack -min -corner slow]] \
    hold_slack_fast_ps [format %.1f [worst_slack -min -corner fast]]] {
    puts "eco $stage: $label $value"
  }
}
summary "global route"

# Repairs change only the ECO's own cells and add buffers: a released cell that is resized can
# grow into its neighbour, and no released cell may move. The repair would otherwise also move
# cells along late paths, shift neighbours of a cell that it resizes, and touch the clock tree for
# a near miss.
proc protect_released {} {
  set ::protected {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      lappend ::protected $inst
    }
  }
}

proc release_protected {} {
  foreach inst $::protected {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

# The copied cones come as synthesis sized them. Their failing paths are repaired at global
# routing, without touching cells of paths that meet.
global_route -start_incremental
protect_released
repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves -skip_last_gasp -skip_placing_again
release_protected
new_cells
legalize
global_route -end_incremental
estimate_parasitics -global_routing
summary "global route repair"


# Only the changed nets are routed again
proc route_changed {} {
  set changed {}
  foreach name [lsort -unique $::eco_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      lappend changed $net
    }
  }
  foreach name $::eco_cells {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed $net
      }
    }
  }
  foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set route_args [list -output_drc $::reports/eco_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
new_cells
route_changed

# Timing on extracted wires, with the released flow's hold margin after routing. A setup
# repair changes only cells of the failing paths.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
summary "detailed route"
for {set round 1} {$round <= 4 && ([worst_slack -max] < 0 || [worst_slack -min] < 0)} {incr round} {
  global_route -start_incremental
  protect_released
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves -skip_last_gasp -skip_placing_again
  }
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 2 -skip_cell_moves -skip_placing_again
  }
  release_protected
  new_cells
  legalize
  global_route -end_incremental
  route_changed
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  summary "repair $round"
}
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 > $reports/eco_slow_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 > $reports/eco_fast_hold_paths.rpt

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
