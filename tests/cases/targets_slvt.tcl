# Every second logic cell moved to its SLVT twin
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" || ![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [incr count] % 2 == 0} {
    $inst swapMaster $master
  }
}
