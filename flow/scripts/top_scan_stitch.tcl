# Scan enable tree and the top's three scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set database [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts a set of {item x y} across its longer side until no part holds more than the limit
proc clusters {items limit} {
  set parts [expr {([llength $items] + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {int(round([llength $sorted] * double($parts / 2) / $parts))}]
  concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit] [clusters [lrange $sorted $cut end] $limit]
}

# Scan enable tree over the top's scan flops and the slices' scan_en pins. Leaves
# drive at most 32 enables, upper levels 12 buffers. The buffers are dont_touch,
# because timing-driven placement takes out every other buffer.
set scan_enable [$block findNet scan_en]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
  }
}
set limit 32
set buffer_cell [$database findMaster BUFx4_ASAP7_75t_L]
set level 0
set buffers 0
set tree {}
while {[llength $sinks] > $limit} {
  set next {}
  foreach cluster [clusters $sinks $limit] {
    set x [expr {([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]]) / [llength $cluster]}]
    set y [expr {([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]]) / [llength $cluster]}]
    set buffer [odb::dbInst_create $block $buffer_cell scan_en_buffer_${level}_$buffers]
    set net [odb::dbNet_create $block scan_en_net_${level}_$buffers]
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$x - [$buffer_cell getWidth] / 2}] [expr {$y - [$buffer_cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set sinks $next
  set limit 12
  set buffer_cell [$database findMaster BUFx8_ASAP7_75t_L]
  incr level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
global_connect
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"

# Scan flops by clock
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set branch [$clock_net getName]
  # A flop behind a clock gate shifts on the gate's own clock, since scan_en opens the gate.
  foreach driver [$clock_net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set clock_net [[[$driver getInst] findITerm CLK] getNet]
    }
  }
  set clock [$clock_net getName]
  if {![dict exists $domains $clock]} {
    error "scan stitch: [$inst getName] is clocked by $clock, which has no chain"
  }
  dict lappend domains $clock [list $inst {*}[centre $inst] $branch]
}

# A chain runs west and back east, so it starts and ends near its pins on the east edge.
# Flops behind one clock gate follow each other: a scan path from one gated tree into
# another has little common clock path, and its on-chip variation took a hold buffer
# at nearly every such step (run 16b). The branches go west in turn by the middle of
# their flops, every second one on the way out and the rest on the way back.
proc loop_order {flops} {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [lindex $flop 3] $flop
  }
  set order {}
  dict for {branch members} $branches {
    set xs [lmap flop $members {lindex $flop 1}]
    lappend order [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $members]
  }
  set order [lsort -integer -decreasing -index 0 $order]
  set out {}
  set back {}
  foreach {west_going east_going} $order {
    lappend out {*}[lsort -integer -decreasing -index 1 [lindex $west_going 1]]
    if {$east_going ne ""} {
      set back [concat [lsort -integer -index 1 [lindex $east_going 1]] $back]
    }
  }
  concat $out $back
}

# The spine's clk flops make chains 32 (south half) and 33 (north half), the hclk
# flops chain 34.
set clk_flops [lsort -integer -index 2 [dict get $domains clk]]
set half [expr {[llength $clk_flops] / 2}]
set chains [list \
  32 [loop_order [lrange $clk_flops 0 [expr {$half - 1}]]] \
  33 [loop_order [lrange $clk_flops $half end]] \
  34 [loop_order [dict get $domains hclk]]]

set tie_nets {}
foreach {chain order} $chains {
  # No chain ends on a synchronizer's first stage: such a flop moves to the front.
  set last [lindex $order end 0]
  if {[string match *_sync.stage1* [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  # scan_out comes tied low from the RTL: drop its driver and join the port to the
  # chain's last output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [lsearch -all -not [lmap iterm [$tied getITerms] {$iterm isOutputSignal}] 1]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend tie_nets [[$input getNet] getName]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  puts "scan stitch: chain $chain of [llength $order] flip-flops, ending on [[lindex $order end 0] getName]"
}

# The tie cell behind the old scan_out buffers goes once nothing else reads it
foreach name [lsort -unique $tie_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
