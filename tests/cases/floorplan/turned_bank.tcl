# expect: macro_orient
# A slot-store bank turned a quarter, which puts its pins on the north edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
