# Port sides: spine edge south, memory edge north

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# The spine pins sit between the undo-log SRAMs at the south corners
set spine_left [$core xMin]
set spine_right [$core xMax]
foreach inst [find_macros] {
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + 10 * $microns} {
    continue
  }
  if {[$box xMin] == [$core xMin]} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}

# Ports by name. A fill beat carries quarters 0 and 1 in its low and high
# halves, then 2 and 3, so each half of the data ports goes above the channel
# of its two quarters.
set spine {}
set memory {}
set memory_low {}
set memory_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(in_|out_|log_rd_|scan_)} $name] || $name in {clk rst_n drained release release_held}} {
    lappend spine $name
  } elseif {[regexp {^mem_(fill|wr)_data\[(\d+)\]$} $name -> - bit]} {
    if {$bit < 128} {
      lappend memory_low $name
    } else {
      lappend memory_high $name
    }
  } elseif {[string match mem_* $name]} {
    lappend memory $name
  } elseif {[$bterm getSigType] ni {POWER GROUND}} {
    error "pin placement: port $name belongs to no edge"
  }
}

proc span {edge from to microns} {
  format "%s:%.3f-%.3f" $edge [expr {$from / double($microns)}] [expr {$to / double($microns)}]
}
set_io_pin_constraint -pin_names $spine -region [span bottom $spine_left $spine_right $microns]
set_io_pin_constraint -pin_names $memory -region [span top [$die xMin] [$die xMax] $microns]
set_io_pin_constraint -pin_names $memory_low -region [span top [$die xMin] $middle $microns]
set_io_pin_constraint -pin_names $memory_high -region [span top $middle [$die xMax] $microns]
puts "pin placement: [llength $spine] spine pins south, [expr {[llength $memory] + [llength $memory_low] + [llength $memory_high]}] memory pins north"
