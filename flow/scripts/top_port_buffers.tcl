# A buffer at every port but the clocks, placed beside its pin: in the port-buffer strip
# for the memory links on the north and south edges, just inside the core on the west and
# east edges. The stock port buffering placed the south strip's buffers in the spine.
# Each is dont_touch, so that no repair stage can take one out (the routed repair of
# run 13 removed the buffer of mem2_flush_ack).

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set buffer_cell BUFx4_ASAP7_75t_R
set master [[ord::get_db] findMaster $buffer_cell]

# The request link's inputs meet the port and skid registers a few microns from their pins, and
# those registers' clock, late by the tree's on-chip variation, missed hold against the port's
# minimum delay by up to 22 ps at the fast corner (run 16e), which took two or three hold buffers
# for each of the 321 bits. Their port buffer is the kit's slowest hold buffer instead, which
# takes about 16 ps more at the fast corner and leaves their 450 ps setup budget ample room.
# req_valid keeps a plain buffer: it ends at the enables of the port's clock gates, whose
# clock comes about 280 ps before the registers', and the delay cell's 113 ps took that path
# to -52 ps at global routing once the repairs kept to LVT and RVT.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# The memory links run straight between their ports and the slices, and their 550 ps budgets
# leave the port buffer and its wire about 50 ps (run 16g: 18 ps short at global routing). Their
# buffer is the faster BUFx6f, about 18 ps quicker than BUFx4 at the slow corner.
set fast_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

# Rows of the strips, between the core edge and the slices
set south_edge [$core yMax]
set north_edge [$core yMin]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst getOrient] eq "MX" } {
    set south_edge [expr { min($south_edge, [[$inst getBBox] yMin]) }]
  } else {
    set north_edge [expr { max($north_edge, [[$inst getBBox] yMax]) }]
  }
}
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $south_edge } {
    set south_top [expr { max($south_top, [$box yMax]) }]
  }
  if { [$box yMin] >= $north_edge } {
    set north_bottom [expr { min($north_bottom, [$box yMin]) }]
  }
}
set inset [expr { round(1.0 * $microns) }]

set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $name in $clock_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] == 0 || [$bterm getIoType] ni {INPUT OUTPUT} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y <= [$core yMin] } {
    set y [expr { ([$core yMin] + $south_top) / 2 }]
  } elseif { $y >= [$core yMax] } {
    set y [expr { ($north_bottom + [$core yMax]) / 2 }]
  } elseif { $x <= [$core xMin] } {
    set x [expr { [$core xMin] + $inset }]
  } else {
    set x [expr { [$core xMax] - $inset }]
  }

  # The port keeps its net, which carries the port's name in the netlist. Every other pin
  # of that net moves to a new net behind the buffer.
  set cell_master $master
  if { [regexp {^req_data} $name] } {
    set cell_master $delay_master
  } elseif { [regexp {^mem\d_(fill_|rd_|wr_)} $name] } {
    set cell_master $fast_master
  }
  set buffer [odb::dbInst_create $block $cell_master port_buffer_$count]
  set inner_net [odb::dbNet_create $block port_net_$count]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner_net
    $cell setDoNotTouch $held
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr { $x - [$cell_master getWidth] / 2 }] [expr { $y - [$cell_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr count
}
global_connect
puts "port buffers: $count ports buffered with $buffer_cell, the request link's inputs with [$delay_master getName], the memory links with [$fast_master getName]"

source [file join [file dirname [info script]] top_place_def.tcl]
