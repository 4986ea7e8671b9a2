# Port budgets between the levels, at one corner: one OpenSTA session a level
#
# slice: the slice's routed netlist with its own constraints gives the clock arrival at the
#        budgets' reference register and the budget of every port (write_sdc).
# top:   the top's routed netlist with the slices' timing views gives, at every slice pin, the
#        latest arrival and the required time from the top's side, and the clock at the pin.

set level $::env(BUDGET_LEVEL)
set out $::env(BUDGET_OUT)
set corner $::env(BUDGET_CORNER)
cd $::env(BUDGET_ROOT)

suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $library] != 1} {
      puts "FAIL budgets: no single $group $vt library for $corner"
      exit 1
    }
    read_liberty [lindex $library 0]
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib
foreach library $::env(BUDGET_VIEWS) { read_liberty $library }

read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_DESIGN)
read_spef $::env(BUDGET_SPEF)

set ::clock_tree_built 1
set ::env(SCAN_EN) 0
source /opt/signoff/sdc.tcl
source $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF

proc latest {pin {properties {arrival_max_rise arrival_max_fall}}} {
  set times {}
  foreach property $properties {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend times $value }
  }
  if {![llength $times]} { return "" }
  tcl::mathfunc::max {*}$times
}

set file [open $out w]
if {$level eq "slice"} {
  set reference [lindex [at_mean_arrival clk] end]
  if {[llength [at_mean_arrival clk]] != 4} {
    puts "FAIL budgets: the slice's budgets have no reference pin ([at_mean_arrival clk])"
    exit 1
  }
  set pin [get_pins $reference]
  # The clock port's own arrival is the driving cell's delay, which the top replaces with its tree.
  set entry {}
  foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set time [latest $load arrival_max_rise]
    if {$time ne "" && ($entry eq "" || $time < $entry)} { set entry $time }
  }
  puts $file "reference [get_full_name $pin] [latest $pin arrival_max_rise] $entry"
  close $file
  write_sdc -no_timestamp -digits 6 $out.sdc
} else {
  foreach inst [get_cells -filter "ref_name == $::env(BUDGET_BLOCK)" *] {
    set name [get_full_name $inst]
    puts $file "clock $name [latest [get_pins $name/clk] arrival_max_rise]"
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      set arrival [latest $pin]
      set slack [get_property $pin slack_max]
      puts $file "pin $name $port [get_property $pin direction] [expr {$arrival eq "" ? "none" : $arrival}] $slack"
    }
  }
  close $file
}
