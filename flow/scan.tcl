source [file dirname [info script]]/setup.tcl
load_stage scan pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# The scan flop has two pins more than the plain one, so a new instance of
# the same name takes over the nets. It has only QN: a plain flop with Q
# gets an inverter behind it.
set swapped 0
set inverted 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend unscanned [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm D] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  } else {
    set inner [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] ${name}_q]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
puts "scan flops: $swapped swapped, $inverted with an inverter for Q, [llength $unscanned] left without scan"
if {[llength $unscanned] > 0} {
  error "flops without a scan twin: [lrange $unscanned 0 9]"
}

# CLOCK GATES
# Every gate must be open in shift; one that synthesis inferred may have SE tied.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      puts "clock gate [$inst getName]: SE moved to scan_en"
    }
  }
}

connect_supplies
save_stage scan
