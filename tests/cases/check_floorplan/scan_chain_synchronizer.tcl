# stage: placement, fails: scan:chains
set net [[$block findBTerm {scan_out[1]}] getNet]
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst rename u_sync.stage1
    break
  }
  set net [[$inst findITerm A] getNet]
}
