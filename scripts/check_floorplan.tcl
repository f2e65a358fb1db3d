set level $::env(LEVEL)
set scripts [file dirname [info script]]
source $scripts/../flow/$level.tcl
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set partitions [split $::env(PARTITIONS)]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc edge_of {box} {
  set die $::die
  foreach {edge touches} [list \
      left [expr {[$box xMin] <= [$die xMin]}] right [expr {[$box xMax] >= [$die xMax]}] \
      bottom [expr {[$box yMin] <= [$die yMin]}] top [expr {[$box yMax] >= [$die yMax]}]] {
    if {$touches} {
      return $edge
    }
  }
  return inside
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$height / $width}]
verdict outline [expr {abs($ratio / $aspect - 1) <= 0.02}] \
  [format "%.3f x %.3f um, height over width %.3f against %.3f" $width $height $ratio $aspect]

# UTILIZATION
# Placement repair may add to the netlist's cells; up to six points over the target pass.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
if {[llength $partitions] == 0} {
  verdict utilization [expr {$used >= $utilization - 0.01 && $used <= $utilization + 0.06}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%%" \
      [expr {100 * $used}] $cell_area $macro_area [expr {100 * $utilization}]]
} else {
  verdict utilization 1 [format "%.1f%% of the core, partitions included" [expr {100 * $used}]]
}

# KEEP-OUTS
# No standard cell may reach into the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict keep-out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# MACRO ORIENTATION
# A pin on a horizontal layer must lie on a vertical edge of the macro, and the other way round.
set wrong {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        [$macro getTransform] apply $rect
        set on_side [expr {[$rect xMin] <= [$box xMin] || [$rect xMax] >= [$box xMax]}]
        set on_end [expr {[$rect yMin] <= [$box yMin] || [$rect yMax] >= [$box yMax]}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {($horizontal && !$on_side) || (!$horizontal && !$on_end)} {
          lappend wrong "[$macro getName] [$macro getOrient] [[$iterm getMTerm] getName] on [$layer getName]"
          break
        }
      }
    }
  }
}
verdict orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] with pins that their layer cannot reach [lrange $wrong 0 3]"

# PIN SIDES
# A port wired only to a partition pin must sit on that pin; every other port
# on the edge and stretch of its interface.
set misplaced {}
set taken {}
set ports 0
foreach group $pin_groups {
  lassign $group edge from to patterns
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [dict exists $taken $name]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {($pattern eq $name || [string match $pattern $name])} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    dict set taken $name 1
    incr ports
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set net [$bterm getNet]
    set through {}
    if {[llength [$net getITerms]] == 1 && [[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
      set through [lindex [$net getITerms] 0]
    }
    if {$through ne ""} {
      set target [$through getBBox]
      if {[$pin xMax] < [$target xMin] || [$pin xMin] > [$target xMax]
          || [$pin yMax] < [$target yMin] || [$pin yMin] > [$target yMax]} {
        lappend misplaced "$name away from [[$through getInst] getName]"
      }
      continue
    }
    set side [edge_of $pin]
    if {$edge in {top bottom}} {
      set along [expr {([$pin xMin] - [$die xMin]) / double([$die dx])}]
    } else {
      set along [expr {([$pin yMin] - [$die yMin]) / double([$die dy])}]
    }
    if {$side ne $edge || $along < $from - 1e-3 || $along > $to + 1e-3} {
      lappend misplaced "$name on $side, not $edge"
    }
  }
}
verdict pin-side [expr {[llength $misplaced] == 0}] "$ports ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ROUTING LAYERS
set top_layer [lindex [split $routing_layers -] 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set limit [expr {[llength $partitions] == 0 ? "M6" : "M7"}]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [llength $partitions] == 0 && [$layer getName] ne $grid_pin_layer} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict routing-layers [expr {$top_layer eq $limit && [llength $high] == 0}] \
  "signals route $routing_layers (limit $limit), [llength $high] pins out of range [lrange $high 0 3]"

# CHANNELS
# Partitions side by side leave at most max_channel between them; the gap
# between the bank rows is the spine, which the top's logic fills.
if {[llength $partitions] > 0} {
  set widest 0.0
  set pairs 0
  foreach a $macros {
    foreach b $macros {
      set ba [$a getBBox]
      set bb [$b getBBox]
      if {[$ba xMax] <= [$bb xMin] && [$ba yMax] > [$bb yMin] && [$bb yMax] > [$ba yMin]} {
        set between 0
        foreach c $macros {
          set bc [$c getBBox]
          if {[$bc xMin] >= [$ba xMax] && [$bc xMax] <= [$bb xMin] && [$bc yMax] > [$ba yMin] && [$bc yMin] < [$ba yMax]} {
            set between 1
          }
        }
        if {!$between} {
          set widest [expr {max($widest, [microns [expr {[$bb xMin] - [$ba xMax]}]])}]
          incr pairs
        }
      }
    }
  }
  verdict channels [expr {$widest <= $max_channel}] \
    [format "%d channels, widest %.2f um against %.1f" $pairs $widest $max_channel]
}

# SCAN CHAINS
# Each chain is followed from its scan_in port, from SI to QN and through the
# partitions' own chains, to its scan_out port. The clock of a flop is the port
# that its clock pin leads back to through buffers and gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return none
    }
    set net [$next getNet]
  }
  return none
}

# A first synchronizer stage is the first_stage register of the synchronizer
# wrappers, or any flop whose D comes from a flop of another clock.
proc first_stage {flop clock} {
  if {[string match *first_stage* [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  foreach candidate [$net getITerms] {
    if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$candidate getInst]
      if {[$driver findITerm CLK] ne "NULL" && [clock_root [$driver findITerm CLK]] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# From a net, the next element of a chain through buffers and inverters that
# repair may have put in: a flop's SI, a partition's scan input or the port.
proc next_in_chain {net visited} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || [dict size $seen] > 64} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach load [$net getITerms] {
      set name [[$load getMTerm] getName]
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {$name eq "SI" && ![dict exists $visited [$inst getName]]} {
        return [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $name]} {
        return [list partition [$inst findITerm [string map {scan_in scan_out} $name]]]
      } elseif {$name eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {none {}}
}

set expected $scan_chains
if {[llength $partitions] > 0} {
  incr expected [llength $top_only_chains]
}
set chains 0
set problems {}
set flops 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set clocks {}
  set last ""
  set visited {}
  set ended ""
  while {1} {
    lassign [next_in_chain $net $visited] kind item
    if {$kind eq "flop"} {
      dict set visited [$item getName] 1
      lappend clocks [clock_root [$item findITerm CLK]]
      set last $item
      incr flops
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "partition"} {
      set net [$item getNet]
    } else {
      set ended $item
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if {$ended ne "scan_out\[$index\]"} {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  }
  if {[llength $clocks] > 1} {
    lappend problems "chain $index mixes $clocks"
  }
  if {$last ne "" && [first_stage $last [lindex $clocks 0]]} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
}
verdict scan [expr {$chains == $expected && [llength $problems] == 0}] \
  "$chains chains of $expected, $flops flops of this level stitched [lrange $problems 0 4]"

if {$failures > 0} {
  error "$failures floorplan checks failed"
}
