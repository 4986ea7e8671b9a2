# stage: placement, fails: scan:swap
foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set location [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    foreach pin {CLK D QN} net $nets {
      [$flop findITerm $pin] connect $net
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    break
  }
}
