# Flat timing of a hardened hierarchy at one corner and mode, in OpenSTA

source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]

set top $::env(FLAT_TOP)
set levels $::env(FLAT_LEVELS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set path_count 5
set problems {}
file mkdir $out

proc problem {text} {
  lappend ::problems $text
  puts "FAIL flat:$::mode/$::corner: $text"
}

proc finish {} {
  puts "flat timing $::top $::mode/$::corner: [expr {[llength $::problems] ? "FAIL, [llength $::problems] problems" : "PASS"}]"
  exit [expr {[llength $::problems] > 0}]
}

# Netlist and parasitics of each level, by module
set netlists {}
set parasitics {}
foreach {module netlist spef} $levels {
  dict set netlists $module $netlist
  dict set parasitics $module $spef
  foreach file [list $netlist $spef] {
    if {![file isfile $file]} { problem "$module has no [file tail $file] in [file dirname $file]" }
  }
}
if {![dict exists $netlists $top]} { problem "the levels ([dict keys $netlists]) do not include the top, $top" }
foreach file $::env(FLAT_SDC) {
  if {![file isfile $file]} { problem "no SDC $file" }
}
if {[llength $problems]} { finish }

# Cell libraries of the corner
suppress_msg 1212
if {[catch { read_kit_liberty $corner $out/liberty } message]} {
  problem $message
  finish
}

# Netlists of every level, linked from the top
if {[catch {
  dict for {module netlist} $netlists { read_verilog $netlist }
  link_design $top
} message]} {
  problem "netlists: $message"
  finish
}

# Fill, tap and decap cells have no timing view and no connection, and are left out.
set unlinked {}
set physical 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  if {[llength [get_nets -quiet -of_objects $instance]]} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  } else {
    incr physical
  }
}
if {[llength $unlinked]} { problem "[llength $unlinked] connected instances have no timing view: [join [lrange $unlinked 0 4] {, }]" }
puts "linked $top: [sta::network_leaf_instance_count] leaf instances, $physical without connections"

# Copies of the hardened levels, found by their module
set copies {}
foreach module [dict keys $netlists] {
  if {$module eq $top} continue
  set found [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
  if {![llength $found]} { problem "no instance of $module in $top" }
  foreach instance $found { lappend copies [get_full_name $instance] $module }
}
puts "hardened copies: [join [lmap {instance module} $copies { string cat $instance " " $module }] {, }]"

# Parasitics of the top, then of each copy under its instance path
if {[catch {
  read_spef [dict get $parasitics $top]
  foreach {instance module} $copies { read_spef -path $instance [dict get $parasitics $module] }
} message]} {
  problem "parasitics: $message"
  finish
}

# A driver without parasitics is a fault unless its net has no load (an unused adder carry, say).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set dangling 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially} $line -> partial]} break
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  set loads [expr {$net eq "" ? 1 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads} { lappend missing $name } else { incr dangling }
}
puts "parasitics: [llength $missing] driven nets without parasitics, $partial partly annotated, $dangling unloaded drivers left out"
if {[llength $missing]} {
  set by_copy {}
  foreach name $missing {
    set path [split $name /]
    dict incr by_copy [expr {[llength $path] > 2 ? [lindex $path 0] : $top}]
  }
  problem "drivers without parasitics, by level: [join [lmap {owner count} $by_copy { string cat $owner " " $count }] {, }] (first: [join [lrange $missing 0 2] {, }])"
}
if {$partial} { problem "$partial drivers are annotated only in part" }

# Timing without every view and parasitic would mean nothing.
if {[llength $problems]} { finish }

# The top's stand-alone SDC of the mode and corner, as it ships
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach file $::env(FLAT_SDC) {
  if {[catch { source $file } message]} {
    problem "$file: $message"
    finish
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The top's constraints see no SRAM, so the flat run gives the SRAMs the slice's own derate of 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Worst slack and the worst paths
set_cmd_units -time ns -capacitance fF
foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 6]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> slack]} {
    problem "no $check slack: [string trim $worst]"
    continue
  }
  puts [format "FIGURE %s_slack_%s_%s_ns %.6f" $check $mode $corner $slack]
  if {$slack < 0} { problem [format "worst %s slack %.6f ns" $check $slack] }
  report_checks -path_delay $side -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 6 > $out/$check.rpt
  with_output_to_variable ends [list report_checks -path_delay $side -group_path_count $path_count -sort_by_slack -format end -digits 6]
  puts "$check, $path_count worst of each path group:"
  puts [string trimright $ends]
}

finish
