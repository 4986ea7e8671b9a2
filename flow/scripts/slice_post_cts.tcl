# After the tree: scan chains by clock leaf, SRAM clocks onto the register tree,
# constraints read again, timing repair

source [file join [file dirname [info script]] slice_scan_reorder.tcl]
set block [ord::get_db_block]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells of the ungated register tree: buffers and inverters reached from the clock
# net through buffers and inverters alone
set tree {}
set nets [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]]
set pending [lmap name $nets {$block findNet $name}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend tree $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
if {![llength $tree]} {
  error "clock tree: no buffer of the register tree found"
}

# Port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency of a pin at the slow corner, midway between its early and late arrival
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# The SRAMs are clocked 50 ps ahead of the registers' mean. Their inputs need 50 ps
# of hold, which would otherwise take hold buffers at every input pin, in the channels
# that are already the most crowded, while their outputs have over 400 ps of setup
# slack to give.
set clock [get_name [lindex [all_clocks] 0]]
set mean [mean_clock_arrival $clock slow]
set target [expr {$mean - 50}]

# The registers near the memory edge all sit behind clock gates, so the ungated tree
# ends far from the write-buffer SRAMs. Each SRAM clock pin gets its own chain of buffers,
# one every 45 um, from a copy of an ungated tree buffer placed beside it. The buffer
# is the one whose latency, plus about 30 ps for each buffer of the chain, comes nearest
# the aim.
set microns [$block getDbUnitsPerMicron]
set step [expr {45 * $microns}]
set stage_delay 30.0
set repeater [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best {}
  foreach cell $tree {
    if {![string match BUF* [[$cell getMaster] getName]]} {
      continue
    }
    lassign [centre [$cell getBBox]] x y
    set stages [expr {1 + (abs($x - $pin_x) + abs($y - $pin_y)) / $step}]
    set input [lindex [get_pins -of_objects [get_cells [$cell getName]] -filter "direction==input"] 0]
    set miss [expr {abs([latency $input] + $stages * $stage_delay - $target)}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $cell $stages]
    }
  }
  lassign $best miss cell stages
  lassign [centre [$cell getBBox]] start_x start_y
  foreach cell_iterm [$cell getITerms] {
    if {[$cell_iterm isInputSignal]} {
      set source [$cell_iterm getNet]
    }
  }

  # Buffers along the path, first north or south, then east or west
  set length [expr {abs($pin_x - $start_x) + abs($pin_y - $start_y)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stages > 1 ? $length * $stage / ($stages - 1) : 0}]
    set rise [expr {min($along, abs($pin_y - $start_y))}]
    set y [expr {$start_y + ($pin_y >= $start_y ? $rise : -$rise)}]
    set run [expr {$along - $rise}]
    set x [expr {$start_x + ($pin_x >= $start_x ? $run : -$run)}]
    set buffer [odb::dbInst_create $block $repeater sram_clock_buffer_${index}_$stage]
    set net [odb::dbNet_create $block sram_clock_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$repeater getWidth] / 2}] [expr {$y - [$repeater getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $iterm connect $source
  puts [format "clock tree: %s/%s from %s through %d buffers over %.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$cell getName] $stages [expr {$length / double($microns)}]]
  incr index
}
global_connect

estimate_parasitics -placement
puts [format "clock tree: registers' mean latency %.1f ps at the slow corner, SRAMs aimed at %.1f ps" $mean $target]
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "clock tree: %s at %.1f ps" [get_full_name $pin] [latency $pin]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Hold is repaired here to twice the margin, because placement estimates move by a
# few picoseconds at global routing, and every end that falls under the margin
# there takes another buffer.
set ::env(HOLD_SLACK_MARGIN) [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
repair_timing_helper

# Hold buffers gather in the densest rows, those of the in-flight table, where they
# filled every site and overflowed the horizontal tracks. A site of space on each
# side of them spreads those rows before routing.
set_placement_padding -masters [get_lib_cells */HB*] -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
