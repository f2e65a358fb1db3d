set timing_corners {slow fast}
source $flow_dir/corners.tcl
# A0's routed database, or B0's for a later revision
if {![info exists start_stage]} {
  set start_stage a0
}
load_timed_stage eco $start_stage 1

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers

# EXTRACTED PARASITICS
# The routed start database comes with its own extraction, read for each corner.
foreach corner $timing_corners {
  read_spef -corner $corner $results/$start_stage.spef
}

# START STATE
# Every cell but fillers and taps is noted with its master and place, so that
# the cells that the round adds, resizes or moves can be counted at the end.
proc counted {inst} {
  return [expr {![string match {FILLER*} [[$inst getMaster] getName]]
                && ![string match {TAPCELL*} [[$inst getMaster] getName]]}]
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# KEPT OBJECTS
# Clock nets and every cell with a pin on one, the tree's buffers and gates,
# the registers and the macros, stay exactly as the clock tree left them.
set clock_nets 0
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
foreach name [dict keys $clock_cells] {
  set_dont_touch [get_cells $name]
}
if {$clock_nets == 0} {
  error "no clock nets marked in the routed database"
}
puts "kept: $clock_nets clock nets, [dict size $clock_cells] cells on them"

# A level may name partition pins whose nets and buffers stay as they are.
if {[info exists kept_partition_pins]} {
  foreach {master patterns} $kept_partition_pins {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [lsearch -glob $patterns $pin] < 0} {
          continue
        }
        set_dont_touch [get_nets [$net getName]]
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            set_dont_touch [get_cells [[$other getInst] getName]]
          }
        }
      }
    }
  }
}

# SLEW AND HOLD REPAIR
# Fillers leave the rows to the new cells, and every A0 cell is locked where
# it stands. Unlocked, the repairs shifted a neighbour to make room and
# upsized a hundred hold buffers, for more cells touched in all; locked, they
# mend slew with buffers alone. Slew and load come first, with the scan
# enable's case analysis lifted as at global routing, so that the long nets
# are settled before hold cells go on the short paths that still miss.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# A functional change is made here, on the locked start cells: it adds its
# cells, sweeps the gates that it leaves dead, and names in eco_lost_nets the
# nets that lost a pin.
set eco_lost_nets {}
if {[info exists eco_patch]} {
  source $eco_patch
}

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_constraints $::env(FUNC_SDC)

# A level may name inputs whose hold the shift constraints time from a
# minimum input delay of 0, below the functional one; they are repaired so.
if {[info exists shift_hold_inputs]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $shift_hold_inputs -filter "direction == input"]
}
set hold_options {}
run_hooks hold_repair
# New scan hops are repaired with the scan enable free, as in the flow.
if {[info exists eco_shift_hold] && $eco_shift_hold} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
if {[info exists eco_shift_hold] && $eco_shift_hold} {
  read_constraints $::env(FUNC_SDC)
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  repair_timing -setup
}

# INCREMENTAL PLACEMENT
# Resized cells are legalized with the new ones; the rest get their own
# status back afterwards.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus [dict get $statuses $name]
    dict unset statuses $name
  }
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose -report_file_name $results/reports/eco_legal.rpt

# CELL COUNT
set added {}
set resized {}
set moved {}
set current {}
foreach inst [$block getInsts] {
  if {![counted $inst]} {
    continue
  }
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $inst
  }
}
set removed {}
foreach name [dict keys $start_cells] {
  if {![dict exists $current $name]} {
    lappend removed $name
  }
}
set touched [expr {[llength $added] + [llength $resized] + [llength $moved]}]
set share [expr {100.0 * $touched / [dict size $start_cells]}]
set channel [open $results/reports/eco_cells.rpt w]
puts $channel "cells at the start: [dict size $start_cells]"
puts $channel "added: [llength $added]"
puts $channel "resized: [llength $resized]"
puts $channel "moved: [llength $moved]"
puts $channel "removed: [llength $removed]"
puts $channel [format "touched: %d, %.2f%% of the start" $touched $share]
foreach inst [lrange $added 0 19] {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $channel "resized [$inst getName] [lindex [dict get $start_cells [$inst getName]] 0] -> [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts $channel "moved [$inst getName]"
}
foreach name $removed {
  puts $channel "removed $name"
}
close $channel

# ROUTING OF THE CHANGED NETS
# Every net with a pin on a new, resized or moved cell loses its wires and is
# routed again; the router keeps every other wire.
set changed_nets {}
foreach name $eco_lost_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rerouting [dict size $changed_nets] nets"
global_route -end_incremental

set drc_report $results/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
run_hooks route_finish
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  error "routing of the changed nets left $violations violations: see $drc_report"
}

# CHECKS
if {[check_antennas -report_file $results/reports/eco_antenna.rpt] > 0} {
  error "antenna violations after the round: see $results/reports/eco_antenna.rpt"
}
run_hooks route_checks
connect_supplies
check_macros

save_stage drt
