source [file dirname [info script]]/../flow/setup.tcl
set timing_corners {slow fast}
source $flow_dir/corners.tcl
load_timed_stage figures $::env(FIGURES_STAGE) 1
foreach corner $timing_corners {
  read_spef -corner $corner $::env(FIGURES_SPEF)
}
set report $::env(FIGURES_REPORT)

# TIMING
# Over both corners: setup binds at the slow one and hold at the fast one.
with_output_to_variable text {report_worst_slack -max -digits 1}
regexp {worst slack max ([-0-9.]+)} $text -> setup_slack
with_output_to_variable text {report_worst_slack -min -digits 1}
regexp {worst slack min ([-0-9.]+)} $text -> hold_slack
with_output_to_variable text {report_tns -min -digits 1}
regexp {tns min ([-0-9.]+)} $text -> hold_tns

# SLEW
# Scan enable edges count, as in the final limits report.
unset_case_analysis [get_ports scan_en]
with_output_to_variable slew_violators {report_check_types -max_slew -violators}
set slew_misses [regexp -all -line {\(VIOLATED\)} $slew_violators]
with_output_to_variable text {report_check_types -max_slew}
if {![regexp -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+([-0-9.]+)} $text -> slew_limit worst_slew]} {
  error "no slew figure in the limits report"
}

# HOLD BUFFERS
# Their share counts standard cells alone: no macro, partition, filler or tap.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

set channel [open $report w]
puts $channel "setup WNS (ps): $setup_slack"
puts $channel "hold WNS (ps): $hold_slack"
puts $channel "hold TNS (ps): $hold_tns"
puts $channel "worst slew (ps): $worst_slew"
puts $channel "slew misses at $slew_limit ps: $slew_misses"
puts $channel "standard cells: $cells"
puts $channel "hold buffers: $hold_count"
puts $channel [format "hold-buffer share of cell area (%%): %.1f" [expr {100.0 * $hold_area / $cell_area}]]
close $channel

# OLD SINKS OF THE CLOCK NETS THAT A ROUND JOINED
# Clock-pin slew, the larger over the corners, and hold slack at the data
# pins, by net
if {[info exists ::env(FIGURES_CLOCK_SINKS)]} {
  set channel [open $::env(FIGURES_CLOCK_SINKS)]
  set sinks {}
  foreach line [split [string trim [read $channel]] \n] {
    dict lappend sinks [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set channel [open $report.clock w]
  dict for {net flops} $sinks {
    set slew 0.0
    set hold ""
    foreach name $flops {
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set slew [expr {max($slew, [get_property [get_pins -of_objects $cell -filter "name == CLK"] slew_max_rise])}]
      foreach pin [get_pins -of_objects $cell -filter "direction == input && name != CLK"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && [string is double $slack] && ($hold eq "" || $slack < $hold)} {
          set hold $slack
        }
      }
    }
    puts $channel [format "%s: %d old flops, clock slew %.1f ps, worst hold slack %.1f ps" $net [llength $flops] $slew $hold]
  }
  close $channel
}

# WORST ENDS
set channel [open $report.paths w]
foreach command [list "report_checks -scenes fast -path_delay min -group_path_count 10 -format end" \
                      "report_checks -scenes slow -path_delay max -group_path_count 5 -format end"] {
  with_output_to_variable text $command
  puts $channel $text
}
puts $channel [join [lrange [split $slew_violators \n] 0 30] \n]
close $channel
