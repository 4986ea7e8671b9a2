# The slice's spine-edge input budgets as the top's layout flow takes them: the clock latency
# from the slice's clock pin to its budget reference register, and the latest arrival that the
# slice's own constraints allow at each input, after that register's clock. Slow corner, from
# the routed slice, in a session of its own. The file is a plain list, read by top_budgets.tcl:
#   latency PS
#   input PORT PS

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {$::env(CORNERS) ne "slow"} {
  error "budgets: CORNERS must be slow, not '$::env(CORNERS)'"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]

proc latest_rise {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "budgets: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Reference register of the budgets, and the clock's entry: the earliest arrival at the clock
# net's loads, so that the latency holds whatever drives the slice's clock pin
set reference [at_mean_arrival clk]
if {[llength $reference] != 4} {
  error "budgets: the slice's budgets have no reference pin ($reference)"
}
set reference_time [latest_rise [get_pins [lindex $reference end]]]
set entry ""
foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set time [latest_rise $load]
  if {$entry eq "" || $time < $entry} { set entry $time }
}

# Input budgets, resolved by write_sdc
set resolved $::env(VIEWS_DIR)/pac_slice_budgets.sdc
write_sdc -no_timestamp -digits 3 $resolved
set file [open $resolved]
set budgets {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\] -max .*\[get_ports \{([^\}]+)\}\]$} \
        $line - delay port]} {
    dict set budgets $port $delay
  }
}
close $file
file delete $resolved
if {![dict size $budgets]} {
  error "budgets: no input budget on clk in the slice's constraints"
}

set file [open $::env(VIEWS_DIR)/pac_slice_budgets.txt w]
puts $file [format "latency %.1f" [expr {$reference_time - $entry}]]
dict for {port delay} $budgets {
  puts $file "input $port $delay"
}
close $file
puts [format "budgets: %d inputs, reference %s %.1f ps after the clock's entry" [dict size $budgets] \
  [get_full_name [get_pins [lindex $reference end]]] [expr {$reference_time - $entry}]]
