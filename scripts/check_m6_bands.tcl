# Reserved M6 bands of a routed slice: CHECK_DEF=FILE [CHECK_LEF=ABSTRACT] openroad -exit -no_init THIS

# One third of the M6 tracks is reserved, in bands of 28 tracks that repeat every
# 84 tracks (the slice's M6 strap period), with one band centred on the die's middle.
set band_tracks 28
set period_tracks 84

set failures 0
set passes 0
proc judge {item ok detail} {
  if {$ok} {
    incr ::passes
    puts "PASS $item: $detail"
  } else {
    incr ::failures
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  puts "m6 bands: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0}]
}

# Inputs
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  judge inputs 0 "CHECK_DEF is not set or cannot be read"
  finish
}
set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : ""}]
if {$abstract ne "" && ![file readable $abstract]} {
  judge inputs 0 "$abstract cannot be read"
  finish
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set microns [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {$value / double($::microns)}]
}

# Bands, from the die and the M6 track grid
set die [$block getDieArea]
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL" || [llength [$grid getGridY]] < 2} {
  judge m6_bands:grid 0 "the DEF has no M6 tracks"
  finish
}
set tracks [$grid getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set period [expr {$period_tracks * $pitch}]
set half_band [expr {($band_tracks - 1) * $pitch / 2 + [$m6 getWidth] / 2}]
set bands {}
set centre [expr {$middle - (($middle - [$die yMin]) / $period + 1) * $period}]
while {$centre - $half_band < [$die yMax]} {
  set bottom [expr {max([$die yMin], $centre - $half_band)}]
  set top [expr {min([$die yMax], $centre + $half_band)}]
  if {$top > $bottom} {
    lappend bands [list $bottom $top]
  }
  incr centre $period
}
set covered 0
foreach y $tracks {
  foreach band $bands {
    if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
      incr covered
    }
  }
}
set share [expr {double($covered) / [llength $tracks]}]
judge m6_bands:grid [expr {($middle - [lindex $tracks 0]) % $pitch == $pitch / 2 && abs($share - 1.0 / 3) < 0.02}] \
  "[llength $bands] bands over [format %.3f $share] of [llength $tracks] tracks, the die's middle at [um $middle] um"

# Intruders on M6, given as {label yMin yMax}
proc in_band {bottom top} {
  foreach band $::bands {
    if {$bottom < [lindex $band 1] && $top > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}
set signal {}
set supply {}
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set on_m6 [expr {[$via getTopLayer] eq $m6 || [$via getBottomLayer] eq $m6}]
      } else {
        set on_m6 [expr {[$box getTechLayer] eq $m6}]
      }
      if {$on_m6 && [in_band [$box yMin] [$box yMax]]} {
        lappend supply "$name at [um [$box yMin]]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set on_m6 [expr {[$via getTopLayer] eq $m6 || [$via getBottomLayer] eq $m6}]
      } else {
        set on_m6 [expr {[$shape getTechLayer] eq $m6}]
      }
      if {$on_m6 && [in_band [$shape yMin] [$shape yMax]]} {
        lappend signal "$name at [um [$shape yMin]]"
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6 && [in_band [$box yMin] [$box yMax]]} {
        lappend pins "[$bterm getName] at [um [$box yMin]]"
      }
    }
  }
}
foreach {item found} [list signal $signal supply $supply pins $pins] {
  judge m6_bands:$item [expr {[llength $found] == 0}] \
    "[llength $found] shapes in the bands[expr {[llength $found] ? ": [join [lrange $found 0 4] {, }]" : ""}]"
}

# Abstract view: no M6 obstruction over a band, so that the top can route there
if {$abstract ne ""} {
  set before [[ord::get_db] getLibs]
  read_lef $abstract
  set master NULL
  foreach library [[ord::get_db] getLibs] {
    if {$library ni $before} {
      set master [$library findMaster [$block getName]]
    }
  }
  if {$master eq "NULL"} {
    judge m6_bands:abstract 0 "$abstract holds no macro [$block getName]"
  } else {
    set covering {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m6 && [in_band [$box yMin] [$box yMax]]} {
        lappend covering "[um [$box yMin]] to [um [$box yMax]]"
      }
    }
    set same_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
    judge m6_bands:abstract [expr {$same_size && [llength $covering] == 0}] \
      "[llength $covering] M6 obstructions over the bands[expr {$same_size ? "" : ", size differs from the die"}][expr {[llength $covering] ? ": [join [lrange $covering 0 4] {, }]" : ""}]"
  }
}

finish
