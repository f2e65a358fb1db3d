# Eight thousand hold buffers added, about 16% of the cell area
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 8000} {incr i} {
  odb::dbInst_create $block $master hold_added_$i
}
