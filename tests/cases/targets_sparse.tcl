# Two thirds of the logic cells taken out, which leaves the core too large
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[incr index] % 3 != 0} {
    odb::dbInst_destroy $inst
  }
}
