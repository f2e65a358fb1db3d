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

# Offset and pitch in dbu of a layer's tracks along x or y.
proc track_grid {layer_name axis} {
  set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer_name]]
  if {$axis eq "x"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Outer x edge of a master's signal pins and the lowest y of a pin center, in dbu.
proc pin_edge {master} {
  set on_left [pins_on_left $master]
  set edge [expr {$on_left ? [$master getWidth] : 0}]
  set low ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set edge [expr {$on_left ? min($edge, [$box xMin]) : max($edge, [$box xMax])}]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$low eq "" || $center < $low} {
          set low $center
        }
      }
    }
  }
  return [list $edge $low]
}

# The router reaches a register file pin only from an M5 track that crosses it
# well inside its outer edge; the window also keeps the track off the inner edge.
set pin_track_depth {0.014 0.022}

# Nearest x on the sites, within eight sites, at which an M5 track lies inside
# the macro's pin edge by a depth in the window.
proc on_pin_track {x master orient} {
  lassign [track_grid M5 x] offset pitch
  lassign [pin_edge $master] edge
  set macro_width [$master getWidth]
  if {$orient in {MY R180}} {
    set edge [expr {$macro_width - $edge}]
  }
  set inward [expr {2 * $edge < $macro_width ? 1 : -1}]
  lassign [lmap depth $::pin_track_depth {expr {round($depth * $::dbu)}}] shallow deep
  set site [$::site getWidth]
  set start [expr {round($x * $::dbu)}]
  set die [$::block getDieArea]
  foreach k {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate [expr {$start + $k * $site}]
    if {$candidate < [$die xMin] || $candidate + $macro_width > [$die xMax]} {
      continue
    }
    set pin_x [expr {$candidate + $edge}]
    set depth [expr {$inward > 0 ? ($offset - $pin_x) % $pitch : ($pin_x - $offset) % $pitch}]
    if {$depth >= $shallow && $depth <= $deep} {
      return [microns $candidate]
    }
  }
  error "[$master getName] finds no M5 track inside its pins near x $x"
}

# Nearest y in the given direction at which the macro's pins lie on the M4 tracks.
proc on_pin_row {y master orient direction} {
  lassign [track_grid M4 y] offset pitch
  lassign [pin_edge $master] edge pin_y
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set bottom [expr {round($y * $::dbu)}]
  set off [expr {($bottom + $pin_y - $offset) % $pitch}]
  if {$direction > 0} {
    incr bottom [expr {($pitch - $off) % $pitch}]
  } else {
    incr bottom [expr {-$off}]
  }
  return [microns $bottom]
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
  # A later stepping may keep the outline frozen with the RTL instead, as
  # core_outline {WIDTH HEIGHT} in um.
  if {[info exists core_outline]} {
    lassign $core_outline width height
  } else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set width [snap [expr {sqrt($core_area / $aspect)}] [expr {8 * $site_width}]]
    set height [snap [expr {$width * $aspect}] $row_height]
  }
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
    set mirror [expr {[pins_on_left $master] == $faces_east}]
    set flip [expr {[clock_on_top $master] == ($macro_edge eq "top")}]
    set orient [lindex {R0 MY MX R180} [expr {$mirror + 2 * $flip}]]
    if {$faces_east} {
      set x [snap [expr {$left + ($i == 0 ? 0 : $macro_halo)}] $site_width]
      set x [on_pin_track $x $master $orient]
      set left [expr {$x + $macro_width + $room}]
      set channel [list [expr {$x + $macro_width}] $left]
    } else {
      set x [snap [expr {$right - $macro_width - ($i == [llength $columns] - 1 ? 0 : $macro_halo)}] $site_width]
      set x [expr {$x > $right - $macro_width ? $x - $site_width : $x}]
      set x [on_pin_track $x $master $orient]
      set right [expr {$x - $room}]
      set channel [list $right $x]
    }
    for {set j 0} {$j < [llength $column]} {incr j} {
      if {$macro_edge eq "bottom"} {
        set y [on_pin_row [expr {$j == 0 ? 0 : $y + $macro_height}] $master $orient 1]
      } else {
        set y [on_pin_row [expr {$j == 0 ? $height - $macro_height : $y - $macro_height}] $master $orient -1]
      }
      place_macro -macro_name [[lindex $column $j] getName] -location "$x $y" -orientation $orient -exact
      [lindex $column $j] setPlacementStatus FIRM
    }
    if {$macro_edge eq "bottom"} {
      lappend channels [list {*}$channel 0 [expr {$y + $macro_height}]]
    } else {
      lappend channels [list {*}$channel $y $height]
    }
  }

} else {

  # TOP OUTLINE
  # Banks in a 2 by 2 array with the spine between the rows, the north row
  # mirrored so that every pin edge faces the spine, and the epoch partition
  # upright in the north-east corner. The spine takes what the 1.6:1 outline
  # leaves, and at least what its wires need on the horizontal layers: the
  # broadcast inputs of the banks and the outputs of one bank.
  # The epoch partition keeps clear of the north and east edges, so that the
  # flush and B ports get their port buffers and wires like every other port.
  # East of it lies one channel. North of it lies the distance that rows keep
  # from a partition's north and south edges plus half a channel, so that
  # about 2.16 um of rows are left on both sides.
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

  set row_width [expr {2 * $bank_width + 3 * $channel + $epoch_width}]
  set height [expr {max($row_width * $aspect, 2 * $bank_height + $spine_min)}]
  set west [snap [expr {$height / $aspect - $row_width}] $x_grid]
  set east_x [snap [expr {$west + $bank_width + $channel}] $x_grid]
  set epoch_x [snap [expr {$east_x + $bank_width + $channel}] $x_grid]
  set width [expr {$epoch_x + $epoch_width + $channel}]
  set height [snap [expr {$width * $aspect}] $row_height]
  set north_y [expr {$height - $bank_height}]
  set north_room [expr {$macro_halo_y + $channel / 2}]
  set epoch_y [expr {floor(($height - $epoch_height - $north_room) / $y_grid + 1e-6) * $y_grid}]
  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  puts [format "outline %.3f x %.3f um, spine %.1f um, its wires need %.1f (%d broadcast, %d from one bank)" \
    $width $height [expr {$height - 2 * $bank_height}] $spine_min $broadcast $bank_outputs]
  puts [format "epoch partition at %.3f %.3f um, %.3f um from the north edge and %.3f um from the east edge" \
    $epoch_x $epoch_y [expr {$height - $epoch_y - $epoch_height}] [expr {$width - $epoch_x - $epoch_width}]]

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

  # PARTITION PORT BUFFERS
  # A port wired straight to a partition pin gets its port buffer here rather
  # than with the other port buffers after placement. The buffer is left
  # unplaced at a spot in the room beside the pin, which the pin placer reads
  # to put the port across from it, and is kept from later repairs because
  # the epoch partition's input budgets count on its delay. Scan ports are
  # left out, since the chains are stitched through them.
  set port_buffer BUFx4_ASAP7_75t_R
  set die [$block getDieArea]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      continue
    }
    set pin [[lindex $iterms 0] getBBox]
    set partition [[[lindex $iterms 0] getInst] getBBox]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[$pin yMax] >= [$partition yMax]} {
      set y [microns [expr {([$partition yMax] + [$die yMax]) / 2}]]
    } elseif {[$pin xMax] >= [$partition xMax]} {
      set x [microns [expr {([$partition xMax] + [$die xMax]) / 2}]]
    } elseif {[$pin yMin] <= [$partition yMin]} {
      set y [microns [expr {([$partition yMin] + [$die yMin]) / 2}]]
    } else {
      set x [microns [expr {([$partition xMin] + [$die xMin]) / 2}]]
    }
    set port [get_ports [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -location "$x $y" \
      -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    [sta::sta_to_db_inst $buffer] setPlacementStatus NONE
    incr buffered
  }
  puts "$buffered ports wired straight to a partition pin take a port buffer"
}

check_macros

# TAPS
# A level may keep rows further from its macros' north and south edges.
if {![info exists macro_halo_y]} {
  set macro_halo_y $macro_halo
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y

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

save_stage floorplan
