# stage: placement, fails: scan:clock
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$block findBTerm rst_n] getNet]
    break
  }
}
