source [file dirname [info script]]/setup.tcl
load_stage gpl scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers

# GLOBAL PLACEMENT
# The placer's own repair would buffer scan_en as a chain of pairs; its tree is built below instead.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
# A level may set placement_routing_target, the share of routing capacity
# that the placer swells cells towards, where its default left hot spots.
set placement_options {}
if {[info exists placement_routing_target]} {
  lappend placement_options -routability_target_rc_metric $placement_routing_target
}
# A stepping may set placement_keep_resize, the overflow at or under which
# the placer's own buffering passes stay in the netlist.
if {[info exists placement_keep_resize]} {
  lappend placement_options -keep_resize_below_overflow $placement_keep_resize
}
global_placement -timing_driven {*}$placement_options -density $placement_density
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

# The flop nearest the port moves to the end of the chain, for one longer
# hop inside the chain and a short way out.
proc nearest_to_end {flops target} {
  set nearest 0
  set best ""
  for {set i 0} {$i < [llength $flops]} {incr i} {
    lassign [location [[lindex $flops $i] findITerm CLK]] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $distance < $best} {
      set nearest $i
      set best $distance
    }
  }
  return [concat [lreplace $flops $nearest $nearest] [list [lindex $flops $nearest]]]
}

# The four ways through bands of the core: up or down, and the first band
# run forward or backward along x.
proc serpentines {flops} {
  set band [expr {$::scan_band * $::dbu}]
  set rows {}
  foreach flop $flops {
    lassign [location [$flop findITerm CLK]] x y
    dict lappend rows [expr {int($y / $band)}] [list $flop $x]
  }
  set ways {}
  foreach upward {1 0} {
    foreach forward {1 0} {
      set ordered {}
      set keys [lsort -integer [dict keys $rows]]
      if {!$upward} {
        set keys [lreverse $keys]
      }
      set direction $forward
      foreach row $keys {
        set line [lsort -integer -index 1 [dict get $rows $row]]
        if {!$direction} {
          set line [lreverse $line]
        }
        foreach entry $line {
          lappend ordered [lindex $entry 0]
        }
        set direction [expr {!$direction}]
      }
      lappend ways $ordered
    }
  }
  return $ways
}

# Of the four ways, the one that starts nearest to what feeds the chain and
# ends nearest to its scan_out port is taken, since the scan ports have
# budgets in functional mode too.
proc serpentine {flops source target} {
  set best {}
  set best_distance 0
  foreach ordered [serpentines $flops] {
    if {[llength $ordered] == 0} {
      return {}
    }
    set ordered [nearest_to_end $ordered $target]
    lassign [location [[lindex $ordered 0] findITerm CLK]] x0 y0
    lassign [location [[lindex $ordered end] findITerm CLK]] x y
    set distance [expr {abs($x0 - [lindex $source 0]) + abs($y0 - [lindex $source 1])
                        + abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $ordered
      set best_distance $distance
    }
  }
  return $best
}

# Ordered by clock gate: the flops on one clock net follow each other, so
# that a chain crosses from one gated branch to another only between groups.
# The next group is the one with the flop nearest to where the chain stands,
# and each group is run through in the serpentine that starts nearest to it.
proc by_gate {flops source} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered {}
  set point $source
  while {[dict size $groups] > 0} {
    set best ""
    dict for {net members} $groups {
      foreach flop $members {
        lassign [location [$flop findITerm CLK]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $net
        }
      }
    }
    set group {}
    set group_distance 0
    foreach way [serpentines [dict get $groups $nearest]] {
      lassign [location [[lindex $way 0] findITerm CLK]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$group eq "" || $distance < $group_distance} {
        set group $way
        set group_distance $distance
      }
    }
    set ordered [concat $ordered $group]
    set point [location [[lindex $group end] findITerm CLK]]
    dict unset groups $nearest
  }
  return $ordered
}

# Splits an ordered list of flops into groups of equal count.
proc pieces {flops count} {
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * [llength $flops] / $count}]
    set to [expr {($i + 1) * [llength $flops] / $count - 1}]
    lappend groups [lrange $flops $from $to]
  }
  return $groups
}

# Splits flops into groups of equal count along x.
proc columns {flops count} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list $flop [lindex [location [$flop findITerm CLK]] 0]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [pieces [lmap entry $keyed {lindex $entry 0}] $count]
}

# Where a net meets its port, or else its driver.
proc net_point {net} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {0 0}
}

# The partition output that drives a net, through any buffers that repair put in.
proc partition_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "[$net getName] is not driven by a partition"
}

# Takes out the cells that drove a net which nothing reads any more, and
# then those behind them.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[[$input getMTerm] getSigType] eq "SIGNAL" && [[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_of $inst] $inst
  }
}

# Each chain: its flops, the net that feeds its first SI, and its scan_out
# port. Where the net is left empty, the chain carries on from what drives the
# port now, which is a partition's own chain.
set chains {}
if {![info exists scan_order]} {
  set scan_order place
}
if {$::env(PARTITIONS) eq ""} {
  if {$scan_order eq "gate"} {
    set groups [pieces [by_gate [dict get $flops_by_clock $scan_clock] \
      [net_point [[$block findBTerm "scan_in\[0\]"] getNet]]] $scan_chains]
  } else {
    set groups [columns [dict get $flops_by_clock $scan_clock] $scan_chains]
  }
  for {set i 0} {$i < $scan_chains} {incr i} {
    lappend chains [list [lindex $groups $i] [[$block findBTerm "scan_in\[$i\]"] getNet] "scan_out\[$i\]"]
  }
} else {
  # The top's own flops of a clock join the partition chain that passes
  # nearest, between the partition's scan_out and the top's port, so that
  # each chain ends close to its port.
  set ends {}
  for {set i 0} {$i < $scan_chains} {incr i} {
    set net [[$block findBTerm "scan_out\[$i\]"] getNet]
    set box [[partition_source $net] getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend ends [list $source [net_point $net]]
  }
  set chain_flops [lrepeat $scan_chains {}]
  foreach flop [dict get $flops_by_clock $scan_clock] {
    lassign [location [$flop findITerm CLK]] x y
    set nearest 0
    set best ""
    for {set i 0} {$i < $scan_chains} {incr i} {
      lassign [lindex $ends $i] source port
      set detour [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])
                        + abs($x - [lindex $port 0]) + abs($y - [lindex $port 1])}]
      if {$best eq "" || $detour < $best} {
        set nearest $i
        set best $detour
      }
    }
    lset chain_flops $nearest [concat [lindex $chain_flops $nearest] [list $flop]]
  }
  for {set i 0} {$i < $scan_chains} {incr i} {
    lappend chains [list [lindex $chain_flops $i] "" "scan_out\[$i\]"]
  }
  set i $scan_chains
  dict for {clock flops} [dict remove $flops_by_clock $scan_clock] {
    lappend chains [list $flops [[$block findBTerm "scan_in\[$i\]"] getNet] "scan_out\[$i\]"]
    incr i
  }
}
set unchained [dict keys [dict remove $flops_by_clock $scan_clock]]
if {$::env(PARTITIONS) eq "" && [llength $unchained] > 0} {
  error "flops of clocks without a chain: $unchained"
}

# The last QN reaches the port through a buffer of its own. The tie and
# buffers that drove a partition's scan_out until now are taken out.
set index 0
foreach chain $chains {
  lassign $chain flops start port
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set out [odb::dbNet_create $block scan_chain_$index]
  $bterm connect $out
  if {$start eq ""} {
    # The partition's chain now ends on this net, which still bears the
    # port's name: the netlist writer would then drive the port from it as
    # well as from the new buffer.
    set start $old
    $old rename scan_chain_${index}_in
  } else {
    remove_dead $old
  }
  if {$scan_order eq "gate"} {
    if {$::env(PARTITIONS) ne ""} {
      set flops [by_gate $flops [net_point $start]]
    }
  } else {
    set flops [serpentine $flops [net_point $start] [net_point $out]]
  }
  set previous $start
  set clock ""
  if {[llength $flops] > 0} {
    set clock [clock_of [lindex $flops 0]]
    # The chain must not end on a first synchronizer stage: the nearest flop
    # that is none moves to the end, also past several first stages.
    set last [expr {[llength $flops] - 1}]
    set keep $last
    while {$keep >= 0 && [first_stage [lindex $flops $keep] $clock]} {
      incr keep -1
    }
    if {$keep >= 0 && $keep < $last} {
      set flops [concat [lreplace $flops $keep $keep] [list [lindex $flops $keep]]]
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  lassign [net_point $out] x y
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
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
