# Every second M6 strap pair stops short of the middle SRAM pair

# Over an SRAM, M6 is the only horizontal layer, and over the two middle quarters
# it carries every west-east signal between the channels. The reserved bands take
# a third of those tracks and a strap pair a fifth of the rest. The SRAMs under the
# pair take their supply from the M5 straps, which meet the remaining M6 pairs.
set block [ord::get_db_block]
set m6 [[$block getTech] findLayer M6]
set halo [expr {round($::env(SLICE_PAIR_HALO) * [$block getDbUnitsPerMicron])}]
set pair {}
foreach name {{u_write_buffer.g_quarter[2].u_sram.u_ram} {u_write_buffer.g_quarter[1].u_sram.u_ram}} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "power grid: no SRAM $name"
  }
  lappend pair [$inst getBBox]
}
set left [expr {min([[lindex $pair 0] xMin], [[lindex $pair 1] xMin]) - $halo}]
set right [expr {max([[lindex $pair 0] xMax], [[lindex $pair 1] xMax]) + $halo}]
set bottom [expr {min([[lindex $pair 0] yMin], [[lindex $pair 1] yMin])}]
set top [expr {max([[lindex $pair 0] yMax], [[lindex $pair 1] yMax])}]

# Every second strap pair stays, so that no M5 strap runs more than one band period from
# an M6 strap. With none, the middle SRAMs dropped 1.7% of the supply over their M5 straps
# (run 11), four times the slice's share.
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box xMax] <= $left || [$box xMin] >= $right} {
        continue
      }
      set y_middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y_middle > $bottom && $y_middle < $top} {
        dict lappend straps [$net getSigType] $y_middle
      }
    }
  }
}
set kept {}
set index 0
foreach y [lsort -integer -unique [dict get $straps POWER]] {
  if {$index % 2 == 0} {
    lappend kept $y
  }
  incr index
}
foreach y [lsort -integer -unique [dict get $straps GROUND]] {
  set nearest [lindex [lsort -real -index 0 [lmap power [lsort -integer -unique [dict get $straps POWER]] {list [expr {abs($power - $y)}] $power}]] 0 1]
  if {$nearest in $kept} {
    lappend kept $y
  }
}
set reach [expr {[$m6 getWidth] * 2}]
proc kept_strap {y kept reach} {
  foreach strap $kept {
    if {abs($y - $strap) <= $reach} {
      return 1
    }
  }
  return 0
}

set cut_straps 0
set cut_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y_middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set x_middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$y_middle <= $bottom || $y_middle >= $top || [kept_strap $y_middle $kept $reach]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "M6" && $x_middle > $left && $x_middle < $right} {
          odb::dbSBox_destroy $box
          incr cut_vias
        }
        continue
      }
      if {[$box getTechLayer] ne $m6 || [$box xMax] <= $left || [$box xMin] >= $right} {
        continue
      }
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $box
      if {$x1 < $left} {
        odb::dbSBox_create $swire $m6 $x1 $y1 $left $y2 $shape $direction
      }
      if {$x2 > $right} {
        odb::dbSBox_create $swire $m6 $right $y1 $x2 $y2 $shape $direction
      }
      incr cut_straps
    }
  }
}
# The supply pins on the straps are cut the same way
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set y_middle [expr {($y1 + $y2) / 2}]
      if {$layer ne $m6 || $y_middle <= $bottom || $y_middle >= $top || $x2 <= $left || $x1 >= $right
          || [kept_strap $y_middle $kept $reach]} {
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
        continue
      }
      if {$x1 < $left} {
        lappend shapes [list $layer $x1 $y1 $left $y2]
      }
      if {$x2 > $right} {
        lappend shapes [list $layer $right $y1 $x2 $y2]
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
}

puts "power grid: $cut_straps M6 straps and $cut_vias M5-M6 vias cut over the middle SRAM pair, [llength $kept] straps kept"

source [file join [file dirname [info script]] write_floorplan_def.tcl]
