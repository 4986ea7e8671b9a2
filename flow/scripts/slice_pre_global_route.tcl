# Hold buffers that the repair at global routing adds keep a site of space on each
# side, as those of the clock tree step do, so that the densest rows stay routable.
set_placement_padding -masters [get_lib_cells */HB*] -left 1 -right 1

# M6 capacity
# The platform's 25% cut of every layer stands in for pin access and for the strap
# pairs, which global routing does not count on M6. Over the middle SRAM pair there
# is no pin access and only every second strap pair, so 15% is cut there and the
# 25% is kept elsewhere (0.85 times 0.88).
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set halo [expr {round($::env(SLICE_PAIR_HALO) * $microns)}]
set pair {}
foreach name {{u_write_buffer.g_quarter[2].u_sram.u_ram} {u_write_buffer.g_quarter[1].u_sram.u_ram}} {
  lappend pair [[$block findInst $name] getBBox]
}
set left [expr {(min([[lindex $pair 0] xMin], [[lindex $pair 1] xMin]) - $halo) / $microns}]
set right [expr {(max([[lindex $pair 0] xMax], [[lindex $pair 1] xMax]) + $halo) / $microns}]
set bottom [expr {min([[lindex $pair 0] yMin], [[lindex $pair 1] yMin]) / $microns}]
set top [expr {max([[lindex $pair 0] yMax], [[lindex $pair 1] yMax]) / $microns}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $microns}]
set die_right [expr {[$die xMax] / $microns}]
set die_bottom [expr {[$die yMin] / $microns}]
set die_top [expr {[$die yMax] / $microns}]
set_global_routing_layer_adjustment M6 0.15
foreach region [list \
  [list $die_left $die_bottom $left $die_top] \
  [list $right $die_bottom $die_right $die_top] \
  [list $left $die_bottom $right $bottom] \
  [list $left $top $right $die_top]] {
  set_global_routing_region_adjustment $region -layer M6 -adjustment 0.12
}
