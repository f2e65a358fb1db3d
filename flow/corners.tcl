# TIMING CORNERS
# Each corner times with its own cells. The register files have a typical view
# alone, which every corner shares under the derates of the constraints.
set corner_tags {slow SS typical TT fast FF}
set slow_libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]]
set macro_libraries [lmap macro {fakeregfile_128x64 fakeregfile_32x46} {string cat $platform/lib/NLDM/$macro.lib}]
set scene_libraries {}
foreach corner $timing_corners {
  set libraries [lmap lib $slow_libraries {string map [list _SS_ _[dict get $corner_tags $corner]_] $lib}]
  foreach partition [split $::env(PARTITIONS)] {
    lappend libraries [file dirname $results]/$partition/views/${partition}_$corner.lib
  }
  if {$corner ne "slow"} {
    foreach lib $libraries {
      read_liberty $lib
    }
  }
  dict set scene_libraries $corner [concat $libraries $macro_libraries]
}
dict for {corner libraries} $scene_libraries {
  define_scene $corner -liberty $libraries
}

# The fast XNOR2 and XOR2 cells lack an arc that the slow ones have, and the
# timer warns of it when it first links them. The first timing is done here,
# so that the warning stays out of the check of the constraints.
proc load_timed_stage {stage previous tree_built} {
  read_db $::results/$previous.odb
  report_worst_slack -max
  set ::clock_tree_built $tree_built
  read_constraints $::env(FUNC_SDC)
  run_hooks $stage
}

# Arrival of the rising clock at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Slack of the design, then the clock arrivals and worst paths of each corner
proc report_timing_summary {report} {
  set commands {}
  foreach delay {max min} {
    lappend commands "report_worst_slack -$delay -digits 1" "report_tns -$delay -digits 1"
  }
  foreach corner $::timing_corners {
    lappend commands "report_clock_latency -scenes $corner -digits 1"
    foreach delay {max min} {
      lappend commands "report_checks -scenes $corner -path_delay $delay -group_path_count 5 -sort_by_slack -format end"
    }
  }
  foreach corner $::timing_corners {
    foreach delay {max min} {
      lappend commands "report_checks -scenes $corner -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout}"
    }
  }
  lappend commands "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  set channel [open $report w]
  foreach command $commands {
    with_output_to_variable text $command
    puts $channel $text
  }
  close $channel
}

# Mean clock arrival at the registers by corner, the sharpest edge they miss,
# how far ahead of them each register file is clocked, and the hold buffers
proc report_clocks {report} {
  set channel [open $report w]
  set registers [register_clock_pins]
  foreach corner $::timing_corners {
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    set mean($corner) [expr {$sum / [llength $registers]}]
    puts $channel [format "%s: %d registers, mean clock arrival %.1f ps" $corner [llength $registers] $mean($corner)]
  }
  set slew 0.0
  foreach pin $registers {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  puts $channel [format "largest clock slew at a register: %.1f ps" $slew]
  foreach cell [get_cells -quiet -filter "ref_name =~ fakeregfile*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property [get_property $pin liberty_port] is_clock]} {
        puts $channel [format "%s: %.1f ps ahead at the fast corner" [get_full_name $pin] [expr {$mean(fast) - [clock_arrival $pin fast]}]]
      }
    }
  }
  set hold_cells [get_cells -quiet hold*]
  set area 0.0
  foreach cell $hold_cells {
    set area [expr {$area + [get_property [get_property $cell liberty_cell] area]}]
  }
  puts $channel [format "hold buffers: %d, %.1f um2" [llength $hold_cells] $area]
  close $channel
}
