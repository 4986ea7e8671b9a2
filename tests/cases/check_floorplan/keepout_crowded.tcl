# stage: placement, fails: keepouts
set macro [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] {fakeram_256x128 *}] 0 1]
set box [$macro getBBox]
set count 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [incr count] % 40 == 0} {
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
