# expect: macro_orient
# The west-facing bank of the first pair mirrored in place, so that its pins
# face the back of the next pair instead of the shared channel
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set bank [lindex [lsort -integer -index 0 $banks] 0 1]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation $x $y
$bank setPlacementStatus FIRM
