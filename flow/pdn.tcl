source [file dirname [info script]]/setup.tcl
load_stage pdn floorplan

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width pitch offset spacing
  set options {}
  if {$spacing ne ""} {
    lappend options -spacing $spacing
  }
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$options -extend_to_core_ring
}
foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers "$lower $upper"
  } else {
    add_pdn_connect -grid core -layers "$lower $upper" -cut_pitch "$cut_pitch $cut_pitch"
  }
}

# MACRO GRIDS
define_pdn_grid -name macros -macro -cells $macro_cells -halo $macro_halo -grid_over_pg_pins
foreach strap $macro_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach connect $macro_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid macros -layers "$lower $upper"
  } else {
    add_pdn_connect -grid macros -layers "$lower $upper" -cut_pitch "$cut_pitch $cut_pitch"
  }
}

pdngen

# VIA LANDINGS
# Rules M4.W.3 to M7.W.3 of the kit forbid a shape whose width across its
# layer's direction is an even multiple of the minimum width. The wide M4 to
# M5 via lands 96 nm tall on M4, which passes only where a register file's
# pin of the same height covers it, and the top's GDS holds no such pins. A
# taller landing would run into the register files' obstruction and leave M4
# shapes that are not rectangles, so the landing shrinks by one minimum width
# instead, with as many rows of cuts as still fit.
proc cut_span {params axis} {
  set cuts [expr {$axis eq "X" ? [$params getNumCutCols] : [$params getNumCutRows]}]
  return [expr {$cuts * [$params get${axis}CutSize] + ($cuts - 1) * [$params get${axis}CutSpacing]}]
}

foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  set changed 0
  foreach side {Bottom Top} {
    set layer [$params get${side}Layer]
    if {[$layer getName] ni {M4 M5 M6 M7}} {
      continue
    }
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
    set step [$layer getWidth]
    set enclosure [$params get${axis}${side}Enclosure]
    set span [expr {[cut_span $params $axis] + 2 * $enclosure}]
    if {$span % (2 * $step) != 0} {
      continue
    }
    set target [expr {$span - $step}]
    while {[cut_span $params $axis] + 2 * $enclosure > $target} {
      if {$axis eq "X" && [$params getNumCutCols] > 1} {
        $params setNumCutCols [expr {[$params getNumCutCols] - 1}]
      } elseif {$axis eq "Y" && [$params getNumCutRows] > 1} {
        $params setNumCutRows [expr {[$params getNumCutRows] - 1}]
      } else {
        error "via [$via getName]: its cuts do not fit a landing of $target database units on [$layer getName]"
      }
    }
    $params set${axis}${side}Enclosure [expr {($target - [cut_span $params $axis]) / 2}]
    set changed 1
  }
  if {$changed} {
    $via setViaParams $params
    puts "via [$via getName]: [$params getNumCutRows] by [$params getNumCutCols] cuts, landings of odd multiples of the minimum width"
  }
}

# Rails and straps that end on the die edge become pins too; the partition
# keeps its supply pins on the pin layer alone.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/grid_$net.rpt
}
connect_supplies

# PINS
# Pins are placed after the grid so that they keep off the straps of their layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ports of the design for each group of pin_groups, each port in the first group that matches.
proc ports_by_group {} {
  set taken {}
  set groups {}
  foreach group $::pin_groups {
    set names {}
    foreach pattern [lindex $group 3] {
      foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] eq "SIGNAL" && ($pattern eq $name || [string match $pattern $name]) && ![dict exists $taken $name]} {
          dict set taken $name 1
          lappend names $name
        }
      }
    }
    lappend groups $names
  }
  return $groups
}

# Low and high end of a box along an edge, in dbu
proc along_edge {box edge} {
  if {$edge in {top bottom}} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

# Each interface keeps to the longest stretch of its edge that no partition
# reaches to within a halo and that no other interface has claimed.
proc free_spans {edge from to claimed} {
  set die [$::block getDieArea]
  set reach [expr {round($::macro_halo * $::dbu)}]
  if {$edge in {top bottom}} {
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set low [$die yMin]
    set high [$die yMax]
  }
  set begin [expr {$low + $from * ($high - $low)}]
  set end [expr {$low + $to * ($high - $low)}]
  set covers $claimed
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set touches [dict create \
      bottom [expr {[$box yMin] <= [$die yMin] + $reach}] top [expr {[$box yMax] >= [$die yMax] - $reach}] \
      left [expr {[$box xMin] <= [$die xMin] + $reach}] right [expr {[$box xMax] >= [$die xMax] - $reach}]]
    # At the top a pin keeps half a halo from a partition's side too, which
    # leaves room in the 4.32 um channel mouths. One right beside a bank's
    # corner had no way down past the bank's obstructions and was routed
    # 177 um round them, with a slew of 141 ps at its port buffer.
    if {[dict get $touches $edge]} {
      lassign [along_edge $box $edge] low_end high_end
      if {[[$inst getMaster] getName] in [split $::env(PARTITIONS)]} {
        set low_end [expr {$low_end - $reach / 2}]
        set high_end [expr {$high_end + $reach / 2}]
      }
      lappend covers [list $low_end $high_end]
    }
  }
  set spans [list [list $begin $end]]
  foreach covered $covers {
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {[lindex $covered 0] > $a} {
        lappend cut [list $a [expr {min($b, [lindex $covered 0])}]]
      }
      if {[lindex $covered 1] < $b} {
        lappend cut [list [expr {max($a, [lindex $covered 1])}] $b]
      }
    }
    set spans [lsearch -all -inline -not -regexp $cut {^(\S+) \1$}]
  }
  set longest {}
  foreach span $spans {
    if {$longest eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $longest 1] - [lindex $longest 0]} {
      set longest $span
    }
  }
  return [list [expr {[lindex $longest 0] / double($::dbu)}] [expr {[lindex $longest 1] / double($::dbu)}]]
}

# PARTITION PORTS
# Ports whose buffers feed a partition's pins, or are fed by them, keep to
# the stretch of their edge that the partition faces, close to those pins,
# and the other interfaces of that edge keep off it.
proc partition_behind {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    return $inst
  }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set beyond [$iterm getNet]
    if {$beyond eq "NULL" || $beyond eq $net || [$beyond getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$beyond getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return [$other getInst]
      }
    }
  }
  return ""
}

set groups [ports_by_group]
set facing {}
set claimed {}
for {set i 0} {$i < [llength $pin_groups]} {incr i} {
  set edge [lindex $pin_groups $i 0]
  set partition [lsort -unique [lmap name [lindex $groups $i] {partition_behind [$block findBTerm $name]}]]
  if {[llength $partition] == 1 && [lindex $partition 0] ne ""} {
    set span [along_edge [[lindex $partition 0] getBBox] $edge]
    dict set facing $i [lmap end $span {expr {$end / double($dbu)}}]
    dict lappend claimed $edge $span
  }
}

for {set i 0} {$i < [llength $pin_groups]} {incr i} {
  lassign [lindex $pin_groups $i] edge from to
  set names [lindex $groups $i]
  if {[llength $names] == 0} {
    continue
  }
  if {[dict exists $facing $i]} {
    lassign [dict get $facing $i] begin end
    puts [format "%d ports on the %s edge face %s, %.3f to %.3f um" [llength $names] $edge \
      [[partition_behind [$block findBTerm [lindex $names 0]]] getName] $begin $end]
  } else {
    set others [expr {[dict exists $claimed $edge] ? [dict get $claimed $edge] : {}}]
    lassign [free_spans $edge $from $to $others] begin end
  }
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage pdn
