# expect: chains
# One scan input taken from another flop while the rest stay tied
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    if {[llength $flops] == 2} break
  }
}
lassign $flops first second
set scan_input [$second findITerm SI]
$scan_input disconnect
$scan_input connect [[$first findITerm QN] getNet]
