# SRAM placement: write-buffer quarters under the memory edge, undo log at the spine corners

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_width [expr {$core_right - $core_left}]

# SRAMs by master and name
set quarters [dict create]
set log_values {}
set log_records {}
foreach inst [find_macros] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {write_buffer|wb} $name]} {
    regexp {(\d+)\D*$} $name -> index
    dict set quarters $index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {undo} $name]} {
    lappend log_values $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend log_records $inst
  } else {
    error "macro placement: unexpected macro $name ($master)"
  }
}
if {[lsort [dict keys $quarters]] ne {0 1 2 3} || [llength $log_values] != 1 || [llength $log_records] != 1} {
  error "macro placement: expected write-buffer quarters 0 to 3 and one undo-log SRAM of each size,\
    found quarters [dict keys $quarters], [llength $log_values] and [llength $log_records]"
}
set log_values [lindex $log_values 0]
set log_records [lindex $log_records 0]

# Grids
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_tracks [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_lines [$m4_tracks getGridY]
set m4_offset [lindex $m4_lines 0]
set m4_pitch [expr {[lindex $m4_lines 1] - [lindex $m4_lines 0]}]
set halo_x [expr {int(round($::env(MACRO_ROWS_HALO_X) * $microns))}]
set halo_y [expr {int(round($::env(MACRO_ROWS_HALO_Y) * $microns))}]

# Nearest legal bottom edge from a wanted one, stepping by rows in one
# direction. The macro's lowest signal pin, in the orientation it is placed in,
# must land on an M4 track, so that the router reaches every pin without jogs.
proc legal_bottom {master orientation wanted direction grid} {
  dict with grid {}
  set pin {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set box [$mterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$orientation in {MX R180}} {
        set centre [expr {[$master getHeight] - $centre}]
      }
      if {$pin eq {} || $centre < $pin} {
        set pin $centre
      }
    }
  }
  set y [expr {$bottom + (($wanted - $bottom) / $row) * $row}]
  if {$direction > 0 && $y < $wanted} {
    incr y $row
  }
  while {($y + $pin - $track_offset) % $track_pitch != 0} {
    incr y [expr {$direction * $row}]
  }
  return $y
}
set grid [dict create bottom $core_bottom row $row_height track_offset $m4_offset track_pitch $m4_pitch]

# North band, deep enough for the two line buffers of the memory port at the
# placement density, and for the memory wires that land above the quarters to
# turn into the channels on half the horizontal tracks of M2, M4 and the
# slice's two thirds of M6.
set quarter_master [[dict get $quarters 0] getMaster]
set quarter_width [$quarter_master getWidth]
set quarter_height [$quarter_master getHeight]
set line_bits [expr {4 * [llength [lsearch -all -glob [lmap mterm [$quarter_master getMTerms] {$mterm getName}] {wd_in*}]]}]
set scan_flop_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set scan_flop_area [expr {$scan_flop_area + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
    incr scan_flops
  }
}
set scan_flop_area [expr {$scan_flop_area / max(1, $scan_flops)}]
set buffer_height [expr {2 * $line_bits * $scan_flop_area / $::env(PLACE_DENSITY) / ($core_width / double($microns)) * $microns}]
set memory_pins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {mem_*}]]
set covered_pins [expr {$memory_pins * 4.0 * $quarter_width / $core_width}]
set tracks_per_micron 0.0
foreach {layer share} {M2 1.0 M4 1.0 M6 0.667} {
  set pitch [[[$block getTech] findLayer $layer] getPitch]
  set tracks_per_micron [expr {$tracks_per_micron + 0.5 * $share * $microns / double($pitch)}]
}
set turn_height [expr {$covered_pins / $tracks_per_micron * $microns}]
set north_band [expr {int(ceil(max($buffer_height, $turn_height) / $row_height)) * $row_height + $halo_y}]

# The quarters stand in two face-to-face pairs, each around a channel that
# holds their read, write and fill logic. A fill beat carries quarters 0 and 1,
# then 2 and 3, so the low half of the memory port feeds quarters 0 and 2 (west
# channel) and the high half quarters 1 and 3 (east channel).
#
# The quarters stand upside down, MX facing west and R180 east. Their read data
# pins, in the lowest 37 um of the master, then face the drain buffer under the
# memory edge, and the address and control pins face issue below. Upright, the
# old-value multiplexer and the drain buffer gathered at the foot of one channel,
# and the 256 read bits of the other pair crossed the two middle quarters there
# on M6, the only horizontal layer over an SRAM, which overflowed by 47 tracks.
set middle [expr {$core_left + (($core_width / 2) / $site_width) * $site_width}]
set quarter_bottom [legal_bottom $quarter_master MX [expr {$core_top - $north_band - $quarter_height}] -1 $grid]
set channel [expr {$middle - $quarter_width - ($core_left + $quarter_width)}]
set least_channel [expr {2 * $halo_x + 14 * $microns}]
if {$channel < $least_channel} {
  error "macro placement: channels of [expr {$channel / double($microns)}] um, under the\
    [expr {$least_channel / double($microns)}] um that tapped rows need beside the quarters"
}
set placements [list \
  [dict get $quarters 0] $core_left $quarter_bottom R180 \
  [dict get $quarters 2] [expr {$middle - $quarter_width}] $quarter_bottom MX \
  [dict get $quarters 1] $middle $quarter_bottom R180 \
  [dict get $quarters 3] [expr {$core_right - $quarter_width}] $quarter_bottom MX]

# Execute writes the undo log and the completion queue reads it back, so its
# SRAMs sit at the spine corners with their pins toward the middle: old values
# west, addresses and epochs east. They are flush with the core, so that no
# short rows are left beside them.
set values_master [$log_values getMaster]
set records_master [$log_records getMaster]
set values_bottom [legal_bottom $values_master MY $core_bottom 1 $grid]
set records_bottom [legal_bottom $records_master R0 $core_bottom 1 $grid]
lappend placements \
  $log_values $core_left $values_bottom MY \
  $log_records [expr {$core_right - [$records_master getWidth]}] $records_bottom R0
set middle_band [expr {$quarter_bottom - $values_bottom - [$values_master getHeight] - 2 * $halo_y}]
if {$middle_band < 14 * $microns} {
  error "macro placement: [expr {$middle_band / double($microns)}] um between the quarters and the undo log"
}

foreach {inst x y orientation} $placements {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro placement: %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($microns)}] [expr {$y / double($microns)}] $orientation]
}

# Hold-buffer room in front of each pin edge: a soft blockage, so that global
# placement leaves half of it free for the five buffers of every input.
set hold_cell [lindex $::env(HOLD_BUF_CELL) 0]
set hold_area [get_property [lindex [get_lib_cells $hold_cell] 0] area]
foreach {inst x y orientation} $placements {
  set master [$inst getMaster]
  set inputs {}
  foreach pin [get_lib_pins [$master getName]/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend inputs [get_name $pin]
    }
  }
  set strip [expr {5 * [llength [lsort -unique $inputs]] * $hold_area / 0.5 / ([$master getHeight] / double($microns)) * $microns}]
  set strip [expr {int(ceil($strip / $site_width)) * $site_width}]
  set box [$inst getBBox]
  if {$orientation in {MY R180}} {
    set left [expr {[$box xMax] + $halo_x}]
  } else {
    set left [expr {[$box xMin] - $halo_x - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] [expr {$left + $strip}] [$box yMax]]
  $blockage setSoft
  puts [format "macro placement: hold room %.3f um beside %s" [expr {$strip / double($microns)}] [$inst getName]]
}
