# Sourced by eco/round.tcl on B0's routed top, with every start cell locked.

# CONES OF THE CHANGED REGISTERS
# eco_cones names the script that eco/b1/cones.py wrote from the synthesized
# netlists of B0 and B1.
source $eco_cones

set db [ord::get_db]
set eco_nets {}

proc eco_net {connection} {
  global block eco_nets
  if {[llength $connection] == 1} {
    if {![dict exists $eco_nets $connection]} {
      dict set eco_nets $connection [odb::dbNet_create $block $connection]
    }
    return [dict get $eco_nets $connection]
  }
  lassign $connection kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cone boundary $name is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "cone boundary $connection has no net in the database"
  }
  return $net
}

# The round keeps the clock nets, the registers and the cells on kept nets
# from its repairs; the patch joins and leaves them all the same.
proc eco_join {iterm net} {
  set inst [$iterm getInst]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

proc eco_leave {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

proc eco_connect {inst pins} {
  foreach {pin connection} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    eco_join $iterm [eco_net $connection]
  }
}

# The new registers are scan flops from the start, with their clock, scan
# enable and scan input joined once they are placed. Their names keep the
# brackets of the netlist's escaped names escaped, as B0's registers do,
# else the extraction names pins that the timer reads as bus bits.
set new_flops {}
foreach {name master pins} $eco_register_masters {
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "register $name of $master has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
  eco_connect $flop $pins
  lappend new_flops $flop
}

set new_cells {}
foreach {name master pins} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  eco_connect $inst $pins
  lappend new_cells $inst
}

# The old registers of the read path take their inputs from the new cones.
set swept_from {}
foreach {name pin connection} $eco_changed {
  set inst [$block findInst $name]
  if {[lsearch -exact $eco_new_registers $name] >= 0} {
    continue
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  eco_leave $iterm
  eco_join $iterm [eco_net $connection]
  lappend swept_from $old
  lappend eco_lost_nets [$old getName]
}
connect_supplies
puts "patch: [llength $new_flops] registers and [llength $new_cells] cells added, [expr {[llength $eco_changed] / 3 - [llength $new_flops]}] registers reconnected"

# DEAD GATES
# A gate whose outputs drive nothing any more is removed, and so in turn are
# the gates that fed only it.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed_gates 0
set candidates [lmap net $swept_from {$net getName}]
while {[llength $candidates] > 0} {
  set net [$block findNet [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
        set live 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$live} {
      continue
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed_gates
    lappend eco_lost_nets {*}$inputs
    lappend candidates {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set eco_lost_nets [lsearch -all -inline -not -exact $eco_lost_nets [$net getName]]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "patch: $removed_gates dead gates removed"

# PLACES
# Each new cell starts at the mean place of the cells that it shares a net
# with, new ones included, and the detailed placer then puts it into the
# nearest free sites. Nets of more than 16 pins pull a cell only when it has
# no other.
proc mean_place {inst places largest} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $largest} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set name [$neighbour getName]
      if {[dict exists $places $name]} {
        set place [dict get $places $name]
        if {$place eq {}} {
          continue
        }
        lassign $place px py
      } else {
        lassign [$neighbour getLocation] px py
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
# A new flop stands with the old registers of its own module that its cone
# reads, else amid all of that module's old registers, so that the report
# is registered at the ingress and again at the registers.
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc module_of {name} {
  return [lindex [split $name .] 0]
}
proc cone_registers {flop new_names} {
  set found {}
  set seen {}
  set nets [list [[$flop findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[dict exists $new_names [$driver getName]]} {
        if {![[$driver getMaster] isSequential]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend nets [$input getNet]
            }
          }
        }
      } elseif {[string match SDFH* [[$driver getMaster] getName]]} {
        lappend found $driver
      }
    }
  }
  return $found
}
set new_names {}
foreach inst [concat $new_flops $new_cells] {
  dict set new_names [$inst getName] 1
}
set module_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    dict lappend module_registers [module_of [$inst getName]] $inst
  }
}

set places {}
foreach inst $new_cells {
  dict set places [$inst getName] {}
}
set flop_report [open $results/reports/eco_places.rpt w]
foreach flop $new_flops {
  set module [module_of [$flop getName]]
  set sources [lmap inst [cone_registers $flop $new_names] {
    if {[module_of [$inst getName]] ne $module} continue
    set inst
  }]
  if {[llength $sources] == 0} {
    set sources [dict get $module_registers $module]
  }
  dict set places [$flop getName] [centre $sources]
  puts $flop_report "[$flop getName]: amid [llength $sources] registers of $module"
}
close $flop_report

for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set place [mean_place $inst $places 16]
    if {$place eq {}} {
      set place [mean_place $inst $places 100000]
    }
    if {$place ne {}} {
      dict set places [$inst getName] $place
    }
  }
}
foreach inst [concat $new_flops $new_cells] {
  set place [dict get $places [$inst getName]]
  if {$place eq {}} {
    error "new cell [$inst getName] joins no placed cell"
  }
  $inst setLocation {*}[lmap value $place {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# CLOCK
# The new flops of each group take the nearest leaf of core_clk's own tree
# that drives flops alone, behind no clock gate, whose sinks stay within the
# most that a leaf of the same buffer drives today and around which the
# flops stand. Where none has room, one leaf buffer is added on the parent
# net of the nearest leaf, of the strongest kind that the tree's leaves use.
proc clock_root {net through_gates} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
}
proc drive_of {master} {
  regexp {^BUFx(\d+)} $master -> drive
  return $drive
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# A leaf takes flops only where they stand within 5 um of the box of its
# own sinks, so that its wire grows by little: 13 flops spread over the
# ingress put a leaf's clock slew at 74 ps against the 60 ps limit.
proc within_reach {net flops} {
  set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $x0 - $margin || $x > $x1 + $margin || $y < $y0 - $margin || $y > $y1 + $margin} {
      return 0
    }
  }
  return 1
}

proc sinks_of {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set leaves {}
set most {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops == 0 || $others > 0 || [clock_root $net 0] ne "core_clk"} {
    continue
  }
  set master [[$driver getMaster] getName]
  lappend leaves $net
  if {![dict exists $most $master] || [dict get $most $master] < [sinks_of $net]} {
    dict set most $master [sinks_of $net]
  }
}
puts "clock: [llength $leaves] leaves of core_clk's own tree"

set groups {}
foreach flop $new_flops {
  dict lappend groups [lindex [split [$flop getName] .] 0] $flop
}
# The flops already on a net that gains a sink, or under the leaves beside
# an added one, are listed for their clock slew and hold before and after.
proc flops_under {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend flops {*}[flops_under [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}
set sink_report [open $results/reports/eco_clock_sinks.txt w]
set clock_report [open $results/reports/eco_clock.rpt w]
set eco_gained_leaves {}
set eco_added_leaves {}
dict for {group flops} $groups {
  set here [centre $flops]
  set ranked [lsort -integer -index 1 [lmap net $leaves {
    list $net [distance $here [[leaf_driver $net] getLocation]]
  }]]
  set chosen ""
  foreach entry $ranked {
    set net [lindex $entry 0]
    set master [[[leaf_driver $net] getMaster] getName]
    if {[sinks_of $net] + [llength $flops] <= [dict get $most $master] && [within_reach $net $flops]} {
      set chosen $net
      break
    }
  }
  if {$chosen ne ""} {
    foreach name [flops_under $chosen] {
      puts $sink_report "[$chosen getName] $name"
    }
    puts $clock_report "$group: [llength $flops] flops on leaf [$chosen getName], [sinks_of $chosen] sinks before, [dict get $most $master] at most"
    lappend eco_gained_leaves [$chosen getName]
  } else {
    set nearest [leaf_driver [lindex $ranked 0 0]]
    set parent [[$nearest findITerm A] getNet]
    foreach name [flops_under $parent] {
      puts $sink_report "[$parent getName] $name"
    }
    set strongest [lindex [lsort -integer -decreasing -index 1 [lmap master [dict keys $most] {
      list $master [drive_of $master]
    }]] 0 0]
    set buffer [odb::dbInst_create $block [$db findMaster $strongest] clkbuf_leaf_b1_$group]
    set chosen [odb::dbNet_create $block clknet_leaf_b1_$group]
    $chosen setSigType CLOCK
    eco_join [$buffer findITerm A] $parent
    eco_join [$buffer findITerm Y] $chosen
    $buffer setLocation {*}[lmap value $here {expr {int($value)}}]
    $buffer setPlacementStatus PLACED
    puts $clock_report "$group: [llength $flops] flops on an added leaf buffer [$buffer getName] ($strongest) on [$parent getName], beside leaf [[lindex $ranked 0 0] getName]"
    lappend eco_added_leaves [$buffer getName]
    lappend eco_lost_nets [$parent getName]
  }
  foreach flop $flops {
    eco_join [$flop findITerm CLK] $chosen
  }
}
close $clock_report
close $sink_report
connect_supplies
detailed_placement

# SCAN
# Each flop takes the scan enable of the nearest old scan flop. Each group
# joins the chain of the nearest old flop of core_clk, gated or not: it goes
# in just ahead of that flop, in the order of a walk from the nearest flop on.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0
      && [clock_root [[$inst findITerm CLK] getNet] 1] eq "core_clk"} {
    lappend scan_flops [list $inst [$inst getLocation]]
  }
}
proc nearest_flop {place flops} {
  set best ""
  set best_distance 0
  foreach entry $flops {
    set d [distance $place [lindex $entry 1]]
    if {$best eq "" || $d < $best_distance} {
      set best [lindex $entry 0]
      set best_distance $d
    }
  }
  return $best
}
foreach flop $new_flops {
  set neighbour [nearest_flop [$flop getLocation] $scan_flops]
  eco_join [$flop findITerm SE] [[$neighbour findITerm SE] getNet]
}

set scan_report [open $results/reports/eco_scan.rpt w]
dict for {group flops} $groups {
  set anchor [nearest_flop [centre $flops] $scan_flops]
  set scan_in [[$anchor findITerm SI] getNet]
  set order {}
  set left $flops
  set place [$anchor getLocation]
  while {[llength $left] > 0} {
    set next [nearest_flop $place [lmap flop $left {list $flop [$flop getLocation]}]]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set place [$next getLocation]
  }
  set order [lreverse $order]
  eco_leave [$anchor findITerm SI]
  set previous $scan_in
  foreach flop $order {
    eco_join [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  eco_join [$anchor findITerm SI] $previous
  lappend eco_lost_nets [$scan_in getName]
  puts $scan_report "$group: [llength $order] flops ahead of [$anchor getName], from [$scan_in getName]"
}
close $scan_report
