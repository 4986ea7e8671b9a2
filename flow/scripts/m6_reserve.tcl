# M6 bands kept for the top's memory-side buses

set block [ord::get_db_block]
set m6 [[$block getTech] findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
if {($middle - [lindex $tracks 0]) % $pitch != $pitch / 2} {
  error "M6 reservation: the die's middle is not halfway between two M6 tracks"
}

# One third of the M6 tracks, in bands that repeat at the slice's M6 strap
# period of 84 tracks (5.376 um). One band is centred on the die's middle, so
# the pattern is its own mirror image about x.
set period [expr {84 * $pitch}]
set band_tracks 28
set half_band [expr {($band_tracks - 1) * $pitch / 2 + [$m6 getWidth] / 2}]

set count 0
set centre [expr {$middle - (($middle - [$die yMin]) / $period + 1) * $period}]
while {$centre - $half_band < [$die yMax]} {
  set bottom [expr {max([$die yMin], $centre - $half_band)}]
  set top [expr {min([$die yMax], $centre + $half_band)}]
  if {$top > $bottom} {
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
    incr count
  }
  incr centre $period
}
puts "M6 reservation: $count bands of $band_tracks tracks every [expr {$period / double([$block getDbUnitsPerMicron])}] um"
