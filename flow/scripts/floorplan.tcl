# Slice outline from the netlist's area after the scan swap

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Instances by master
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}

# Standard cells at their scan areas, and the macros
set cell_area 0.0
set macro_area 0.0
set hold_pins 0
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $count * [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
    set inputs {}
    foreach pin [get_lib_pins $name/*] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend inputs [get_name $pin]
      }
    }
    incr hold_pins [expr {$count * [llength [lsort -unique $inputs]]}]
    continue
  }
  regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} name
  set cell_area [expr {$cell_area + $count * [get_property [lindex [get_lib_cells $name] 0] area]}]
}

# Every SRAM input needs about five hold buffers at every corner, because the
# SRAM model asks for 50 ps of hold. Their area is counted in from the start.
set hold_cell [lindex $::env(HOLD_BUF_CELL) 0]
set hold_area [expr {5 * $hold_pins * [get_property [lindex [get_lib_cells $hold_cell] 0] area]}]

# Core at the target utilization and aspect ratio (height over width)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_target [expr {($cell_area + $hold_area + $macro_area) / $utilization}]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width [expr {int(round(sqrt($core_target / $aspect) * $microns / $site_width)) * $site_width}]
set core_height [expr {int(round($core_width * $aspect / $row_height)) * $row_height}]

# The outline stays the one set at RTL freeze, which the top's floorplan and the hand-off
# views carry, whatever the netlist's area comes to later.
if {[info exists ::env(SLICE_CORE_SIZE)]} {
  lassign $::env(SLICE_CORE_SIZE) fixed_width fixed_height
  set core_width [expr {int(round($fixed_width * $microns / $site_width)) * $site_width}]
  set core_height [expr {int(round($fixed_height * $microns / $row_height)) * $row_height}]
}

# Core origin on the M1 track grid and the row grid, so the M2 track pattern of
# the platform lines up with the rows.
set margin [expr {int(ceil($::env(CORE_MARGIN) * $microns))}]
set x_step [expr {2 * $site_width}]
set core_x [expr {int(ceil(double($margin) / $x_step)) * $x_step}]
set core_y [expr {int(ceil(double($margin) / $row_height)) * $row_height}]
set die_width [expr {$core_x + $core_width + $core_x}]

# The die's middle must fall between two M6 tracks. The reserved M6 bands are
# then centred on it, and the slice mirrored about x keeps them, and its
# tracks, on the same grid.
set tracks [open $::env(MAKE_TRACKS)]
regexp {make_tracks M6 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} [read $tracks] -> m6_offset m6_pitch
close $tracks
set m6_offset [expr {int(round($m6_offset * $microns))}]
set m6_pitch [expr {int(round($m6_pitch * $microns))}]
set half_height [expr {($core_y + $core_height + $margin + 1) / 2}]
while {($half_height - $m6_offset - $m6_pitch / 2) % $m6_pitch != 0} {
  incr half_height
}
set die_height [expr {2 * $half_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$die_width / double($microns)}] [expr {$die_height / double($microns)}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  [expr {$core_x / double($microns)}] [expr {$core_y / double($microns)}] \
  [expr {($core_x + $core_width) / double($microns)}] [expr {($core_y + $core_height) / double($microns)}]]
unset ::env(CORE_UTILIZATION)

# Record
set core_area [expr {$core_width * $core_height / double($microns * $microns)}]
set record [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
  standard_cell_area_um2 [format %.1f $cell_area] \
  hold_buffer_area_um2 [format %.1f $hold_area] \
  sram_input_pins $hold_pins \
  macro_area_um2 [format %.1f $macro_area] \
  core_width_um [format %.3f [expr {$core_width / double($microns)}]] \
  core_height_um [format %.3f [expr {$core_height / double($microns)}]] \
  core_area_um2 [format %.1f $core_area] \
  die_area $::env(DIE_AREA) \
  core_area $::env(CORE_AREA) \
  utilization_pct [format %.2f [expr {100.0 * ($cell_area + $hold_area + $macro_area) / $core_area}]]] {
  puts $record "$label $value"
  puts "outline: $label $value"
}
close $record
