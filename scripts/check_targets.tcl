set level $::env(LEVEL)
if {![file readable $::env(DATABASE)]} {
  error "missing database $::env(DATABASE)"
}
read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# TARGETS
# Outlines are height over width. Utilization, with the macros counted as
# used as the floorplan sizes the core, must reach the specification's 56%,
# which is set for die cost.
set max_slvt_share 0.25
# A later stepping may hold its hold buffers to a tighter share.
set max_hold_share [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 0.10}]
set aspect_tolerance 0.02
set max_channel 8.0
set hold_prefix hold
set targets {
  pwc_bank  {aspect 0.5 utilization 0.56 partitions {}}
  pwc_epoch {aspect 2.0 utilization 0.56 partitions {}}
  pwc       {aspect 0.625 utilization {} partitions {pwc_bank pwc_epoch}}
}
if {![dict exists $targets $level]} {
  error "no targets for $level"
}
set aspect [dict get $targets $level aspect]
set utilization [dict get $targets $level utilization]
set partition_masters [dict get $targets $level partitions]

# Gaps wider than a plain channel that the top's own logic fills: the spine
# between the bank rows, and the drain and AXI port logic below the epoch
# partition on the east edge.
set logic_regions {
  {u_bank0 north} {u_bank1 north} {u_bank2 south} {u_bank3 south}
  {u_bank1 east} {u_epoch south}
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(DATABASE) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# CELL CENSUS
# Logic cells are the standard cells less taps, fill and decap. Each must
# name its threshold voltage; the kit's names end in _R, _L or _SL.
set logic_area 0.0
set logic_count 0
set tap_area 0.0
set macro_area 0.0
set slvt_count 0
set hold_area 0.0
set hold_count 0
set unknown {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] in $partition_masters} {
      lappend partitions $inst
    }
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + $area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
  } elseif {$vt eq "SL"} {
    incr slvt_count
  }
  if {[string match $hold_prefix* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$logic_count == 0} {
  error "$::env(DATABASE) holds no standard cells"
}
if {[llength $unknown] > 0} {
  error "cells of no known threshold voltage: [lsort -unique $unknown]"
}
if {[llength $partition_masters] > 0 && [llength $partitions] == 0} {
  error "$level holds no partition of [join $partition_masters { or }]"
}

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$height / $width}]
verdict outline [expr {abs($ratio / $aspect - 1) <= $aspect_tolerance}] \
  [format "%.3f x %.3f um, height over width %.4f, target %.4f within %.0f%%" \
    $width $height $ratio $aspect [expr {100 * $aspect_tolerance}]]

# UTILIZATION
# Standard cells with taps and the macros, over the core. The share of the
# core less the macros is printed beside it.
if {[llength $utilization] > 0} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used [expr {($logic_area + $tap_area + $macro_area) / $core_area}]
  set without_macros [expr {($logic_area + $tap_area) / ($core_area - $macro_area)}]
  verdict utilization [expr {$used >= $utilization}] \
    [format "%.1f%% (cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2; %.1f%% of the core less the macros), at least %.0f%%" \
      [expr {100 * $used}] $logic_area $tap_area $macro_area $core_area [expr {100 * $without_macros}] \
      [expr {100 * $utilization}]]
}

# THRESHOLD VOLTAGE
set share [expr {double($slvt_count) / $logic_count}]
verdict slvt [expr {$share <= $max_slvt_share}] \
  [format "%.1f%% of %d cells (%d SLVT), limit %.0f%%" \
    [expr {100 * $share}] $logic_count $slvt_count [expr {100 * $max_slvt_share}]]

# HOLD BUFFERS
# Hold repair names each buffer it adds with the prefix.
set share [expr {$hold_area / $logic_area}]
verdict hold-buffers [expr {$share < $max_hold_share}] \
  [format "%.2f%% of %.1f um2 cell area (%d buffers, %.1f um2), limit %.0f%%" \
    [expr {100 * $share}] $logic_area $hold_count $hold_area [expr {100 * $max_hold_share}]]

# CHANNELS
# Each side of a partition faces the nearest partition that overlaps it
# across the gap, or else the die edge. A gap of zero is abutment.
proc facing_gap {box side others} {
  set die $::die
  switch $side {
    west  {set gap [expr {[$box xMin] - [$die xMin]}]}
    east  {set gap [expr {[$die xMax] - [$box xMax]}]}
    south {set gap [expr {[$box yMin] - [$die yMin]}]}
    north {set gap [expr {[$die yMax] - [$box yMax]}]}
  }
  set facing edge
  foreach other $others {
    set near [$other getBBox]
    set across_x [expr {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
    set across_y [expr {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]}]
    switch $side {
      west  {set distance [expr {$across_x && [$near xMax] <= [$box xMin] ? [$box xMin] - [$near xMax] : ""}]}
      east  {set distance [expr {$across_x && [$near xMin] >= [$box xMax] ? [$near xMin] - [$box xMax] : ""}]}
      south {set distance [expr {$across_y && [$near yMax] <= [$box yMin] ? [$box yMin] - [$near yMax] : ""}]}
      north {set distance [expr {$across_y && [$near yMin] >= [$box yMax] ? [$near yMin] - [$box yMax] : ""}]}
    }
    if {$distance ne "" && $distance < $gap} {
      set gap $distance
      set facing [$other getName]
    }
  }
  return [list [microns $gap] $facing]
}

if {[llength $partitions] > 0} {
  set widest 0.0
  set widest_name none
  set channels 0
  set too_wide {}
  foreach inst $partitions {
    set others [lsearch -all -inline -not -exact $partitions $inst]
    foreach side {west east south north} {
      lassign [facing_gap [$inst getBBox] $side $others] gap facing
      if {$gap <= 0 || [list [$inst getName] $side] in $logic_regions} {
        continue
      }
      incr channels
      set name "[$inst getName] $side to $facing"
      if {$gap > $widest} {
        set widest $gap
        set widest_name $name
      }
      if {$gap > $max_channel} {
        lappend too_wide [format "%s %.2f um" $name $gap]
      }
    }
  }
  set detail [format "%d partition sides across a channel, widest %.2f um (%s), limit %.1f um" \
    $channels $widest $widest_name $max_channel]
  if {[llength $too_wide] > 0} {
    append detail ", over it: [join $too_wide {, }]"
  }
  verdict channels [expr {[llength $too_wide] == 0}] $detail
}

if {$failures > 0} {
  error "$failures targets missed"
}
