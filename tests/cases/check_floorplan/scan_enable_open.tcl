# stage: placement, fails: scan:enable
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [odb::dbNet_create $block loose_scan_enable]
    break
  }
}
