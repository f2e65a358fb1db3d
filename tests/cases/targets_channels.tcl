# South-east bank moved 6 um east, and the epoch partition 10 um off the north edge
set block [ord::get_db_block]
foreach {name dx dy} {u_bank1 6000 0 u_epoch 0 -10000} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}
