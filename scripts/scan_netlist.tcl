# Netlist of a routed layout for the scan shift simulation: SCAN_DEF in, SCAN_NETLIST out,
# SCAN_LEFS for the abstracts of hardened blocks

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(SCAN_LEFS)]} {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
}
read_def $::env(SCAN_DEF)

# Taps, fill and decaps have no signal pins, and stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
