# expect: keepout
# A flop of the core logic placed against the east edge of a slot-store bank
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [$bank xMax] [expr {[$bank yMin] + 5400}]
    break
  }
}
