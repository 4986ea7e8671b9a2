# Top power grid: M9 bump array, M8/M9 straps under the bumps, M7 over the die, rails and M5/M6 in the spine

set block [ord::get_db_block]
set core [$block getCoreArea]
proc um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps sit at a 50 um pitch, VDD and VSS alternating in both directions. Each
# bump lands on a 16 um pad over the M9 straps of its own net; the straps of
# the other net pass under the pad without a via. Under each bump row (M8) and
# bump column (M9) run two pairs of 1.6 um straps, so a band is 13.0 um across
# and fits under the pad. The grid generator drops straps of the other net
# closer than about 2.1 um, so they are 2.2 um apart. The array is centred on
# the core with every band inside it.
set bump_pitch 50.0
set bump_pad 16.0
set strap_width 1.6
set strap_spacing 2.2
set band_straps 4
set band_width [expr { $band_straps * $strap_width + ($band_straps - 1) * $strap_spacing }]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set bump_columns [expr { int(($core_width - $band_width) / $bump_pitch) + 1 }]
set bump_rows [expr { int(($core_height - $band_width) / $bump_pitch) + 1 }]
set first_x [expr { [um [$core xMin]] + ($core_width - ($bump_columns - 1) * $bump_pitch) / 2 }]
set first_y [expr { [um [$core yMin]] + ($core_height - ($bump_rows - 1) * $bump_pitch) / 2 }]
set ::bump_sites {}
for { set row 0 } { $row < $bump_rows } { incr row } {
  for { set column 0 } { $column < $bump_columns } { incr column } {
    set net [expr { ($row + $column) % 2 ? "VSS" : "VDD" }]
    lappend ::bump_sites [expr { $first_x + $column * $bump_pitch }] \
      [expr { $first_y + $row * $bump_pitch }] $net
  }
}
set ::bump_pad $bump_pad
puts [format "Bump array: %d x %d at %.1f um, first at (%.3f, %.3f)" \
  $bump_columns $bump_rows $bump_pitch $first_x $first_y]

# Core grid
define_pdn_grid -name top -voltage_domains CORE

# Rails and spine straps
# M5 is drawn over the whole core, and the generator trims each strap back to
# the spine, where the M6 straps meet it.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 is held to the spine by its offset and count, because the slices leave
# their reserved M6 bands open in their abstract.
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pac_slice" } {
    continue
  }
  if { [$inst getOrient] eq "R0" } {
    set spine_high [expr { min($spine_high, [[$inst getBBox] yMin]) }]
  } else {
    set spine_low [expr { max($spine_low, [[$inst getBBox] yMax]) }]
  }
}
set spine_margin [expr { $::env(MACRO_ROWS_HALO_Y) + 1.0 }]
set spine_span [expr { [um [expr { $spine_high - $spine_low }]] - 2 * $spine_margin }]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 \
  -offset [expr { [um [expr { $spine_low - [$core yMin] }]] + $spine_margin }] \
  -number_of_straps [expr { int(($spine_span - 5.4 - 0.288) / 10.8) + 1 }]

# M6 in the port-buffer strips, one pair in each, which the M5 straps there and the M7
# straps above meet
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pac_slice" } {
    continue
  }
  if { [$inst getOrient] eq "MX" } {
    set south_strip [um [expr { [[$inst getBBox] yMin] - [$core yMin] }]]
  } else {
    set north_strip [um [expr { [$core yMax] - [[$inst getBBox] yMax] }]]
  }
}
set strip_rows [expr { $south_strip - $::env(MACRO_ROWS_HALO_Y) }]
set strip_pair [expr { 2 * 0.288 + 0.096 }]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [expr { ($strip_rows - $strip_pair) / 2 }] -number_of_straps 1
set north_rows [expr { $north_strip - $::env(MACRO_ROWS_HALO_Y) }]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [expr { [um [$core dy]] - $north_rows + ($north_rows - $strip_pair) / 2 }] -number_of_straps 1

# M7 over the whole die, VDD and VSS 5.4 um apart
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# M8 and M9 under the bumps
for { set strap 0 } { $strap < $band_straps } { incr strap } {
  set net [expr { $strap % 2 ? "VSS" : "VDD" }]
  # The generator's offset is to the strap's centre line.
  set shift [expr { $strap * ($strap_width + $strap_spacing) + $strap_width / 2 - $band_width / 2 }]
  add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $bump_pitch -nets $net \
    -offset [expr { $first_x + $shift - [um [$core xMin]] }] -number_of_straps $bump_columns
  add_pdn_stripe -grid top -layer M8 -width $strap_width -pitch $bump_pitch -nets $net \
    -offset [expr { $first_y + $shift - [um [$core yMin]] }] -number_of_straps $bump_rows
}

# Vias
# Cut pitches above M6 are widened from the generator's default to meet the
# kit's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# M7 lands on the slices' M6 supply pins. The halo keeps the spine's M5 and
# M6 straps out of the channels and the edge margins, and close to the
# slices only on their spine edge.
set side_halo 6.0
set spine_halo $::env(MACRO_ROWS_HALO_Y)
set outer_halo $spine_halo
define_pdn_grid -macro -name slice_north -cells pac_slice -orient R0 \
  -halo [list $side_halo $spine_halo $side_halo $outer_halo] -voltage_domains CORE
add_pdn_connect -grid slice_north -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -macro -name slice_south -cells pac_slice -orient MX \
  -halo [list $side_halo $outer_halo $side_halo $spine_halo] -voltage_domains CORE
add_pdn_connect -grid slice_south -layers {M6 M7} -cut_pitch {0.078 0.078}
