# Clock arrivals and port paths of a routed top for the integration notes,
# at one corner (FIGURES_CORNER) on the top's final database and extraction
# (FIGURES_SPEF), under its functional constraints and its partitions' views:
#   - the rising core_clk at each partition's clock pin, early and late;
#   - the mean clock arrival of the top's own registers of each clock, the
#     midpoint of early and late, as the port budgets count it, and the range
#     of the ring_clk registers' arrivals;
#   - for each flush and B port of the epoch partition, the top's part of the
#     path: from the top's port to the partition pin for an input, from the
#     partition pin to the top's port for an output, late at the slow corner
#     and early at the fast one.
# Written to FIGURES_REPORT; every figure it cannot read stops the run.
source [file dirname [info script]]/../flow/setup.tcl
set corner $::env(FIGURES_CORNER)
set timing_corners [list $corner]
source $flow_dir/corners.tcl
load_timed_stage figures final 1
read_spef -corner $corner $::env(FIGURES_SPEF)
set edge [expr {$corner eq "slow" ? "late" : "early"}]

# Rising arrival at a pin, early and late, of the given clock
proc rise_arrival {pin clock} {
  with_output_to_variable report {report_arrival -scene $::corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

set channel [open $::env(FIGURES_REPORT) w]
puts $channel "corner $corner"

# PARTITION CLOCK PINS
foreach inst [get_cells -filter "is_macro == 1"] {
  set pin [get_pins -quiet [get_full_name $inst]/core_clk]
  if {$pin eq ""} {
    continue
  }
  lassign [rise_arrival $pin core_clk] early late
  puts $channel [format "clock pin %s early %.1f late %.1f" [get_full_name $pin] $early $late]
}

# THE TOP'S OWN REGISTERS
foreach clock {core_clk ring_clk} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lassign [rise_arrival $pin $clock] early late
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {[llength $times] == 0} {
    error "no register of $clock"
  }
  set sorted [lsort -real $times]
  puts $channel [format "registers %s count %d mean %.1f least %.1f most %.1f" $clock [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted 0] [lindex $sorted end]]
}

# THE TOP'S PART OF THE EPOCH PARTITION'S FLUSH AND B PATHS
set column [expr {$edge eq "late" ? 1 : 0}]
foreach port [get_ports {flush_* m_axi_b*}] {
  set name [get_full_name $port]
  set inner [get_pins u_epoch/$name]
  if {[llength $inner] != 1} {
    error "no epoch partition pin for $name"
  }
  if {[get_property $port direction] eq "input"} {
    set delay [expr {[lindex [rise_arrival $inner core_clk] $column] - [lindex [rise_arrival $port core_clk] $column]}]
    puts $channel [format "input %s top %s %.1f" $name $edge $delay]
  } else {
    set delay [expr {[lindex [rise_arrival $port core_clk] $column] - [lindex [rise_arrival $inner core_clk] $column]}]
    puts $channel [format "output %s top %s %.1f" $name $edge $delay]
  }
}
close $channel
