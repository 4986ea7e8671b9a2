# stage: floorplan, fails: macros:orientation
foreach inst [$block getInsts] {
  if {[string match *quarter*0* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    set location [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
  }
}
