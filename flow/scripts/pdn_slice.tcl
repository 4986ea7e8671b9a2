# Slice power grid: M1 and M2 rails, M5 straps over cells and SRAMs, M6 straps between the reserved bands

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The reserved bands are the M6 routing obstructions made just before the grid
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 3} {
  error "power grid: the reserved M6 bands are missing"
}
lassign [lindex $bands 1] - first_top
lassign [lindex $bands 2] second_bottom second_top
set period [expr {($second_top - $first_top) / double($microns)}]

# M6 carries one VSS and VDD pair per band period, centred in the gap between
# two bands, so the pattern stays its own mirror image about x. The slice may
# drop 0.4% of the supply, most of it along the M1 and M2 rails between M5
# pairs, so the M5 pairs stand at half the band period.
set m6_width 0.288
set m6_spacing 0.096
set gap_middle [expr {($first_top + $second_bottom) / 2}]
set core_bottom [[$block getCoreArea] yMin]
set m6_offset [expr {fmod(($gap_middle - $core_bottom) / double($microns) - $m6_spacing / 2 - $m6_width / 2, $period)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$period / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $period -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs take their supply from the M5 straps that cross their M4 pins
set srams [lsort -unique [lmap inst [find_macros] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
