# Scan chains reordered by clock leaf, once the tree is built

# Chains are stitched by location before the tree exists, so most links join flops on
# different branches of the tree, often behind different clock gates. The on-chip
# variation of the branches that they do not share then counts against hold, and
# every such link took a hold buffer. Each chain keeps its flip-flops, its first and
# its last, but its flip-flops now run leaf by leaf: a link within one leaf shares the
# whole clock path, and needs no hold buffer.

set block [ord::get_db_block]

# The flip-flop or port behind a scan input, through the buffers and inverter pairs
# that repair put on the flip-flops' outputs
proc scan_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $net]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan reorder: [$inst getName] drives a scan input and is no buffer or inverter"
    }
    set net [$input getNet]
  }
}

set flops {}
set next [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  if {$kind eq "flop"} {
    dict set next $source $inst
  } else {
    dict set first [[lindex [$source getBTerms] 0] getName] $inst
  }
}

set reordered 0
for {set chain 0} {[dict exists $first "scan_in\[$chain\]"]} {incr chain} {
  # Old order, from the scan input to the flip-flop that feeds the scan output
  set order [list [dict get $first "scan_in\[$chain\]"]]
  while {[dict exists $next [lindex $order end]]} {
    lappend order [dict get $next [lindex $order end]]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [scan_source [$scan_out getNet]] kind last
  if {$kind ne "flop" || $last ne [lindex $order end]} {
    error "scan reorder: chain $chain does not end on scan_out\[$chain\]"
  }

  # New order: the flip-flops of one leaf together, each leaf and each flip-flop
  # within it the nearest one not yet taken, from the first flip-flop on; the first
  # and last flip-flops stay where they are
  set leaves [dict create]
  foreach inst [lrange $order 1 end-1] {
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[$inst getLocation]]
  }
  set new [list [lindex $order 0]]
  lassign [[lindex $order 0] getLocation] x y
  while {[dict size $leaves]} {
    set best {}
    dict for {leaf members} $leaves {
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set members [dict get $leaves [lindex $best 1]]
    dict unset leaves [lindex $best 1]
    while {[llength $members]} {
      set nearest {}
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $member]
        }
      }
      set member [lindex $nearest 1]
      lappend new [lindex $member 0]
      lassign [lrange $member 1 2] x y
      set members [lsearch -all -inline -not -exact $members $member]
    }
  }
  lappend new [lindex $order end]

  # Each scan input joins the output net of its new predecessor
  foreach previous [lrange $new 0 end-1] inst [lrange $new 1 end] {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect [[$previous findITerm QN] getNet]
  }
  incr reordered [llength $new]
  puts "scan reorder: chain $chain of [llength $new] flip-flops"
}

# Buffers and inverters left with no load once their scan inputs moved
set removed 0
set dead 1
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set dead 1
    }
  }
}
puts "scan reorder: $reordered flip-flops, $removed unloaded buffers removed"
