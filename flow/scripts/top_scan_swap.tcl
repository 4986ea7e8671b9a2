# Scan flip-flops in place of the top's flip-flops

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en net"
}

# The reset synchronizer's two flops have an asynchronous set and reset, which no
# scan flop of the kit has. They stay plain flops, off the chains, and are tested
# through the reset they release.
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx\d_} $master]} {
    lappend flops $inst
  } elseif {[regexp {^DFFASRHQN} $master]} {
    lappend kept [$inst getName]
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    error "scan swap: [$inst getName] ($master) has no scan twin"
  }
}

# The kit's scan flop shares only CLK, D and QN with the plain one, so each flop is
# rebuilt under its own name, which keeps the registers paired with the RTL.
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} twin
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flip-flops now scan flip-flops, [llength $kept] left off the chains: [join $kept {, }]"
