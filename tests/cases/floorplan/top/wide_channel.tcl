# expect: block_channels
# Port 1 moved 3.6 um north, which widens its 8.64 um channel to port 2 past 12 um
set inst [[ord::get_db_block] findInst u_port1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 3600}]
$inst setPlacementStatus LOCKED
