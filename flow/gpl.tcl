source [file dirname [info script]]/setup.tcl
load_stage gpl scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers

# GLOBAL PLACEMENT
# The placer's own repair would buffer scan_en as a chain of pairs; its tree is built below instead.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -density $placement_density
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]

# SCAN CHAINS
# Flops are split by clock and then by place into the chains of the level,
# and each chain is stitched in a serpentine over bands of the core.
proc location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_of {inst} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] clocks]
  if {[llength $clocks] != 1} {
    error "flop [$inst getName] has [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# A first synchronizer stage is the first_stage register of the synchronizer
# wrappers, or any flop whose D comes from a flop of another clock.
proc first_stage {inst clock} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  foreach start [get_fanin -to [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] -startpoints_only -flat] {
    foreach other [get_property $start clocks] {
      if {[get_name $other] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

proc serpentine {flops} {
  set band [expr {$::scan_band * $::dbu}]
  set rows {}
  foreach flop $flops {
    lassign [location [$flop findITerm CLK]] x y
    dict lappend rows [expr {int($y / $band)}] [list $flop $x]
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    foreach entry $line {
      lappend ordered [lindex $entry 0]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Splits flops into groups of equal count along x.
proc columns {flops count} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list $flop [lindex [location [$flop findITerm CLK]] 0]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * [llength $keyed] / $count}]
    set to [expr {($i + 1) * [llength $keyed] / $count - 1}]
    lappend groups [lmap entry [lrange $keyed $from $to] {lindex $entry 0}]
  }
  return $groups
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_of $inst] $inst
  }
}

# Each chain: its flops, the net that feeds its first SI, the port whose net its last QN drives.
set chains {}
if {$::env(PARTITIONS) eq ""} {
  set groups [columns [dict get $flops_by_clock $scan_clock] $scan_chains]
  for {set i 0} {$i < $scan_chains} {incr i} {
    lappend chains [list [lindex $groups $i] [[$block findBTerm "scan_in\[$i\]"] getNet] "scan_out\[$i\]"]
  }
  set other_clocks [dict remove $flops_by_clock $scan_clock]
} else {
  # The top's own flops of a clock follow the partition chains that they lie
  # nearest to, between the partition's scan_out and the top's port.
  set followers {}
  foreach flop [dict get $flops_by_clock $scan_clock] {
    lassign [location [$flop findITerm CLK]] x y
    set nearest ""
    set best 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      if {$nearest eq "" || $dx + $dy < $best} {
        set nearest $inst
        set best [expr {$dx + $dy}]
      }
    }
    dict lappend followers [$nearest getName] $flop
  }
  for {set i 0} {$i < $scan_chains} {incr i} {
    set port_term [$block findBTerm "scan_out\[$i\]"]
    set iterm ""
    foreach candidate [[$port_term getNet] getITerms] {
      if {[[$candidate getInst] getMaster] isBlock]} {
        set iterm $candidate
      }
    }
    set partition [$iterm getInst]
    set siblings {}
    foreach candidate [$partition getITerms] {
      if {[string match "scan_out*" [[$candidate getMTerm] getName]]} {
        lappend siblings [[$candidate getMTerm] getName]
      }
    }
    set siblings [lsort -dictionary $siblings]
    set own {}
    if {[dict exists $followers [$partition getName]]} {
      set own [dict get $followers [$partition getName]]
    }
    set share [lindex [columns $own [llength $siblings]] [lsearch $siblings [[$iterm getMTerm] getName]]]
    set start [odb::dbNet_create $block "scan_from_[$partition getName]_[[$iterm getMTerm] getName]"]
    $iterm disconnect
    $iterm connect $start
    lappend chains [list $share $start "scan_out\[$i\]"]
  }
  set other_clocks [dict remove $flops_by_clock $scan_clock]
  set i $scan_chains
  dict for {clock flops} $other_clocks {
    lappend chains [list $flops [[$block findBTerm "scan_in\[$i\]"] getNet] "scan_out\[$i\]"]
    incr i
  }
  set other_clocks {}
}
if {[dict size $other_clocks] > 0} {
  error "flops of clocks without a chain: [dict keys $other_clocks]"
}

# The last QN reaches the port through a buffer of its own, in place of
# the tie that drove the port until now.
set index 0
foreach chain $chains {
  lassign $chain flops start port
  set flops [serpentine $flops]
  set previous $start
  set clock ""
  if {[llength $flops] > 0} {
    set clock [clock_of [lindex $flops 0]]
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [first_stage [lindex $flops $last] $clock]} {
      set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
      incr last -1
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  set out [[$block findBTerm $port] getNet]
  foreach iterm [$out getITerms] {
    set driver [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [[$driver getMaster] isBlock]} {
      error "$port is read inside the design or still driven by a partition"
    }
    $iterm disconnect
    foreach input [$driver getITerms] {
      set net [$input getNet]
      if {[[$input getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL"} {
        $input disconnect
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        }
      }
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index: [llength $flops] flops of $clock into $port"
  incr index
}

# SCAN ENABLE TREE
# Loads are split in halves along the longer side until a group is small
# enough for one buffer; the buffers are then grouped the same way.
proc groups_of {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [location [sta::sta_to_db_pin $pin]] x y
    lappend xs [list $pin $x]
    lappend ys [list $pin $y]
  }
  set xs [lsort -integer -index 1 $xs]
  set ys [lsort -integer -index 1 $ys]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [groups_of $low $limit] [groups_of $high $limit]]
}

set level_index 0
set loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [groups_of $loads $scan_enable_fanout] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [location [sta::sta_to_db_pin $pin]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / double([llength $group] * $dbu)}]
    set y [expr {$sum_y / double([llength $group] * $dbu)}]
    set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins $group -location "$x $y" \
      -buffer_name scan_enable_${level_index}_$group_index -net_name scan_enable_${level_index}_$group_index]
    lappend next [get_pins -of_objects [get_cells [get_name $buffer]] -filter "direction == input"]
    incr group_index
  }
  puts "scan enable tree: level $level_index with $group_index buffers"
  set loads $next
  incr level_index
}

# CHECKS
connect_supplies
check_macros
estimate_parasitics -placement
check_constrained

# NETLIST
file mkdir $results/3_1_gpl
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/3_1_gpl/netlist.v

save_stage gpl
