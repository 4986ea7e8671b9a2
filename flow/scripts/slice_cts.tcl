# Clock tree set-up: clock wire values, SRAM clock pins off the clock net

# The tree is routed on M4 to M6. The platform's clock wire value is about 2.7 times
# the resistance of M5, which made the tree deeper and later than it needs to be.
set_wire_rc -clock -layer M5

# The tree builder gives macros an early branch of their own, which clocks the SRAMs
# well ahead of the registers and costs hold buffers at every SRAM input. Their clock
# pins leave the net here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [find_macros] {
  set master [[$inst getMaster] getName]
  set clock_pins {}
  foreach pin [get_lib_pins $master/*] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins [get_name $pin]
    }
  }
  foreach name [lsort -unique $clock_pins] {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock tree: [$inst getName]/$name is unconnected"
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Every input port that switches must reach the logic through a buffer. Placement has
# left an input that feeds a logic gate directly (mem_fill_valid on one netlist), so
# any such port gets one here.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net
      lappend buffered [$bterm getName]
      break
    }
  }
}
puts "clock tree: buffers put on the input ports [join $buffered {, }]"
