# Scan enable tree and four scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set database [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts a set of {item x y} across its longer side, in proportion to the
# clusters that each part will hold, until no part holds more than the limit.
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

# Scan enable tree. Leaves drive at most 32 scan and clock-gate enables, upper
# levels 12 buffers. The buffers are dont_touch, because timing-driven
# placement takes out every other buffer.
set scan_enable [$block findNet scan_en]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lappend sinks [list $iterm {*}[centre $inst]]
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
    set name scan_en_buffer_${level}_$buffers
    set buffer [odb::dbInst_create $block $buffer_cell $name]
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

# Chains. The flops are cut by x into eight strips of equal count, and chain k
# runs north through strip 2k and back south through strip 2k+1, so it starts
# and ends near its pins on the spine edge. Within a strip the chain snakes
# across bands four rows high.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set strips 8
set band [expr {4 * [[[lindex $flops 0 0] getMaster] getHeight]}]
set order {}
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * [llength $flops] / $strips}]
  set last [expr {($strip + 1) * [llength $flops] / $strips - 1}]
  set snake {}
  set rows [dict create]
  foreach flop [lrange $flops $first $last] {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend snake {*}$members
    set forward [expr {!$forward}]
  }
  if {$strip % 2} {
    set snake [lreverse $snake]
  }
  lappend order {*}$snake
}

set chains 4
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $order] / $chains}]
  set last [expr {($chain + 1) * [llength $order] / $chains - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lrange $order $first $last] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  # scan_out comes tied low from the RTL: drop its driver and join the port
  # to the chain's last output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [lsearch -all -not [lmap iterm [$tied getITerms] {$iterm isOutputSignal}] 1]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      if {$source ne "NULL" && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
        odb::dbNet_destroy $source
      }
    }
    odb::dbNet_destroy $tied
  }
  puts "scan stitch: chain $chain of [expr {$last - $first + 1}] flip-flops"
}
