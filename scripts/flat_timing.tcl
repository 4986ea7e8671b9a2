# Flat timing of a hardened hierarchy at one corner and mode, in OpenSTA

set top $::env(FLAT_TOP)
set levels $::env(FLAT_LEVELS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set root [expr {[info exists ::env(FLAT_ROOT)] ? $::env(FLAT_ROOT) : [pwd]}]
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

if {![dict exists $levels $top]} {
  problem "the levels ([dict keys $levels]) do not include the top, $top"
  finish
}
dict for {module dir} $levels {
  foreach file [list $dir/layout/final.v $dir/parasitics/$corner.spef] {
    if {![file isfile $file]} { problem "$module has no [file tail $file] in $dir" }
  }
}
if {[llength $problems]} { finish }

# Cell libraries of the corner, every threshold voltage
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $library] != 1} {
      problem "no single $group $vt library for $corner in $nldm"
      finish
    }
    set library [lindex $library 0]

    # With scan_en held at 1, the timer stops the clock at a clock gate whose enable it can't
    # resolve, because of the condition on one falling CLK to GCLK arc. So the clock gates are
    # read from a copy without that condition, as sign-off reads them.
    if {$group eq "SEQ"} {
      set file [open $library]
      set text [read $file]
      close $file
      set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {!$count} {
        problem "no conditional clock gate arc in $library"
        finish
      }
      set library $out/liberty/[file tail $library]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $library
  }
}

# The SRAM models have a typical view only, which stands for every corner.
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

# Netlists of every level, linked from the top
if {[catch {
  dict for {module dir} $levels { read_verilog $dir/layout/final.v }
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
foreach module [dict keys $levels] {
  if {$module eq $top} continue
  set found [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
  if {![llength $found]} { problem "no instance of $module in $top" }
  foreach instance $found { lappend copies [get_full_name $instance] $module }
}
puts "hardened copies: [join [lmap {instance module} $copies { string cat $instance " " $module }] {, }]"

# Parasitics of the top, then of each copy under its instance path
if {[catch {
  read_spef [dict get $levels $top]/parasitics/$corner.spef
  foreach {instance module} $copies { read_spef -path $instance [dict get $levels $module]/parasitics/$corner.spef }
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

# Constraints of the mode, as sign-off reads them, once the clock tree is built
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
foreach {name value} $::env(FLAT_VARS) {
  set ::$name $value
  set ::env($name) $value
}
cd $root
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
