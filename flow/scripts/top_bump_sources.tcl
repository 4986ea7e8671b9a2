# Bump feed points for the sign-off IR analysis, spread over each pad on the M9 straps of its net

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps($net_name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# Four points along each strap under the pad, at 1/8 and 3/8 of the pad from its centre
set half_pad [expr { $::bump_pad / 2 * $dbu }]
set spread [list -0.375 -0.125 0.125 0.375]
set points(VDD) {}
set points(VSS) {}
foreach { x y net_name } $::bump_sites {
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  set found 0
  foreach strap $straps($net_name) {
    lassign $strap x_min y_min x_max y_max
    set center [expr { ($x_min + $x_max) / 2 }]
    if { abs($center - $x) > $half_pad || $y < $y_min || $y > $y_max } {
      continue
    }
    # Points beyond a strap's end, under a pad at the array's edge, are left out.
    foreach fraction $spread {
      set point_y [expr { round($y + $fraction * 2 * $half_pad) }]
      if { $point_y < $y_min || $point_y > $y_max } {
        continue
      }
      lappend points($net_name) [format {["M9", %.3f, %.3f]} \
        [expr { $center / double($dbu) }] [expr { $point_y / double($dbu) }]]
    }
    incr found
  }
  if { $found == 0 } {
    utl::error FLW 904 [format "No %s strap on M9 under the bump at (%.3f, %.3f)." \
      $net_name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
}

set path $::env(RESULTS_DIR)/bump_sources.toml
set file [open $path w]
puts $file "# Bump feed points of pac_top, written by flow/scripts/top_bump_sources.tcl from the power grid."
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \[\n  [join $points($net_name) ",\n  "],\n\]"
}
close $file
puts "Wrote [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points for [expr { [llength $::bump_sites] / 3 }] bumps to $path"
