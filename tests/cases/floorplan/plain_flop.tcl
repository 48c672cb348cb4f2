# expect: scan_swap
# A plain flop that the scan swap left behind
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set inst [odb::dbInst_create $block $master left_without_scan]
