# expect: supplies
# One cell whose VDD pin is on no net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
