# Top pins: memory links at their slices' pins, the link on the west, the register bus and scan on the east

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set placed [dict create]

# Pin shapes reach 0.1 um into the die from its edge, over the least area of M4 to M6.
set pin_length 0.1

# Memory links
# Each top pin goes straight above (north row) or below (south row) the slice
# pin that it feeds, on the same layer, so the wire is one short stub.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pac_slice" } {
    continue
  }
  set inward [expr { round($pin_length * $dbu / 2) }]
  if { [$inst getOrient] eq "R0" } {
    set edge_y [expr { [$die yMax] - $inward }]
  } else {
    set edge_y [expr { [$die yMin] + $inward }]
  }
  set used_x [dict create]
  set prefix ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { ![string match "mem_*" [$mterm getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      place_pin -pin_name $name -layer [$layer getName] \
        -pin_size [list [expr { [$layer getWidth] / double($dbu) }] $pin_length] \
        -location [list [expr { $x / double($dbu) }] [expr { $edge_y / double($dbu) }]]
      dict set placed $name 1
      dict lappend used_x [$layer getName] $x
      regexp {^(mem[0-9]+_)} $name -> prefix
    }
  }
  if { $prefix eq "" } {
    utl::error FLW 902 "[$inst getName] has no memory port connected to a top pin."
  }

  # Flush handshake of this controller, on free tracks near the slice's middle
  set layer_name [lindex [dict keys $used_x] 0]
  set track_x [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX]
  set pitch [expr { [lindex $track_x 1] - [lindex $track_x 0] }]
  set center [expr { ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 }]
  set x [expr { [lindex $track_x 0] + round(double($center - [lindex $track_x 0]) / $pitch) * $pitch }]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match "${prefix}flush_*" $name] } {
      continue
    }
    set step 0
    while { 1 } {
      set candidate [expr { $x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch }]
      set free 1
      foreach other [dict get $used_x $layer_name] {
        if { abs($other - $candidate) < 2 * $pitch } {
          set free 0
          break
        }
      }
      if { $free } {
        break
      }
      incr step
    }
    place_pin -pin_name $name -layer $layer_name \
      -pin_size [list [expr { [[$tech findLayer $layer_name] getWidth] / double($dbu) }] $pin_length] \
      -location [list [expr { $candidate / double($dbu) }] [expr { $edge_y / double($dbu) }]]
    dict set placed $name 1
    dict lappend used_x $layer_name $candidate
  }
}

# Spine span, between the two rows
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pac_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set spine_high [expr { min($spine_high, [$box yMin]) }]
  } else {
    set spine_low [expr { max($spine_low, [$box yMax]) }]
  }
}

# Side pins are spread evenly over the spine span, alternating between M4 and
# M6 so that each layer keeps several free tracks between neighbouring pins.
proc place_side_pins { block patterns edge_x low high pin_length placed_name } {
  upvar $placed_name placed
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set layers {M4 M6}
  set per_layer [expr { (double([llength $names]) + 1) / [llength $layers] }]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set track_y [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    set pitch [expr { [lindex $track_y 1] - [lindex $track_y 0] }]
    set slot [expr { $index / [llength $layers] }]
    set y [expr { $low + ($slot + 0.5) * ($high - $low) / $per_layer }]
    set y [expr { [lindex $track_y 0] + round(($y - [lindex $track_y 0]) / $pitch) * $pitch }]
    place_pin -pin_name $name -layer $layer \
      -pin_size [list $pin_length [expr { [[$tech findLayer $layer] getWidth] / double($dbu) }]] \
      -location [list [expr { $edge_x / double($dbu) }] [expr { $y / double($dbu) }]]
    dict set placed $name 1
    incr index
  }
}

# CXL link on the west edge, clock in the middle of the request and completion pins
place_side_pins $block {flush_req flush_ack req_valid req_ready req_data* clk rst_n cpl_valid cpl_ready cpl_data*} \
  [expr { [$die xMin] + round($pin_length * $dbu / 2) }] $spine_low $spine_high $pin_length placed

# Register bus and scan on the east edge
place_side_pins $block {hclk hresetn ahb_* scan_en scan_in* scan_out*} \
  [expr { [$die xMax] - round($pin_length * $dbu / 2) }] $spine_low $spine_high $pin_length placed

set missing {}
foreach bterm [$block getBTerms] {
  if { ![dict exists $placed [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 903 "Ports without a side: [lrange $missing 0 19]"
}
puts "Placed [dict size $placed] pins."
