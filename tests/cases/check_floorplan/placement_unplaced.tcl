# stage: placement, fails: placement
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
    break
  }
}
