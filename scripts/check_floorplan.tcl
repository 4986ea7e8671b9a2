# Slice floorplan and scan check: CHECK_STAGE=floorplan|placement CHECK_DEF=FILE openroad -exit -no_init THIS

# Targets of the specification
set target_utilization 53.0
set utilization_tolerance 2.0
set target_aspect 1.6
set aspect_tolerance 0.05
set top_layer M6
set chain_count 4
set band_share [expr {1.0 / 3.0}]
set spine_pattern {^(in_|out_|log_rd_|scan_)|^(clk|rst_n|drained|release|release_held)$}
set memory_pattern {^mem_}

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
  puts "floorplan: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0}]
}

# Inputs
foreach name {CHECK_STAGE CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    judge inputs 0 "$name is not set"
    finish
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placement}} {
  judge inputs 0 "CHECK_STAGE is $stage, not floorplan or placement"
  finish
}
set root [file normalize [file dirname [info script]]/..]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$root/flow/pac_slice/config.mk"}]
foreach file [list $::env(CHECK_DEF) $config_file] {
  if {![file readable $file]} {
    judge inputs 0 "$file cannot be read"
    finish
  }
}

# Flow settings, as the config file assigns them
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Layout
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
set microns [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {$value / double($::microns)}]
}

# A damaged case from tests/cases/check_floorplan, which this check must fail
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "applying case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set halo_x [expr {int(round([dict get $settings MACRO_ROWS_HALO_X] * $microns))}]
set halo_y [expr {int(round([dict get $settings MACRO_ROWS_HALO_Y] * $microns))}]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box {object} {
  set rect [$object getBBox]
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Settings
judge settings:utilization [expr {[dict get $settings CORE_UTILIZATION] == $target_utilization}] \
  "CORE_UTILIZATION [dict get $settings CORE_UTILIZATION]"
judge settings:aspect [expr {abs([dict get $settings CORE_ASPECT_RATIO] - $target_aspect) < 1e-6}] \
  "CORE_ASPECT_RATIO [dict get $settings CORE_ASPECT_RATIO]"
judge settings:layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] \
  "routing on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# Routing layers: no wire, via or pin above the top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]/[[$shape getTechLayer] getName]
      }
    }
  }
}
judge layers [expr {[llength $high] == 0}] "shapes above $top_layer: [llength $high] [lrange [lsort -unique $high] 0 4]"

# M6 reservation: bands of one third of the tracks, repeating at the strap
# period, mirror images of themselves about the die's middle, free of straps
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  if {[$rect getTechLayer] eq $m6} {
    lappend bands [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
set bands [lsort -integer -index 1 $bands]
set tracks [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set band_problems {}
set period 0
set band_tracks {}
set inner [lrange $bands 1 end-1]
if {[llength $inner] < 2} {
  lappend band_problems "[llength $bands] bands"
} else {
  set period [expr {[lindex $inner 1 1] - [lindex $inner 0 1]}]
  set covered 0
  foreach band $bands {
    lassign $band left bottom right top
    if {$left > [$die xMin] || $right < [$die xMax]} {
      lappend band_problems "band at [um $bottom] does not span the die"
    }
    set count 0
    foreach y $tracks {
      if {$y > $bottom && $y < $top} {
        incr count
      }
    }
    incr covered $count
    if {$band in $inner} {
      lappend band_tracks $count
    }
  }
  foreach band $inner next [lrange $inner 1 end] {
    if {$next ne "" && [lindex $next 1] - [lindex $band 1] != $period} {
      lappend band_problems "band at [um [lindex $band 1]] is not one period below the next"
    }
  }
  set period_tracks [expr {$period / $pitch}]
  if {[lsort -unique $band_tracks] ne [expr {int(round($period_tracks * $band_share))}]} {
    lappend band_problems "bands of [lsort -unique $band_tracks] tracks in periods of $period_tracks"
  }
  set share [expr {double($covered) / [llength $tracks]}]
  if {abs($share - $band_share) > 0.02} {
    lappend band_problems "bands hold [format %.3f $share] of the M6 tracks"
  }
  set height [expr {[$die yMin] + [$die yMax]}]
  foreach band $bands {
    set mirror [list [expr {$height - [lindex $band 3]}] [expr {$height - [lindex $band 1]}]]
    set found 0
    foreach other $bands {
      if {[lindex $other 1] == [lindex $mirror 0] && [lindex $other 3] == [lindex $mirror 1]} {
        set found 1
      }
    }
    if {!$found} {
      lappend band_problems "band at [um [lindex $band 1]] has no mirror image"
    }
  }
  if {[lindex $bands 0 1] - [$die yMin] > $period || [$die yMax] - [lindex $bands end 3] > $period} {
    lappend band_problems "bands stop short of the die's edges"
  }
}
judge m6_reservation:bands [expr {[llength $band_problems] == 0}] \
  "[llength $bands] bands, period [um $period] um, [lsort -unique $band_tracks] tracks each[expr {[llength $band_problems] ? "; [join [lrange $band_problems 0 3] {; }]" : ""}]"

set intruders {}
set straps [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
        continue
      }
      dict incr straps [$net getName]
      set wire [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach band $bands {
        if {[overlaps $wire $band]} {
          lappend intruders "[$net getName] at [um [lindex $wire 1]]"
        }
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend intruders "signal wiring present on [$net getName], not judged at this stage"
    }
  }
}
judge m6_reservation:free [expr {[llength $intruders] == 0 && [dict size $straps] == 2}] \
  "M6 straps [dict get [dict merge {VDD 0 VSS 0} $straps] VDD] VDD and [dict get [dict merge {VDD 0 VSS 0} $straps] VSS] VSS, [llength $intruders] in bands [lrange $intruders 0 2]"

# Macros: inside the core, on the grid, apart, with pins facing the logic
set macro_problems {}
if {[llength $macros] != 6} {
  lappend macro_problems "[llength $macros] macros, not 6"
}
foreach inst $macros {
  set name [$inst getName]
  lassign [box $inst] left bottom right top
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
    lappend macro_problems "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_problems "$name is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box $inst] [box $other]]} {
      lappend macro_problems "$name overlaps [$other getName]"
    }
  }
  # Rows beside a macro are flush with it or wide enough for taps
  foreach side {left right} {
    set edge [expr {$side eq "left" ? $left : $right}]
    set gap [expr {$side eq "left" ? $edge - [$core xMin] : [$core xMax] - $edge}]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [box $other] other_left other_bottom other_right other_top
      if {$other_bottom < $top && $bottom < $other_top} {
        set distance [expr {$side eq "left" ? $left - $other_right : $other_left - $right}]
        if {$distance >= 0 && $distance < $gap} {
          set gap $distance
        }
      }
    }
    if {$gap > 0 && $gap < 14 * $microns + 2 * $halo_x} {
      lappend macro_problems "$name leaves [um $gap] um of rows on its $side"
    }
  }
}
judge macros:placement [expr {[llength $macro_problems] == 0}] \
  "[llength $macros] macros[expr {[llength $macro_problems] ? "; [join [lrange $macro_problems 0 3] {; }]" : ""}]"

# The kit's SRAMs have their pins on the left edge of the master: R0 and MX
# face them west, MY and R180 east. The write-buffer quarters stand upside down
# (MX or R180), with their read data toward the memory edge, and the undo-log
# SRAMs upright (R0 or MY). The five microns in front of the pin edge must be
# core, free of other macros, and the pins must sit on M4 tracks.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set orientation_problems {}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  lassign [box $inst] left bottom right top
  set designed [expr {[regexp {write_buffer|wb} $name] ? {MX R180} : {R0 MY}}]
  if {$orientation ni $designed} {
    lappend orientation_problems "$name is $orientation, not [join $designed { or }]"
    continue
  }
  if {$orientation in {R0 MX}} {
    set front [list [expr {$left - 5 * $microns}] $bottom $left $top]
  } else {
    set front [list $right $bottom [expr {$right + 5 * $microns}] $top]
  }
  if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
    lappend orientation_problems "$name faces the core's edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [box $other]]} {
      lappend orientation_problems "$name faces [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok && ($y - $m4_offset) % $m4_pitch != 0} {
      lappend orientation_problems "[$iterm getName] is off the M4 tracks"
      break
    }
  }
}
judge macros:orientation [expr {[llength $orientation_problems] == 0}] \
  "pins face the logic[expr {[llength $orientation_problems] ? "; [join [lrange $orientation_problems 0 3] {; }]" : ""}]"

# Keep-outs: no row inside a macro's halo, and a soft blockage for the hold
# buffers in front of every pin edge
set keepout_problems {}
foreach inst $macros {
  lassign [box $inst] left bottom right top
  set halo [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
  foreach row [$block getRows] {
    set rect [$row getBBox]
    # Rows may touch the halo's edge, not enter it
    set row_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[overlaps $row_box $halo]} {
      lappend keepout_problems "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
  set edge [expr {[$inst getOrient] in {MY R180} ? $right + $halo_x : $left - $halo_x}]
  set held 0
  foreach blockage [$block getBlockages] {
    set rect [$blockage getBBox]
    if {[$blockage isSoft] && [$rect yMin] <= $bottom && [$rect yMax] >= $top &&
        ([$rect xMin] == $edge || [$rect xMax] == $edge) && [$rect xMax] - [$rect xMin] >= $microns} {
      set held 1
    }
  }
  if {!$held} {
    lappend keepout_problems "no hold-buffer room in front of [$inst getName]"
  }
}
# Global placement is not legal yet: its cells may still overlap a little
# where it stopped at its overflow. At most 1% of them may have their centre in
# a macro or its halo; the legalizer moves those out.
set intruding 0
set cells 0
if {$stage eq "placement"} {
  set halos {}
  foreach macro $macros {
    lassign [box $macro] left bottom right top
    lappend halos [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    incr cells
    lassign [box $inst] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    foreach halo $halos {
      if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $halo]} {
        incr intruding
        break
      }
    }
  }
  if {$intruding > 0.01 * $cells} {
    lappend keepout_problems "$intruding of $cells cells have their centre in a halo"
  }
}
judge keepouts [expr {[llength $keepout_problems] == 0}] \
  "halos [um $halo_x] by [um $halo_y] um, $intruding cells with their centre in one[expr {[llength $keepout_problems] ? "; [join [lrange $keepout_problems 0 3] {; }]" : ""}]"

# Outline: utilization by the specification's definition (standard cells with
# taps, plus macros, over the core), at the floorplan, and the aspect ratio
if {$stage eq "floorplan"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  # Hold buffers on the SRAM inputs come later; they are counted as the
  # floorplan counted them, five of BUFx2 for each input pin.
  set hold_pins 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
        incr hold_pins
      }
    }
  }
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set hold_area [expr {5 * $hold_pins * [$buffer getWidth] * [$buffer getHeight] / double($microns * $microns)}]
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($microns * $microns)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set planned [expr {100.0 * ($cell_area + $hold_area + $macro_area) / $core_area}]
  judge outline:utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance &&
                                   abs($planned - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% placed, %.2f%% with %.0f um2 of hold buffers (cells %.0f, macros %.0f, core %.0f um2)" \
      $utilization $planned $hold_area $cell_area $macro_area $core_area]
  set aspect [expr {double([$core yMax] - [$core yMin]) / ([$core xMax] - [$core xMin])}]
  judge outline:aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %s by %s um, 1:%.3f" [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]] $aspect]
  finish
}

# Placement: every cell placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Pin sides: spine edge south, memory edge north, nothing east or west
set pin_problems {}
set sides [dict create bottom 0 top 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend pin_problems "$name unplaced"
    continue
  }
  set rect [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$rect yMin] == [$die yMin]} {
    set side bottom
  } elseif {[$rect yMax] == [$die yMax]} {
    set side top
  } else {
    set side other
  }
  if {[regexp $spine_pattern $name]} {
    set wanted bottom
  } elseif {[regexp $memory_pattern $name]} {
    set wanted top
  } else {
    set wanted none
  }
  if {$side ne $wanted} {
    lappend pin_problems "$name on $side, wanted $wanted"
  } else {
    dict incr sides $side
  }
}
judge pins [expr {[llength $pin_problems] == 0}] \
  "[dict get $sides bottom] south, [dict get $sides top] north[expr {[llength $pin_problems] ? "; [join [lrange $pin_problems 0 3] {; }]" : ""}]"

# Scan: every flop a scan flop on four chains, one clock, enables buffered
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Loads of a net, followed through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Source of a net, followed back through buffers, inverters and clock gates
proc root_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      return [root_of [[$inst findITerm A] getNet]]
    }
    if {[string match ICG* $master]} {
      return [root_of [[$inst findITerm CLK] getNet]]
    }
    return "[$inst getName] ($master)"
  }
  return "nothing"
}

set scan_problems {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend scan_problems "[$inst getName] ($master) is no scan flop"
  }
}
judge scan:swap [expr {[llength $scan_problems] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops[expr {[llength $scan_problems] ? "; [join [lrange $scan_problems 0 3] {; }]" : ""}]"

set chain_problems {}
set visited [dict create]
set lengths {}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    foreach load [scan_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend next $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or stops after $length flops ([llength $next] scan loads)"
      break
    }
    set load [lindex $next 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $visited [$inst getId]]} {
      lappend chain_problems "[$inst getName] is on two chains or a loop"
      break
    }
    dict set visited [$inst getId] $chain
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_problems "chain $chain stops at [$inst getName]"
      break
    }
  }
  lappend lengths $length
  lappend ends $last
}
set unchained [expr {[llength $flops] - [dict size $visited]}]
if {$unchained != 0} {
  lappend chain_problems "$unchained scan flops on no chain"
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_problems "chain lengths $lengths"
}
foreach last $ends {
  # The first stage of a synchronizer must never end a chain
  if {$last ne "" && [regexp {sync.*stage1} [$last getName]]} {
    lappend chain_problems "a chain ends on the synchronizer stage [$last getName]"
  }
}
judge scan:chains [expr {[llength $chain_problems] == 0}] \
  "lengths $lengths[expr {[llength $chain_problems] ? "; [join [lrange $chain_problems 0 3] {; }]" : ""}]"

# One clock: every scan flop's clock comes from the clk port
set clock_problems {}
set roots [dict create]
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend clock_problems "[$inst getName] has no clock"
    continue
  }
  if {![dict exists $roots [$net getId]]} {
    dict set roots [$net getId] [root_of $net]
  }
  set root [dict get $roots [$net getId]]
  if {$root ne "clk"} {
    lappend clock_problems "[$inst getName] clocked from $root"
  }
}
judge scan:clock [expr {[llength $clock_problems] == 0}] \
  "[llength $flops] flops on clk[expr {[llength $clock_problems] ? "; [join [lrange $clock_problems 0 3] {; }]" : ""}]"

# Scan enable: every scan flop and clock gate takes it through a buffer tree
set enable_problems {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[string match ICG* $master]} {
      incr gates
    }
    set net [[$inst findITerm SE] getNet]
    set root [expr {$net eq "NULL" ? "nothing" : [root_of $net]}]
    if {$root ne "scan_en"} {
      lappend enable_problems "[$inst getName] SE from $root"
    }
  }
}
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [llength [lsearch -all [lmap iterm [$port_net getITerms] {$iterm isInputSignal}] 1]]
if {$port_loads > 64} {
  lappend enable_problems "scan_en drives $port_loads pins unbuffered"
}
judge scan:enable [expr {[llength $enable_problems] == 0}] \
  "[llength $flops] flops and $gates clock gates on scan_en, $port_loads loads at the port[expr {[llength $enable_problems] ? "; [join [lrange $enable_problems 0 3] {; }]" : ""}]"

finish
