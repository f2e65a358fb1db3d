set level $::env(LEVEL)
foreach input [list $::env(DATABASE) $::env(SYNTH_NETLIST)] {
  if {![file readable $input]} {
    error "missing input $input"
  }
}
set table_path $::env(CELL_TABLE)
set summary_path [file rootname $table_path].txt

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(DATABASE) holds no design"
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)

# CELL FUNCTIONS
# The slow corner's libraries tell buffers and inverters from logic.
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}

set functions {}
proc function_of {master} {
  set name [$master getName]
  if {[dict exists $::functions $name]} {
    return [dict get $::functions $name]
  }
  if {[$master isBlock]} {
    set function macro
  } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    set function tie
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] != 1} {
      error "no timing model of $name"
    }
    if {[get_property $cell is_buffer]} {
      set function buffer
    } elseif {[get_property $cell is_inverter]} {
      set function inverter
    } elseif {[$master isSequential]} {
      set function register
    } else {
      set function logic
    }
  }
  dict set ::functions $name $function
  return $function
}

proc is_port {object} {
  return [string match *_p_odb__dbBTerm $object]
}

proc repeater {inst} {
  return [expr {[function_of [$inst getMaster]] in {buffer inverter}}]
}

# SYNTHESIZED NETLIST
# Names are kept as the database holds them, with the brackets escaped.
set channel [open $::env(SYNTH_NETLIST)]
set modules {}
set ends 0
set synthesized {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)} $line -> module]} {
    lappend modules $module
  } elseif {[regexp {^\s*endmodule\s*$} $line]} {
    incr ends
  } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]
            && $master ni {module input output inout wire reg assign}} {
    set name [string map {[ \\[ ] \\]} [string trimleft $name \\]]
    dict set synthesized $name $master
  }
}
close $channel
if {$modules ne [list $level]} {
  error "$::env(SYNTH_NETLIST) holds the modules {$modules}, not $level alone"
}
if {$ends != 1} {
  error "$::env(SYNTH_NETLIST) ends its module $ends times: a cut or joined netlist"
}
if {[dict size $synthesized] == 0} {
  error "$::env(SYNTH_NETLIST) holds no cells"
}
set netlist_cells 0
set netlist_macros 0
dict for {name master} $synthesized {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "$::env(SYNTH_NETLIST): cell $name is of $master, which the database does not hold"
  }
  if {[$db_master isBlock]} {
    incr netlist_macros
  } else {
    incr netlist_cells
  }
}

# KINDS
# Each placed cell is sorted by its name, and the name must agree with what
# the cell is: a repair name on a logic cell is not decided.
set kinds {
  synthesized   {synthesized logic}
  tie           {ties from synthesis}
  repair_tie    {ties added by repair}
  setup         {setup repair (rebufferN)}
  remap         {setup repair, rebuilt logic (remapN)}
  slew          {slew and load repair (load_slewN)}
  hold          {hold (holdN)}
  port          {port buffers (port_bufferN)}
  clock         {clock tree (clkbuf*)}
  macro_clock   {register file clock roots (macro_clock_rootN)}
  scan_enable   {scan enable tree (scan_enable_*)}
  scan_out      {scan-out buffers (scan_out_buffer_N)}
  scan_inverter {scan inverters (FLOP_q)}
  macro         {partitions and register files}
}
set named_kinds {
  {^rebuffer\d+$}           setup        {buffer inverter}
  {^remap\d+$}              remap        {logic buffer inverter}
  {^load_slew\d+$}          slew         {buffer inverter}
  {^hold\d+$}               hold         {buffer inverter}
  {^port_buffer\d+$}        port         {buffer inverter}
  {^clkbuf_}                clock        {buffer inverter}
  {^macro_clock_root\d+$}   macro_clock  {buffer inverter}
  {^scan_enable_\d+_\d+$}   scan_enable  {buffer inverter}
  {^scan_out_buffer_\d+$}   scan_out     {buffer inverter}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The output pin of a net, or the input port that drives it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Scan insertion puts an inverter behind a flop that had Q, named after it.
proc scan_inverter {inst function} {
  if {$function ne "inverter" || ![regexp {^(.*)_q$} [$inst getName] -> flop]
      || ![dict exists $::synthesized $flop]} {
    return 0
  }
  set net [input_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && ![is_port $driver] && [[$driver getInst] getName] eq $flop
                && [[$driver getMTerm] getName] eq "QN"}]
}

proc kind_of {inst} {
  set name [$inst getName]
  set function [function_of [$inst getMaster]]
  if {$function eq "macro"} {
    return macro
  }
  if {$function eq "tie"} {
    return [expr {[dict exists $::synthesized $name] ? "tie" : "repair_tie"}]
  }
  if {[dict exists $::synthesized $name]} {
    return synthesized
  }
  foreach {pattern kind functions} $::named_kinds {
    if {[regexp $pattern $name]} {
      if {$function ni $functions} {
        error "$name is named as a $kind cell, but its master [[$inst getMaster] getName] is of the function $function"
      }
      return $kind
    }
  }
  if {[scan_inverter $inst $function]} {
    return scan_inverter
  }
  return ""
}

set placed {}
set kind_cells {}
set undecided {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || [string match DECAP* [$master getName]]} {
    continue
  }
  lappend placed $inst
  set kind [kind_of $inst]
  if {$kind eq ""} {
    lappend undecided "[$inst getName] ([$master getName])"
    continue
  }
  dict lappend kind_cells $kind $inst
  set kind_by_name([$inst getName]) $kind
}
if {[llength $placed] == 0} {
  error "$::env(DATABASE) holds no placed cells"
}
if {[llength $undecided] > 0} {
  error "[llength $undecided] cells of no known kind, such as [lrange $undecided 0 9]"
}

proc cells {kind} {
  return [expr {[dict exists $::kind_cells $kind] ? [dict get $::kind_cells $kind] : {}}]
}

set total 0
foreach {kind label} $kinds {
  incr total [llength [cells $kind]]
}
if {$total != [llength $placed]} {
  error "the kinds add up to $total cells, not the [llength $placed] placed"
}

# WHAT THE CELLS DRIVE
# A net serves the pins that it reaches through buffers and inverters: clock
# pins, scan enables, the scan chain (SI, a partition's scan_in, a scan_out
# port), other ports, or data.
set served {}
proc pin_class {iterm} {
  set mterm [$iterm getMTerm]
  set pin [$mterm getName]
  if {[$mterm getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    return clock
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    if {$pin eq "scan_en"} {
      return scan_enable
    }
    if {[string match scan_in* $pin]} {
      return scan_chain
    }
    return data
  }
  switch $pin {
    SE {return scan_enable}
    SI {return scan_chain}
  }
  return data
}

proc net_classes {net} {
  set key [$net getName]
  if {[dict exists $::served $key]} {
    return [dict get $::served $key]
  }
  dict set ::served $key {}
  set classes {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [repeater $inst]} {
      foreach output [output_nets $inst] {
        lappend classes {*}[net_classes $output]
      }
    } else {
      lappend classes [pin_class $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend classes [expr {[string match scan_out* [$bterm getName]] ? "scan_chain" : "port"}]
    }
  }
  set classes [lsort -unique $classes]
  dict set ::served $key $classes
  return $classes
}

proc drive_of {inst} {
  set classes {}
  foreach net [output_nets $inst] {
    lappend classes {*}[net_classes $net]
  }
  set classes [lsort -unique $classes]
  return [expr {[llength $classes] == 0 ? "nothing" : [join $classes +]}]
}

set drives {}
foreach {kind label} $kinds {
  foreach inst [cells $kind] {
    dict incr drives [list $kind [drive_of $inst]]
  }
}

# DETAILS
# A hold buffer sits on a scan hop when all it serves is the scan chain. Its
# hop starts where the chain of buffers before it starts: a flop's QN, a
# scan_in port, or elsewhere.
proc hop_start {inst} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return elsewhere
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return elsewhere
    }
    if {[is_port $driver]} {
      return [expr {[string match scan_in* [$driver getName]] ? "scan_in port" : "elsewhere"}]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [expr {[string match scan_out* [[$driver getMTerm] getName]] ? "partition scan_out" : "elsewhere"}]
    }
    if {[repeater $inst]} {
      continue
    }
    return [expr {[function_of [$inst getMaster]] eq "register" && [[$driver getMTerm] getName] eq "QN" ? "flop QN" : "elsewhere"}]
  }
  error "[$inst getName] lies in a loop of buffers"
}

set details {}
foreach inst [cells setup] {
  set master [[$inst getMaster] getName]
  if {[string match INVx1_* $master]} {
    dict incr details {setup INVx1}
    if {[string match *_SL $master]} {
      dict incr details {setup INVx1 SLVT}
    }
  }
}
foreach inst [cells hold] {
  if {[drive_of $inst] eq "scan_chain"} {
    dict incr details {hold on scan hops}
    dict incr details "hold on scan hops from [hop_start $inst]"
  }
}

set gone {}
dict for {name master} $synthesized {
  if {![info exists kind_by_name($name)]} {
    dict incr gone [function_of [[ord::get_db] findMaster $master]]
  }
}

# REPAIR TREES
# The setup and slew repairs' cells, joined where one drives another. A tree
# starts at the cell whose input no repair cell drives; its span is the half
# perimeter around its cells' centres and the pins it serves, and is also
# given around the cells alone.
set repair {}
foreach kind {setup slew} {
  foreach inst [cells $kind] {
    dict set repair [$inst getName] $inst
  }
}

proc point {object} {
  if {[string match *_p_odb__dbITerm $object]} {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set object [$object getInst]
  }
  if {[is_port $object]} {
    set pins [$object getBPins]
    if {[llength $pins] == 0} {
      error "port [$object getName] has no pin shape"
    }
    set box [[lindex $pins 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc half_perimeter {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

# The group of a tree's root driver: a partition's or register file's output
# by master, a named register by its name up to the first bracket, a port,
# other synthesized logic, or the kind of cell that drives it.
proc root_group {driver} {
  if {$driver eq "NULL"} {
    return undriven
  }
  if {[is_port $driver]} {
    return port
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set kind $::kind_by_name([$inst getName])
  if {$kind eq "macro"} {
    return "output of [$master getName]"
  }
  if {$kind in {synthesized tie}} {
    set name [$inst getName]
    if {[function_of $master] eq "register" && ![string match _* $name]} {
      regexp {^([^\\$]+)} $name -> name
      return "register $name"
    }
    return "synthesized logic"
  }
  return [dict get $::kinds $kind]
}

set trees {}
dict for {name inst} $repair {
  set driver [driver_of [input_net $inst]]
  if {$driver ne "NULL" && ![is_port $driver] && [dict exists $repair [[$driver getInst] getName]]} {
    continue
  }
  set tree_cells {}
  set cell_points {}
  set pin_points {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    lappend tree_cells $cell
    lappend cell_points [point $cell]
    foreach net [output_nets $cell] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[dict exists $repair [[$iterm getInst] getName]]} {
          lappend pending [$iterm getInst]
        } else {
          lappend pin_points [point $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend pin_points [point $bterm]
      }
    }
  }
  lappend trees [list [llength $tree_cells] [half_perimeter [concat $cell_points $pin_points]] \
    [half_perimeter $cell_points] [root_group $driver]]
}
set tree_cell_count 0
foreach tree $trees {
  incr tree_cell_count [lindex $tree 0]
}
if {$tree_cell_count != [dict size $repair]} {
  error "the repair trees hold $tree_cell_count cells of [dict size $repair]"
}

set large {}
set large_cells 0
set large_span 0.0
set large_cell_span 0.0
foreach tree $trees {
  lassign $tree count span cell_span group
  if {$count >= 4} {
    lappend large $tree
    incr large_cells $count
    set large_span [expr {$large_span + $span}]
    set large_cell_span [expr {$large_cell_span + $cell_span}]
  }
}

set group_cells {}
set group_trees {}
set class_cells {}
foreach tree $trees {
  lassign $tree count span cell_span group
  dict incr group_cells $group $count
  dict incr group_trees $group
  switch -glob $group {
    "output of *"       {set class "partition and register file outputs"}
    "register *"        {set class "named registers"}
    port                {set class ports}
    "synthesized logic" {set class "synthesized logic"}
    default             {set class "other kinds"}
  }
  dict incr class_cells $class $count
}

# REPORT
set table [open $table_path w]
set summary [open $summary_path w]
proc line {channel args} {
  puts $channel [join $args \t]
}
proc say {text} {
  puts $::summary $text
  puts $text
}

line $table table row cells detail
say "cell kinds of $level in $::env(DATABASE)"
say [format "%-44s %7d" placed [llength $placed]]
line $table kind placed [llength $placed] "fill, tap and boundary cells left out"
foreach {kind label} $kinds {
  set count [llength [cells $kind]]
  set detail ""
  switch $kind {
    setup {
      set inverters [expr {[dict exists $details {setup INVx1}] ? [dict get $details {setup INVx1}] : 0}]
      set slvt [expr {[dict exists $details {setup INVx1 SLVT}] ? [dict get $details {setup INVx1 SLVT}] : 0}]
      set detail "$inverters INVx1, $slvt of them SLVT"
    }
    hold {
      set hops [expr {[dict exists $details {hold on scan hops}] ? [dict get $details {hold on scan hops}] : 0}]
      set starts {}
      foreach start {{flop QN} {scan_in port} {partition scan_out} elsewhere} {
        if {[dict exists $details "hold on scan hops from $start"]} {
          lappend starts "[dict get $details "hold on scan hops from $start"] from a $start"
        }
      }
      set detail "$hops on scan hops"
      if {[llength $starts] > 0} {
        append detail " ([join $starts {, }])"
      }
    }
    synthesized {
      set detail "$netlist_cells cells in the synthesized netlist"
    }
  }
  line $table kind $label $count $detail
  if {$count > 0 || $kind in {synthesized setup slew hold port clock scan_enable}} {
    say [format "%-44s %7d%s" $label $count [expr {$detail eq "" ? "" : "  $detail"}]]
  }
}

# What the synthesized netlist lost in the layout, by function
set gone_total 0
dict for {function count} $gone {
  line $table netlist "synthesized cells not in the layout, $function" $count ""
  incr gone_total $count
}
line $table netlist "synthesized netlist, standard cells" $netlist_cells ""
line $table netlist "synthesized netlist, macros" $netlist_macros ""
set gone_list {}
dict for {function count} $gone {
  lappend gone_list "$count $function"
}
say "synthesized netlist: $netlist_cells cells and $netlist_macros macros; $gone_total of its names are gone from the layout ([join $gone_list {, }])"

foreach key [lsort [dict keys $drives]] {
  lassign $key kind drive
  line $table drives "[dict get $kinds $kind]: $drive" [dict get $drives $key] ""
}

set tree_count [llength $trees]
line $table trees "repair cells" [dict size $repair] "setup and slew and load repair"
line $table trees trees $tree_count ""
line $table trees "trees of four cells or more" [llength $large] ""
say [format "repair trees: %d cells in %d trees, %d of four cells or more" [dict size $repair] $tree_count [llength $large]]
if {[llength $large] > 0} {
  set mean_span [expr {$large_span / [llength $large]}]
  set mean_cell_span [expr {$large_cell_span / [llength $large]}]
  set mean_cells [expr {double($large_cells) / [llength $large]}]
  line $table trees "mean span of four or more, um" [format %.1f $mean_span] "cells and the pins they serve"
  line $table trees "mean span of four or more, cells alone, um" [format %.1f $mean_cell_span] ""
  line $table trees "mean cells of four or more" [format %.2f $mean_cells] ""
  line $table trees "span per repair cell, um" [format %.1f [expr {$large_span / $large_cells}]] "trees of four or more"
  line $table trees "span per repair cell, cells alone, um" [format %.1f [expr {$large_cell_span / $large_cells}]] ""
  say [format "  four or more: mean span %.1f um (%.1f um around the cells alone), %.2f cells, %.1f um (%.1f) of span per cell" \
    $mean_span $mean_cell_span $mean_cells [expr {$large_span / $large_cells}] [expr {$large_cell_span / $large_cells}]]
}

if {$tree_count > 0} {
  foreach class [lsort [dict keys $class_cells]] {
    line $table served $class [dict get $class_cells $class] ""
    say [format "  behind %-36s %7d" $class [dict get $class_cells $class]]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $group_cells]
  foreach {group count} $ranked {
    line $table group $group $count "[dict get $group_trees $group] trees"
  }
  say "  largest groups:"
  foreach {group count} [lrange $ranked 0 19] {
    say [format "    %-42s %7d in %d trees" $group $count [dict get $group_trees $group]]
  }
}
close $table
close $summary
