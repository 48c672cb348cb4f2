# expect: pin_sides
# line_valid moved to the east edge, among the word pins
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm line_valid]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  set y [$box yMin]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED
