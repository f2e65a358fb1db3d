source [file dirname [info script]]/setup.tcl
# One corner a session, as the sign-off times them: each port budget then
# counts from the register that the sign-off takes at that corner.
set handoff_corner $::env(HANDOFF_CORNER)
if {$handoff_corner ni {slow typical fast}} {
  error "unknown corner $handoff_corner"
}
set timing_corners [list $handoff_corner]
source $flow_dir/corners.tcl

set source_sdc $::env(HANDOFF_SOURCE)
set handoff_sdc $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
set name [file rootname [file tail $handoff_sdc]]
file mkdir $work

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ROUTED LEVEL
# The constraints are read on the extracted layout with this corner alone
# loaded, so that each port budget counts from the register nearest the mean
# clock arrival at this corner.
read_db $results/final.odb
report_worst_slack -max
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
run_hooks handoff_sdc

set log $work/${name}_read.log
log_begin $log
read_sdc $source_sdc
log_end
set warnings [lsearch -all -inline -regexp [split [file_text $log] \n] {WARNING|ERROR}]
if {[llength $warnings] > 0} {
  error "constraints $source_sdc: [join $warnings "\n"]"
}

# The sign-off times every clock through its tree, and so must the reader.
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# WRITTEN CONSTRAINTS
set written $work/${name}_written.sdc
write_sdc $written
set text [string map [list "\\\n" " "] [file_text $written]]

# The driving cell is written with the library that was read first (SS),
# which a reader of another corner lacks. The cell alone is found in whichever
# corner is loaded.
set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    regsub {\s-library\s+(\{[^\}]*\}|\S+)} $line {} line
  }
  lappend lines $line
}

# The file holds numbers without units, in those of the session.
set units [dict create time [sta::unit_scale time] capacitance [sta::unit_scale capacitance]]
set unit_names {time {1e-12 ps 1e-09 ns} capacitance {1e-15 fF 1e-12 pF}}
set unit_args {}
dict for {quantity scale} $units {
  set unit ""
  dict for {value label} [dict get $unit_names $quantity] {
    if {abs($scale / $value - 1.0) < 1e-6} {
      set unit $label
    }
  }
  if {$unit eq ""} {
    error "no SDC unit for a $quantity scale of $scale"
  }
  lappend unit_args -$quantity $unit
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set header [list \
  "# $level, $mode mode, $handoff_corner corner: the constraints as signed off, written from the" \
  "# routed and extracted level. Port budgets count from each clock's arrival at its" \
  "# -reference_pin, the register nearest the mean clock arrival of the level's own registers" \
  "# at this corner; each corner has a file of its own." \
  "set_units $unit_args"]
set text "[join [concat $header $lines] \n]\n"

# CONTENT
# Every constraint command of the source must come through, each clock with
# its uncertainty and tree, and every port with its budget, drive and load.
set faults {}
foreach pattern {{^\s*source\s} {at_mean_arrival|mean_clock_arrival} {\$}} {
  if {[regexp -line $pattern [regsub -all {\{[^\}]*\}} $text {}]]} {
    lappend faults "the file still matches $pattern"
  }
}
set source_text [file_text $source_sdc]
foreach command [lsort -unique [regexp -all -inline -line {^\s*(?:set_|create_|group_path)\S*} $source_text]] {
  set command [string trim $command]
  if {![regexp -line "^$command\\s" $text]} {
    lappend faults "$command of the source is not written"
  }
}
foreach clock $clocks {
  foreach pattern [list "^create_clock -name $clock " [string cat {^set_propagated_clock \[get_clocks \{} $clock {\}\]}] \
      "^set_clock_uncertainty -setup \\S+ $clock\$" "^set_clock_uncertainty -hold \\S+ $clock\$"] {
    if {![regexp -line $pattern $text]} {
      lappend faults "no line $pattern"
    }
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
proc written_ports {command text} {
  set ports {}
  foreach {line names} [regexp -all -inline -line [string cat "^$command .*" {\[get_ports \{([^\}]+)\}\]$}] $text] {
    foreach port $names {
      dict set ports $port 1
    }
  }
  return $ports
}

# A port held by case analysis, such as the scan enable, needs no budget.
set held [written_ports set_case_analysis $text]
set all_inputs [lmap port [all_inputs] {get_full_name $port}]
set inputs {}
foreach port $all_inputs {
  if {$port ni $clock_ports && ![dict exists $held $port]} {
    lappend inputs $port
  }
}
set outputs [lmap port [all_outputs] {get_full_name $port}]
set checks [list set_input_delay $inputs set_output_delay $outputs]
if {[regexp -line {^\s*set_driving_cell\s} $source_text]} {
  lappend checks set_driving_cell $all_inputs
}
if {[regexp -line {^\s*set_load\s} $source_text]} {
  lappend checks set_load $outputs
}
foreach {command ports} $checks {
  set written_ports [written_ports $command $text]
  set missing {}
  foreach port $ports {
    if {![dict exists $written_ports $port]} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    lappend faults "[llength $missing] ports without $command, such as [lrange $missing 0 4]"
  }
}
if {[regexp {at_mean_arrival} $source_text] && ![regexp -- {-reference_pin} $text]} {
  lappend faults "no port budget counts from a reference pin"
}
if {[llength $faults] > 0} {
  error "hand-off constraints of $level from $source_sdc:\n[join $faults \n]"
}

set channel [open $handoff_sdc w]
puts -nonewline $channel $text
close $channel
puts "hand-off constraints of $level: $handoff_sdc, [llength [regexp -all -inline -- {-reference_pin} $text]] budgets from a reference pin, clocks $clocks"
