# Cells off the rows go to the nearest row band before legalizing
#
# The top has rows only in the spine and in the two port-buffer strips. Global placement
# and the repair stages leave some cells over a slice or in the rows halo beside a slice
# pin, and the legalizer moves every such cell to the band north of it, up to 225 um
# away: a buffer at a slice pin on the spine's north edge went to the north strip, and its
# net crossed the slice twice (run 14). So each cell outside the bands is first moved to
# the band nearest to it, and the legalizer then only shifts it along that band.

proc ::snap_to_rows {} {
  set block [ord::get_db_block]

  # Row bands: rows that touch merge into one band
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  set bands {}
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row low high left right
    if { [llength $bands] && $low <= [lindex $bands end 1] } {
      lassign [lindex $bands end] band_low band_high band_left band_right
      lset bands end [list $band_low [expr { max($band_high, $high) }] \
        [expr { min($band_left, $left) }] [expr { max($band_right, $right) }]]
    } else {
      lappend bands $row
    }
  }

  set moved 0
  set worst 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    set best {}
    set distance -1
    foreach band $bands {
      lassign $band low high left right
      if { $y >= $low && $y + $height <= $high } {
        set distance 0
        break
      }
      set gap [expr { $y < $low ? $low - $y : $y + $height - $high }]
      if { $distance < 0 || $gap < $distance } {
        set distance $gap
        set best $band
      }
    }
    if { $distance <= 0 } {
      continue
    }
    lassign $best low high left right
    set x [expr { min(max($x, $left), $right - [$master getWidth]) }]
    set y [expr { $y < $low ? $low : $high - $height }]
    $inst setLocation $x $y
    incr moved
    set worst [expr { max($worst, $distance) }]
  }
  puts [format "row snap: %d cells moved onto the nearest row band, the farthest by %.3f um" \
    $moved [expr { $worst / double([$block getDbUnitsPerMicron]) }]]
}

# Every legalizing call of the stage goes through the snap.
if { [info commands ::pac_legalize] eq "" } {
  rename ::detailed_placement ::pac_legalize
  proc ::detailed_placement { args } {
    ::snap_to_rows
    ::pac_legalize {*}$args
  }
}
