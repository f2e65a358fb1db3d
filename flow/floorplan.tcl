source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(FUNC_SDC)
run_hooks floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Ports found behind a macro input, through up to four register stages.
# The answer is the widest input bus of the macro traced back to the ports
# and the mean bit of the port bus reached most.
proc flow_key {inst} {
  set buses {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && [regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  set widest ""
  dict for {bus bits} $buses {
    if {$widest eq "" || [llength $bits] > [llength [dict get $buses $widest]]} {
      set widest $bus
    }
  }
  set reached {}
  foreach bit [lsort -integer [dict get $buses $widest]] {
    if {$bit % 8 != 0} {
      continue
    }
    set frontier [get_pins "[$inst getName]/$widest\[$bit\]"]
    for {set stage 0} {$stage < 4 && [llength $frontier] > 0} {incr stage} {
      set next {}
      foreach pin [lrange $frontier 0 63] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          if {[get_property $start is_port]} {
            if {[regexp {^(.*)\[(\d+)\]$} [get_full_name $start] -> port index]} {
              dict lappend reached $port $index
            }
          } elseif {[get_property $start is_register_clock]} {
            foreach data [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
              if {![get_property $data is_register_clock]} {
                lappend next $data
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  set best ""
  dict for {port indices} $reached {
    if {$best eq "" || [llength $indices] > [llength [dict get $reached $best]]} {
      set best $port
    }
  }
  if {$best eq ""} {
    return {"" 0}
  }
  set indices [dict get $reached $best]
  return [list $best [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]]
}

# Pins of a master lie on its left edge when their mean x is in the left half.
proc pins_on_left {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0}]
}

# Clock pins of a master lie in its upper half.
proc clock_on_top {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    set port [get_lib_pins -quiet "[$master getName]/[$mterm getName]"]
    if {[$mterm getSigType] eq "CLOCK" || ($port ne "" && [get_property $port is_register_clock])} {
      set box [$mterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$count > 0 && $sum / $count > [$master getHeight] / 2.0}]
}

# Area that the hold buffers of one macro's inputs take at their packing density.
proc hold_room {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  set buffer [$::db findMaster $::hold_buffer]
  return [expr {$inputs * $::hold_buffers_per_input * [master_area $buffer] / $::hold_buffer_density}]
}

# Ports of the design for each group of pin_groups, each port in the first group that matches.
proc ports_by_group {taken} {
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

set channels {}
if {$::env(PARTITIONS) eq ""} {

  # PARTITION OUTLINE
  # Cells count with the area of their scan twins, since the swap follows the floorplan.
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      lappend macros $inst
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set width [snap [expr {sqrt($core_area / $aspect)}] [expr {8 * $site_width}]]
  set height [snap [expr {$width * $aspect}] $row_height]
  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $width $height $cell_area $macro_area]

  # MACRO ORDER
  # Data macros line up in the order of the data bus bits they hold; the
  # others (tags, byte valid) take the middle, next to the compare logic.
  set keyed {}
  foreach inst $macros {
    lappend keyed [list $inst {*}[flow_key $inst] [[$inst getMaster] getName]]
  }
  set data_bus ""
  set highest 0
  foreach entry $keyed {
    if {[lindex $entry 1] ne "" && [lindex $entry 2] >= $highest} {
      set data_bus [lindex $entry 1]
      set highest [lindex $entry 2]
    }
  }
  set data {}
  set others {}
  foreach entry $keyed {
    if {[lindex $entry 1] eq $data_bus} {
      lappend data $entry
    } else {
      lappend others $entry
    }
  }
  set data [lsort -real -index 2 $data]
  set others [lsort -index 3 [lsort -index 1 $others]]
  set half [expr {[llength $data] / 2}]
  set ordered [concat [lrange $data 0 $half-1] $others [lrange $data $half end]]

  # MACRO COLUMNS
  # Macros of one master stack in a column up to the height of the tallest.
  # A row that is too wide for the core is folded to columns of twice that.
  set tallest 0
  foreach entry $ordered {
    set tallest [expr {max($tallest, [[[lindex $entry 0] getMaster] getHeight])}]
  }
  for {set fold 1} {$fold <= 4} {incr fold} {
    set columns {}
    set column {}
    set column_height 0
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      if {[llength $column] > 0 && ([[lindex $column 0] getMaster] ne $master
          || $column_height + [$master getHeight] > $fold * $tallest)} {
        lappend columns $column
        set column {}
        set column_height 0
      }
      lappend column $inst
      incr column_height [$master getHeight]
    }
    lappend columns $column
    set needed [expr {([llength $columns] - 2) * $macro_halo}]
    set rooms {}
    foreach column $columns {
      set master [[lindex $column 0] getMaster]
      set room [expr {[hold_room $master] / [microns [$master getHeight]] + $macro_halo}]
      lappend rooms $room
      set needed [expr {$needed + [microns [$master getWidth]] + $room}]
    }
    if {$needed <= $width} {
      break
    }
  }
  if {$needed > $width} {
    error [format "macro columns need %.1f um of a %.1f um core" $needed $width]
  }

  # MACRO PLACEMENT
  # The west half faces east and the east half west, so the two middle
  # columns share one channel. Each pin side keeps room for hold buffers,
  # and the width left over is shared out among the pin channels. Clock
  # pins turn towards the logic, where the register tree can reach them
  # early.
  set spare [expr {($width - $needed) / [llength $columns]}]
  set split [expr {([llength $columns] + 1) / 2}]
  set left 0.0
  set right $width
  set order {}
  for {set i 0} {$i < $split} {incr i} {
    lappend order $i
  }
  for {set i [expr {[llength $columns] - 1}]} {$i >= $split} {incr i -1} {
    lappend order $i
  }
  foreach i $order {
    set column [lindex $columns $i]
    set master [[lindex $column 0] getMaster]
    set macro_width [microns [$master getWidth]]
    set macro_height [microns [$master getHeight]]
    set room [expr {[lindex $rooms $i] + $spare}]
    set faces_east [expr {$i < $split}]
    if {$faces_east} {
      set x [snap [expr {$left + ($i == 0 ? 0 : $macro_halo)}] $site_width]
      set left [expr {$x + $macro_width + $room}]
      set channel [list [expr {$x + $macro_width}] $left]
    } else {
      set x [snap [expr {$right - $macro_width - ($i == [llength $columns] - 1 ? 0 : $macro_halo)}] $site_width]
      set x [expr {$x > $right - $macro_width ? $x - $site_width : $x}]
      set right [expr {$x - $room}]
      set channel [list $right $x]
    }
    set mirror [expr {[pins_on_left $master] == $faces_east}]
    set flip [expr {[clock_on_top $master] == ($macro_edge eq "top")}]
    set orient [lindex {R0 MY MX R180} [expr {$mirror + 2 * $flip}]]
    set stack_height [expr {[llength $column] * $macro_height}]
    for {set j 0} {$j < [llength $column]} {incr j} {
      if {$macro_edge eq "bottom"} {
        set y [expr {$j * $macro_height}]
      } else {
        set y [expr {$height - ($j + 1) * $macro_height}]
      }
      place_macro -macro_name [[lindex $column $j] getName] -location "$x $y" -orientation $orient -exact
      [lindex $column $j] setPlacementStatus FIRM
    }
    if {$macro_edge eq "bottom"} {
      lappend channels [list {*}$channel 0 $stack_height]
    } else {
      lappend channels [list {*}$channel [expr {$height - $stack_height}] $height]
    }
  }

} else {

  # TOP OUTLINE
  # Banks in a 2 by 2 array with the spine between the rows, the north row
  # mirrored so that every pin edge faces the spine, and the epoch partition
  # upright in the north-east corner. The spine takes what the 1.6:1 outline
  # leaves, and at least what its wires need on the horizontal layers: the
  # broadcast inputs of the banks and the outputs of one bank.
  set banks [macros_of pwc_bank]
  set epoch [lindex [macros_of pwc_epoch] 0]
  set bank_master [[lindex $banks 0] getMaster]
  set bank_width [microns [$bank_master getWidth]]
  set bank_height [microns [$bank_master getHeight]]
  set epoch_width [microns [[$epoch getMaster] getWidth]]
  set epoch_height [microns [[$epoch getMaster] getHeight]]

  set broadcast 0
  set bank_outputs 0
  foreach iterm [[lindex $banks 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr bank_outputs
      continue
    }
    set reached 0
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq $bank_master} {
        incr reached
      }
    }
    if {$reached == [llength $banks]} {
      incr broadcast
    }
  }
  set tracks 0.0
  foreach layer $spine_layers {
    set tracks [expr {$tracks + $dbu / double([[[$db getTech] findLayer $layer] getPitch])}]
  }
  set spine_min [expr {($broadcast + $bank_outputs) / ($tracks * $spine_track_share)}]

  # Partition corners stay on the tracks of the partitions' pin layers, so
  # that their pins line up with the top's tracks: x on the sites and the
  # lowest vertical pin layer, y on the horizontal pin layers.
  set x_grid [$site getWidth]
  foreach layer [lrange $pin_layers_vertical 0 0] {
    set x_grid [lcm $x_grid [[[$db getTech] findLayer $layer] getPitch]]
  }
  set y_grid 1
  foreach layer $pin_layers_horizontal {
    set y_grid [lcm $y_grid [[[$db getTech] findLayer $layer] getPitch]]
  }
  set x_grid [microns $x_grid]
  set y_grid [microns $y_grid]

  set row_width [expr {2 * $bank_width + 2 * $channel + $epoch_width}]
  set height [expr {max($row_width * $aspect, 2 * $bank_height + $spine_min)}]
  set west [snap [expr {$height / $aspect - $row_width}] $x_grid]
  set east_x [snap [expr {$west + $bank_width + $channel}] $x_grid]
  set epoch_x [snap [expr {$east_x + $bank_width + $channel}] $x_grid]
  set width [expr {$epoch_x + $epoch_width}]
  set height [snap [expr {$width * $aspect}] $row_height]
  set north_y [expr {$height - $bank_height}]
  set epoch_y [expr {floor(($height - $epoch_height) / $y_grid + 1e-6) * $y_grid}]
  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  puts [format "outline %.3f x %.3f um, spine %.1f um, its wires need %.1f (%d broadcast, %d from one bank)" \
    $width $height [expr {$height - 2 * $bank_height}] $spine_min $broadcast $bank_outputs]

  # PARTITION PLACEMENT
  # Bank k sits in column k mod 2 and row k / 2.
  for {set k 0} {$k < [llength $banks]} {incr k} {
    set x [expr {$k % 2 ? $east_x : $west}]
    set name [[lindex $banks $k] getName]
    if {$k / 2 == 0} {
      place_macro -macro_name $name -location "$x 0" -orientation R0 -exact
    } else {
      place_macro -macro_name $name -location "$x $north_y" -orientation MX -exact
    }
  }
  place_macro -macro_name [$epoch getName] -location "$epoch_x $epoch_y" -orientation R0 -exact
  foreach inst [concat $banks $epoch] {
    $inst setPlacementStatus FIRM
  }
}

check_macros

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# HOLD BUFFER ROOM
# Placement fills the pin channels only thinly, so that the hold buffers that
# the macro inputs take later find room next to the pins. The blockages keep
# clear of the halo and of the end caps at the row ends.
foreach channel $channels {
  lassign $channel left right bottom top
  set inset [expr {$macro_halo + 4 * $site_width}]
  create_blockage -region "[expr {$left + $inset}] $bottom [expr {$right - $inset}] $top" \
    -max_density [expr {round(100 * $hold_room_density)}]
}

# PINS
# Each interface keeps to the longest stretch of its edge that no partition
# reaches to within a halo.
proc free_spans {edge from to} {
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
  set spans [list [list $begin $end]]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set touches [dict create \
      bottom [expr {[$box yMin] <= [$die yMin] + $reach}] top [expr {[$box yMax] >= [$die yMax] - $reach}] \
      left [expr {[$box xMin] <= [$die xMin] + $reach}] right [expr {[$box xMax] >= [$die xMax] - $reach}]]
    if {![dict get $touches $edge]} {
      continue
    }
    if {$edge in {top bottom}} {
      set covered [list [$box xMin] [$box xMax]]
    } else {
      set covered [list [$box yMin] [$box yMax]]
    }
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
  return [list [microns [lindex $longest 0]] [microns [lindex $longest 1]]]
}

# PASS-THROUGH PINS
# A port wired only to a partition pin that faces the die edge takes the shape
# of that pin, drawn out to the edge. The partition covers the edge there, so
# the pin placer would move such a port away.
set through {}
set die [$block getDieArea]
set reach [expr {round($macro_halo * $dbu)}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$vertical && $y2 >= [$die yMax] - $reach} {
    set y2 [$die yMax]
  } elseif {$vertical && $y1 <= [$die yMin] + $reach} {
    set y1 [$die yMin]
  } elseif {!$vertical && $x2 >= [$die xMax] - $reach} {
    set x2 [$die xMax]
  } elseif {!$vertical && $x1 <= [$die xMin] + $reach} {
    set x1 [$die xMin]
  } else {
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict set through [$bterm getName] 1
}

set groups [ports_by_group $through]
for {set i 0} {$i < [llength $pin_groups]} {incr i} {
  lassign [lindex $pin_groups $i] edge from to
  set names [lindex $groups $i]
  if {[llength $names] == 0} {
    continue
  }
  lassign [free_spans $edge $from $to] begin end
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage floorplan
