set platform $::env(PLATFORM_DIR)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set partition_folders $::env(HANDOFF_PARTITIONS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_name $::env(HANDOFF_SDC)
set signoff_report $::env(HANDOFF_SIGNOFF)
set report $::env(HANDOFF_REPORT)
set tolerance_pct $::env(HANDOFF_TOLERANCE_PCT)
set floor_ps $::env(HANDOFF_FLOOR_PS)

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

proc file_text {path} {
  set channel [open [require_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

# Runs a command with its messages in a log of their own; a warning or an
# error there stops the test, since a name that the timer could not find
# leaves its constraint or parasitics out without failing the command.
proc read_cleanly {name command} {
  set log [file rootname $::report]_$name.log
  log_begin $log
  set status [catch {uplevel #0 $command} message]
  log_end
  set findings [lsearch -all -inline -regexp [split [file_text $log] \n] {Warning|Error}]
  if {$status} {
    lappend findings $message
  }
  if {[llength $findings] > 0} {
    verdict "read $name $::level" 0 [join [lrange $findings 0 9] "\n"]
    error "$name of $::level not read cleanly"
  }
}

if {![dict exists {slow SS typical TT fast FF} $corner]} {
  error "unknown corner $corner"
}
set tag [dict get {slow SS typical TT fast FF} $corner]

# SIGN-OFF FIGURES
set signoff_text [file_text $signoff_report]
if {![regexp {"top"\s*:\s*"([^"]+)"} $signoff_text -> signoff_top] || $signoff_top ne $level} {
  error "$signoff_report is not a sign-off report of $level"
}
if {![regexp {"figures"\s*:\s*\{([^\{\}]*)\}} $signoff_text -> figures_text]} {
  error "$signoff_report has no figures"
}
set figures {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${tag}_ns
  if {![regexp "\"$key\"\\s*:\\s*(\[^,\\s\]+)" $figures_text -> value] || ![string is double -strict $value]} {
    error "$signoff_report has no figure $key"
  }
  dict set figures $check [list $key $value]
}

# STANDALONE CONSTRAINTS
# The file is run in an interpreter that knows only SDC commands and object
# queries, so that a source, a variable, a procedure of the sign-off or any
# other Tcl stops it here, even where the machine has the file it would load.
set sdc_path [require_file $folder/$sdc_name]
set sandbox [interp create -safe]
foreach command [$sandbox eval {info commands}] {
  interp hide $sandbox $command
}
foreach command {
  create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
  set_propagated_clock set_sense set_timing_derate set_units
  get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports
  all_clocks all_inputs all_outputs all_registers list
} {
  interp alias $sandbox $command {} string cat object
}
set status [catch {$sandbox eval [file_text $sdc_path]} message]
interp delete $sandbox
verdict "standalone $sdc_name" [expr {!$status}] [expr {$status ? $message : "SDC commands and object queries only"}]
if {$status} {
  error "$sdc_path does not stand alone"
}

# CELLS AND MACROS
# The standard cells come first, so that the session takes their units (ps
# and fF), which the constraints declare. The fast corner has two versions of
# one library; each corner takes the files named as the slow corner's are.
set libraries {}
foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  lappend libraries [require_file [string map [list _SS_ _${tag}_] $lib]]
}
if {[llength $libraries] != 15} {
  error "[llength $libraries] cell libraries found, 15 expected"
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  lappend libraries [require_file $platform/lib/NLDM/$macro.lib]
}
foreach lib $libraries {
  read_liberty $lib
}

# PARTITION VIEWS
# Each hardened partition is a cell of its hand-off Liberty view, whose pins
# must be those of its abstract.
foreach partition_folder $partition_folders {
  set partition [file tail $partition_folder]
  read_cleanly view_$partition [list read_liberty [require_file $partition_folder/${partition}_$corner.lib]]
  set lef [file_text $partition_folder/$partition.lef]
  if {![regexp -line "^MACRO $partition\$" $lef]} {
    error "$partition_folder/$partition.lef has no macro $partition"
  }
  set lef_pins [lsort [lmap {line pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $lef] {
    if {$pin in {VDD VSS}} continue
    set pin
  }]]
  # The Liberty view lists each bus as well as its bits.
  set names [lmap pin [get_lib_pins -of_objects [get_lib_cells */$partition]] {get_name $pin}]
  set lib_pins [lsort [lmap name $names {
    if {[string first \[ $name] < 0 && [lsearch -glob $names "$name\\\[*"] >= 0} continue
    set name
  }]]
  set missing {}
  foreach pin $lef_pins {
    if {$pin ni $lib_pins} {
      lappend missing "$pin (abstract only)"
    }
  }
  foreach pin $lib_pins {
    if {$pin ni $lef_pins} {
      lappend missing "$pin (Liberty only)"
    }
  }
  verdict "views $partition $corner" [expr {[llength $missing] == 0}] \
    [string trim "[llength $lef_pins] signal pins in the abstract, [llength $lib_pins] in the Liberty view, [llength $missing] apart [lrange $missing 0 4]"]
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The design is timed once ahead of the constraints, so that what the timer
# says of the cells stays out of their log.
read_cleanly netlist [list read_verilog [require_file $folder/$level.v]]
read_cleanly link [list link_design -no_black_boxes $level]
set spef [require_file $folder/$level.spef]
if {![regexp -line {^\*DESIGN\s+"([^"]+)"} [string range [file_text $spef] 0 4096] -> design] || $design ne $level} {
  error "$spef holds no parasitics of $level"
}
read_cleanly parasitics [list read_spef $spef]
worst_slack -max
read_cleanly constraints [list read_sdc $sdc_path]

# CLOCK GATES HELD OPEN
# This timer disables a clock gate's clock arc once case analysis holds its
# test enable at 1, as shift mode does, and so leaves every register behind
# the gate unclocked. Such a test enable is held at 0 here instead: the rising
# clock arc is the same, and the functional enable is then checked as well.
with_output_to_variable disabled {report_disabled_edges}
set gated {}
foreach {line instance from to pin} [regexp -all -inline -line {^(\S+) (\S+) (\S+) constant (\S+)=1$} $disabled] {
  dict set gated $instance $pin
}
set test_enables {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if {[dict exists $gated $name]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq [dict get $gated $name]} {
        lappend test_enables $pin
      }
    }
  }
}
if {[llength $test_enables] > 0} {
  set_case_analysis 0 $test_enables
  puts "note: [llength $test_enables] clock gates held open by a test enable at 1 are timed with it at 0"
}

# CLOCKS
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
verdict "clocks $mode $corner $level" [expr {[llength [all_clocks]] > 0 && [llength $ideal] == 0}] \
  [string trim "[llength [all_clocks]] clocks, [llength $ideal] of them ideal $ideal"]

# Each port budget counts from its clock's arrival at the reference pin that
# the constraints name. The sign-off takes, in each corner's session, the
# register nearest the mean clock arrival of the level's own registers, and
# the hand-off has a file for each corner; the reference's distance from this
# corner's mean is printed.
set references {}
foreach {line pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [file_text $sdc_path]] {
  dict set references $pin 1
}
foreach pin [dict keys $references] {
  set object [get_pins $pin]
  set clocks [get_property $object clocks]
  if {[llength $clocks] != 1} {
    error "reference pin $pin has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set sum 0.0
  set count 0
  foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $register]
    if {[get_property $cell is_macro] || [get_property [get_property $cell liberty_cell] is_memory]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set sum [expr {$sum + ([get_property $register arrival_max_rise] + [get_property $register arrival_min_rise]) / 2.0}]
    incr count
  }
  set arrival [expr {([get_property $object arrival_max_rise] + [get_property $object arrival_min_rise]) / 2.0}]
  puts [format "reference of %s: %s, %+.2f ps from the mean clock arrival of %d registers (%.2f ps)" \
    $clock $pin [expr {$arrival - $sum / $count}] $count [expr {$sum / $count}]]
}

# PARASITICS
# Every driver with a load must carry extracted parasitics; a net without
# them would be timed as an ideal wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not understood: $annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  # An input port's net takes the port's name.
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend unannotated $name
  }
}
verdict "parasitics $mode $corner $level" [expr {[llength $unannotated] == 0}] \
  [string trim "$listed drivers without parasitics and $partial with some, [llength $unannotated] of them loaded [lrange $unannotated 0 4]"]

# Every endpoint must be timed by the constraints as read here.
with_output_to_variable setup_report {check_setup -unconstrained_endpoints}
set unconstrained [expr {[regexp {(\d+) unconstrained endpoints} $setup_report -> count] ? $count : 0}]
verdict "constrained $mode $corner $level" [expr {$unconstrained == 0 && ![regexp {Error} $setup_report]}] \
  "$unconstrained unconstrained endpoints"

# SLACK AGAINST THE SIGN-OFF
# A figure matches within the larger of the share and the floor. The floor
# holds the hold figures, some of 2 ps, to what the single reference pin and
# the written precision allow, and is a fifth of the smallest hold
# uncertainty, so that any lost uncertainty, derate or budget still shows.
set time_scale [sta::unit_scale time]
foreach check {setup hold} side {max min} {
  lassign [dict get $figures $check] key value
  set expected [expr {$value * 1e-9 / $time_scale}]
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e29} {
    error "no $check slack, so nothing is timed"
  }
  set difference [expr {$slack - $expected}]
  set allowed [expr {max($tolerance_pct / 100.0 * abs($expected), $floor_ps * 1e-12 / $time_scale)}]
  verdict "$check $mode $corner $level" [expr {abs($difference) <= $allowed}] \
    [format "%.2f ps read back, %.2f ps at sign-off (%s), difference %+.2f ps, allowed %.2f ps" \
      $slack $expected $key $difference $allowed]
}

# WORST PATHS
set channel [open $report w]
puts $channel "Hand-off timing of $level, mode $mode, corner $corner, from $folder"
close $channel
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 2 >> $report
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 >> $report
}

if {$failures > 0} {
  error "$failures hand-off timing checks failed"
}
