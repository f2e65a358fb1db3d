# Four thousand flops added beyond the placement density
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_R]
for {set i 0} {$i < 4000} {incr i} {
  odb::dbInst_create $block $master added_$i
}
