# Slices on the M6 track grid, north row R0 and south row MX

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# The slice's tracks come from the same platform track script as ours, so its
# M6 grid sits at the same offset from its own origin as ours from the die's.
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set track_y [$m6_grid getGridY]
set track_x [$m6_grid getGridX]
set pitch_y [expr { [lindex $track_y 1] - [lindex $track_y 0] }]
set pitch_x [expr { [lindex $track_x 1] - [lindex $track_x 0] }]
set offset_y [expr { [lindex $track_y 0] - [$die yMin] }]

# Each slice moves up and right to the next grid point, never into the margin.
proc snap { value base pitch } {
  return [expr { $base + int(ceil(double($value - $base) / $pitch)) * $pitch }]
}

foreach { name x y orient } $::slice_plan {
  set inst [$block findInst $name]
  set height [[$inst getMaster] getHeight]
  set x [snap [expr { round($x * $dbu) }] [$die xMin] $pitch_x]
  set y [expr { round($y * $dbu) }]
  if { $orient eq "R0" } {
    set y [snap $y [$die yMin] $pitch_y]
  } else {
    # Mirrored, the slice's track k lies at y + height - offset - k * pitch.
    set y [snap $y [expr { [$die yMin] + 2 * $offset_y - $height }] $pitch_y]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Slice %s %s at (%.3f, %.3f)" $name $orient \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
