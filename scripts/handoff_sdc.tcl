# Writes a level's SDC for one mode and corner with each budget's reference pin by name, because sign-off picks that pin anew in each corner's session
# SDC_ROLE=source times the source SDC through the helper and writes SDC_WRITE; SDC_ROLE=standalone times SDC_READ alone.

source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]

set level $::env(SDC_LEVEL)
set corner $::env(SDC_CORNER)
set mode $::env(SDC_MODE)
set role $::env(SDC_ROLE)
set out $::env(SDC_OUT)
set helper /opt/signoff/sdc.tcl
set problems {}
cd $::env(SDC_ROOT)
file mkdir $out

proc problem {text} {
  lappend ::problems $text
  puts "FAIL sdc:$::level/$::mode/$::corner: $text"
}

proc finish {} {
  puts "sdc $::role $::level $::mode/$::corner: [expr {[llength $::problems] ? "FAIL, [llength $::problems] problems" : "PASS"}]"
  exit [expr {[llength $::problems] > 0}]
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

foreach file [list $::env(SDC_NETLIST) $::env(SDC_SPEF) {*}$::env(SDC_LIBERTY) {*}$::env(SDC_LEFS) {*}$::env(SDC_READ)] {
  if {![file isfile $file]} { problem "no file $file" }
}
if {[llength $problems]} { finish }

# A stand-alone SDC reads nothing from the session it is timed in.
if {$role eq "standalone"} {
  foreach file $::env(SDC_READ) {
    set number 0
    foreach line [split [read_text $file] \n] {
      incr number
      if {[regexp {^\s*#} $line]} continue
      if {[regexp {^\s*source\s|env\(|at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
        problem "$file:$number is not stand-alone: [string trim $line]"
      }
    }
  }
  if {[llength $problems]} { finish }
}

# Libraries, netlist and parasitics of the corner. The helper leaves out the registers of blocks,
# which it knows by their LEF class, so the session runs in openroad with the abstracts read.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
  read_kit_liberty $corner $out/liberty
  foreach library $::env(SDC_LIBERTY) { read_liberty $library }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  foreach lef $::env(SDC_LEFS) { read_lef $lef }
  read_verilog $::env(SDC_NETLIST)
  link_design $level
  read_spef $::env(SDC_SPEF)
} message]} {
  problem $message
  finish
}

# The helper's answers, by clock. It is defined only once the source SDC sources it, so the
# watch goes on the source command.
set references {}

proc note_reference {command code result operation} {
  if {$code != 0} return
  set clock [lindex $command 1]
  set at [lsearch -exact $result -reference_pin]
  set pin [expr {$at < 0 ? "" : [get_full_name [lindex $result $at+1]]}]
  if {[dict exists $::references $clock] && [dict get $::references $clock] ne $pin} {
    problem "the helper gave $clock two reference pins, [dict get $::references $clock] and $pin"
  }
  dict set ::references $clock $pin
}

proc watch_helper {args} {
  if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
    trace add execution ::at_mean_arrival leave note_reference
  }
}

# Constraints of the mode, once the clock tree is built
if {$role eq "source"} {
  set ::clock_tree_built 1
  foreach {name value} $::env(SDC_VARS) {
    set ::$name $value
    set ::env($name) $value
  }
  trace add execution source leave watch_helper
}
foreach file $::env(SDC_READ) {
  if {[catch { uplevel #0 [list source $file] } message]} {
    problem "$file: $message"
    finish
  }
}
if {$role eq "source"} {
  trace remove execution source leave watch_helper
  dict for {clock pin} $references {
    if {$pin eq ""} { problem "the helper gave $clock no reference pin" }
    puts "REFERENCE $clock $pin"
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The constraints as the timer holds them, for a line by line comparison
write_sdc -no_timestamp -digits 6 $out/timed.sdc

# Worst slack over every path and over the port paths
set_cmd_units -time ns -capacitance fF
foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 6]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> slack]} {
    problem "no $check slack: [string trim $worst]"
    continue
  }
  puts [format "FIGURE %s_ns %.6f" $check $slack]
  # A later search frees the path ends of the one before, so each is read at once.
  set ports {}
  foreach {key objects} [list -from [all_inputs] -to [all_outputs]] {
    foreach end [find_timing_paths $key $objects -path_delay $side] { lappend ports [get_property $end slack] }
  }
  if {[llength $ports]} { puts [format "FIGURE %s_ports_ns %.6f" $check [tcl::mathfunc::min {*}$ports]] }
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 6 > $out/$check.rpt
}
if {[llength $problems] || $role ne "source"} { finish }

# The stand-alone SDC: the source with the helper's answers written in, and the mode's branch taken.
proc taken_branch {command} {
  set words [lrange [string trim $command] 1 end]
  while {[llength $words]} {
    if {[llength $words] == 1} { return [lindex $words 0] }
    lassign $words condition body
    if {[uplevel #0 [list expr $condition]]} { return $body }
    set words [lrange $words 2 end]
    if {[lindex $words 0] eq "elseif"} {
      set words [lrange $words 1 end]
    } elseif {[lindex $words 0] eq "else"} {
      return [lindex $words 1]
    }
  }
  return ""
}

proc rewrite {command notes} {
  global references corner mode helper
  if {[regexp {^\s*source\s+(\S+)\s*$} $command -> file]} {
    if {$file ne $helper} { error "sources $file, which a stand-alone SDC can't carry" }
    return [list "# The routed layout's clocks are propagated. Each budget counts from the register that sign-off" \
      "# finds nearest the mean clock arrival at $corner." {set_propagated_clock [all_clocks]}]
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
    if {![dict exists $references $clock]} { error "no reference pin for $clock" }
    set pin [dict get $references $clock]
    if {[regexp {[{}\s]} $pin]} { error "the reference pin \"$pin\" can't be written in braces" }
    return [concat $notes [list "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"]]
  }
  if {[regexp {^\s*if\s} $command] && [regexp {env\(} $command]} {
    set lines [split [string trim [taken_branch $command] \n] \n]
    set indent 99
    foreach line $lines {
      if {[string trim $line] ne ""} { set indent [expr {min($indent, [string length $line] - [string length [string trimleft $line]])}] }
    }
    set settings [join [lmap {name value} $::env(SDC_VARS) { string cat $name " " $value }] ", "]
    set result [list "# Settings of the $mode mode[expr {$settings eq "" ? "" : " ($settings)"}]"]
    foreach line $lines {
      set line [string range $line $indent end]
      while {[regexp {\$(?:::)?env\((\w+)\)} $line whole name]} {
        if {![info exists ::env($name)]} { error "$name is not set in the $mode mode" }
        set line [string map [list $whole $::env($name)] $line]
      }
      lappend result $line
    }
    return $result
  }
  if {[regexp {env\(|at_mean_arrival|mean_clock_arrival} $command]} {
    error "can't resolve: [string trim $command]"
  }
  return [concat $notes [split [string trimright $command \n] \n]]
}

set lines [list "# Generated for the $corner corner by scripts/handoff_sdc.tcl from [join $::env(SDC_READ) {, }] on $::env(SDC_NETLIST) and $::env(SDC_SPEF)"]
if {[catch {
  foreach file $::env(SDC_READ) {
    set notes {}
    set command ""
    foreach line [split [string trimright [read_text $file] \n] \n] {
      if {$command eq ""} {
        if {[regexp {^\s*#} $line]} {
          lappend notes $line
          continue
        }
        if {[string trim $line] eq ""} {
          lappend lines {*}$notes ""
          set notes {}
          continue
        }
      }
      append command $line \n
      if {![info complete $command]} continue
      lappend lines {*}[rewrite $command $notes]
      set notes {}
      set command ""
    }
    if {$command ne ""} { error "$file ends inside a command" }
    lappend lines {*}$notes
  }
} message]} {
  problem "writing the stand-alone SDC: $message"
  finish
}
set handle [open $::env(SDC_WRITE) w]
puts $handle [join $lines \n]
close $handle
puts "wrote $::env(SDC_WRITE)"
finish
