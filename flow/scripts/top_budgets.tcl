# The slices' spine-edge input budgets, held by the top's own timing repair
#
# The top times its paths into a slice against the slice's timing view, whose setup arcs carry
# whatever slack the slice has inside. The slice is signed off with each spine input arriving
# no later than its budget after the slice's reference register is clocked, so the top must
# meet that budget, not the view. For each such pin this tightens the view's required time to
# the budget's, by a path delay limit to the pin: with the limit, the required time is the
# limit plus the capture clock's terms and the view's setup arc, so a limit of one period less
# the difference gives the budget's required time. The limits are set once the tree is built,
# and are written into the flow's later stage constraints only; sign-off reads the project's
# constraint files, which do not have them.
#
# SLICE_BUDGETS: the file of views_budgets.tcl. TOP_BUDGET_MARGIN: picoseconds kept in hand
# against the moves of the clock arrival and the input slew after this stage.

set skip {clk scan_en scan_in scan_out rst_n mem_}
set file [open $::env(SLICE_BUDGETS)]
set latency ""
set budgets {}
foreach line [split [read $file] \n] {
  if {[regexp {^latency (-?[0-9.]+)$} $line - value]} {
    set latency $value
  } elseif {[regexp {^input (\S+) (-?[0-9.]+)$} $line - port value]} {
    regsub {\[.*} $port {} stem
    set skipped 0
    foreach prefix $skip {
      if {[string match $prefix* $stem]} { set skipped 1 }
    }
    if {!$skipped} { dict set budgets $port $value }
  } elseif {[string trim $line] ne ""} {
    error "budgets: unparsed line '$line' in $::env(SLICE_BUDGETS)"
  }
}
close $file
if {$latency eq "" || ![dict size $budgets]} {
  error "budgets: $::env(SLICE_BUDGETS) has no latency or no spine input"
}
set margin $::env(TOP_BUDGET_MARGIN)
set period [get_property [get_clocks clk] period]

set limits {}
set limited 0
set tightest 0.0
foreach inst [find_macros] {
  set name [$inst getName]
  set clock [get_property [get_pins $name/clk] arrival_max_rise]
  if {![string is double -strict $clock] || abs($clock) > 1e6} {
    error "budgets: no clock arrival at $name/clk"
  }
  dict for {port budget} $budgets {
    set pin [get_pins -quiet $name/$port]
    if {![llength $pin]} {
      error "budgets: $name has no pin $port"
    }
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $fall] && ($arrival eq "" || $fall > $arrival)} { set arrival $fall }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || abs($slack) > 1e6} continue
    # Required times: the view's, and the budget's less the margin
    set view [expr {$arrival + $slack}]
    set required [expr {$clock + $latency + $budget - $margin}]
    set difference [expr {$view - $required}]
    if {$difference > 0} {
      lappend limits $pin $difference
    }
  }
}
# Set only once every pin is measured, since each limit sends the timer round again
foreach {pin difference} $limits {
  set_max_delay [expr {$period - $difference}] -from [get_clocks clk] -to $pin
  incr limited
  set tightest [expr {max($tightest, $difference)}]
}
puts [format "budgets: %d slice pins limited to their budget, by up to %.1f ps; latency %.1f ps, margin %.1f ps" \
  $limited $tightest $latency $margin]
