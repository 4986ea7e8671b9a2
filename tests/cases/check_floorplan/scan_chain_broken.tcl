# stage: placement, fails: scan:chains
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 5000} {
    [$inst findITerm SI] disconnect
  }
}
