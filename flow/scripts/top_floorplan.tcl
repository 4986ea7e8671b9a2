# Top outline, sized from the slice abstract and the spine's track demand

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Slices by master, in instance order
set slice_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pac_slice" } {
    lappend slice_names [$inst getName]
  }
}
set slice_names [lsort -dictionary $slice_names]
set slice_count [llength $slice_names]
if { $slice_count == 0 || $slice_count % 2 != 0 } {
  utl::error FLW 901 "Expected an even number of pac_slice instances, found $slice_count."
}
set columns [expr { $slice_count / 2 }]

set slice_master [[$block findInst [lindex $slice_names 0]] getMaster]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]

# Channel between neighbouring slices and margin from die edge to core
set channel 10.0
set edge_margin 2.16

# Each memory port gets a buffer next to its pin, in a strip of rows between the core's
# north or south edge and the slices. A slice edge holds about 560 port buffers, which
# take 17% of eight rows (2.16 um) across its width. The rows halo comes on top.
set port_rows 8
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    set row_height [expr { [$site getHeight] / double($dbu) }]
  }
}
set port_strip [expr { $::env(MACRO_ROWS_HALO_Y) + $port_rows * $row_height }]

# Spine height
# The request bus runs the whole spine and each column's completion bus runs
# from its merge register to the west edge, so next to the west edge every
# one of these wires is side by side. We give them half of the M4 and M6
# tracks and leave the other half to the spine's local wiring and M6 straps.
proc count_ports { block pattern } {
  set count 0
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      incr count
    }
  }
  return $count
}
set request_wires [count_ports $block "req_data*"]
set completion_wires [expr { $columns * [count_ports $block "cpl_data*"] }]
set spine_wires [expr { $request_wires + $completion_wires }]

set tracks_per_um 0.0
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set tracks_per_um [expr { $tracks_per_um + $dbu / double([$layer getPitch]) }]
}
set track_share 0.5
set spine_for_wires [expr { $spine_wires / ($track_share * $tracks_per_um) }]

# The spine must also hold the top's own cells at a modest density.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
set die_width [expr { 2 * $edge_margin + $columns * $slice_width + ($columns - 1) * $channel }]
set spine_cell_density 0.4
set spine_for_cells [expr { $cell_area / ($spine_cell_density * ($die_width - 2 * $edge_margin)) }]

set spine_height [expr { max($spine_for_wires, $spine_for_cells) }]
set die_height [expr { 2 * ($edge_margin + $port_strip) + 2 * $slice_height + $spine_height }]

# One M6 pitch more each way leaves room to move the slices onto the M6 tracks.
set m6 [$tech findLayer M6]
set die_width [expr { $die_width + [$m6 getPitch] / double($dbu) }]
set die_height [expr { $die_height + [$m6 getPitch] / double($dbu) }]

puts [format "Spine: %d request and %d completion wires over %.2f tracks/um at %.0f%% use: %.2f um" \
  $request_wires $completion_wires $tracks_per_um [expr { 100 * $track_share }] $spine_for_wires]
puts [format "Spine: %.0f um2 of cells at %.0f%% density: %.2f um" \
  $cell_area [expr { 100 * $spine_cell_density }] $spine_for_cells]

# Outline on the manufacturing grid
set grid [$tech getManufacturingGrid]
proc to_grid { value grid dbu } {
  return [expr { int(ceil($value * $dbu / $grid)) * $grid / double($dbu) }]
}
set die_width [to_grid $die_width $grid $dbu]
set die_height [to_grid $die_height $grid $dbu]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $edge_margin $edge_margin \
  [expr { $die_width - $edge_margin }] [expr { $die_height - $edge_margin }]]
puts [format "Die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# Slice origins before they are put on the track grid: first half north (R0),
# second half south (MX), slice i and i + columns share a column.
set ::slice_plan {}
for { set index 0 } { $index < $slice_count } { incr index } {
  set column [expr { $index % $columns }]
  set x [expr { $edge_margin + $column * ($slice_width + $channel) }]
  if { $index < $columns } {
    set y [expr { $edge_margin + $port_strip + $slice_height + $spine_height }]
    set orient R0
  } else {
    set y [expr { $edge_margin + $port_strip }]
    set orient MX
  }
  lappend ::slice_plan [lindex $slice_names $index] $x $y $orient
}
