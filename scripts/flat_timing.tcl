set platform $::env(PLATFORM_DIR)
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set netlists $::env(FLAT_NETLISTS)
set_thread_count $::env(THREADS)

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

# CELLS AND MACROS
read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [require_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef [require_file $platform/lef/$macro.lef]
}

# The fast corner has two versions of one library; each corner takes the
# files named as the slow corner's are.
set libraries {}
foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  lappend libraries [require_file [string map [list _SS_ _${corner}_] $lib]]
}
if {[llength $libraries] != 15} {
  error "[llength $libraries] cell libraries found, 15 expected"
}
foreach lib $libraries {
  read_liberty $lib
}
# The register files have a typical view only, which every corner takes
# under the derates of the constraints.
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty [require_file $platform/lib/NLDM/$macro.lib]
}

# NETLISTS
# The top's netlist comes first. The partitions' netlists define the modules
# that it instantiates, so no abstract of a partition may be read here.
foreach netlist $netlists {
  read_verilog [require_file $netlist]
}
link_design -hier $top

set top_text [file_text [lindex $netlists 0]]
set instances {}
foreach netlist [lrange $netlists 1 end] {
  foreach {line module} [regexp -all -inline -line {^\s*module\s+(\w+)} [file_text $netlist]] {
    set found [regexp -all -inline -line "^\\s*$module\\s+(\\S+)\\s*\\(" $top_text]
    if {[llength $found] == 0} {
      error "$top has no instance of $module from $netlist"
    }
    foreach {line path} $found {
      dict set instances $path $module
    }
  }
}

# PARASITICS
# Each file names its design. The top's file is read as it is, and a
# partition's once for every instance of it, under that instance's path.
# The session holds one corner, so the files serve it without -corner.
foreach spef $::env(FLAT_SPEFS) {
  set channel [open [require_file $spef]]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]+)"} $head -> design]} {
    error "$spef names no design"
  }
  if {$design eq $top} {
    read_spef $spef
    continue
  }
  set paths [dict keys [dict filter $instances value $design]]
  if {[llength $paths] == 0} {
    error "$top has no instance of $design, whose parasitics are $spef"
  }
  foreach path $paths {
    read_spef -path $path $spef
  }
}

# CONSTRAINTS
# The design is timed once ahead of the constraints, so that what the timer
# says of the parasitics stays out of the check of the constraints. Port
# budgets count from the registers' mean clock arrival once the tree is built.
#
# At the top's sign-off the partitions are hardened blocks, so the mean that
# its port budgets count from is that of the top's own registers. Read flat,
# the partitions' registers are plain cells, and at_mean_arrival would take
# them into the mean too (about 15 ps later at SS than the top's own), which
# would time the ports against another reference than the one they were
# budgeted and signed off to. Where the design holds partitions, the SDC is
# read with at_mean_arrival taken as the top's own register nearest the mean
# clock arrival of the top's own registers.
proc rising_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc top_mean_reference {clock} {
  set_propagated_clock [all_clocks]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $::instances [lindex [split $name /] 0]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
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
    set time [rising_arrival $pin]
    if {$time ne ""} {
      dict set times $pin $time
    }
  }
  if {[dict size $times] == 0} {
    error "no register of the top's own on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lmap {pin time} $times {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "port reference of %s: %s, %.2f ps from the mean of %d registers of the top's own (%.2f ps)" \
    $clock [lindex $nearest 1] [lindex $nearest 0] [dict size $times] $mean]
  return [list -clock $clock -reference_pin [lindex $nearest 2]]
}

worst_slack -max
set ::clock_tree_built 1
set sdc_path [require_file $::env(FLAT_SDC)]
if {[dict size $instances] > 0} {
  set sdc_text [file_text $sdc_path]
  set calls [regsub -all {\[at_mean_arrival\s+(\w+)\]} $sdc_text {[top_mean_reference \1]} sdc_text]
  if {$calls == 0} {
    error "$sdc_path sets no port budget from at_mean_arrival"
  }
  set sdc_path [file rootname $report]_top_reference.sdc
  set channel [open $sdc_path w]
  puts -nonewline $channel $sdc_text
  close $channel
}
set sdc_log [file rootname $report]_sdc.log
log_begin $sdc_log
read_sdc $sdc_path
log_end
set warnings [lsearch -all -inline -regexp [split [file_text $sdc_log] \n] {WARNING|ERROR}]
if {[llength $warnings] > 0} {
  error "constraints: [join [lrange $warnings 0 9] \n]"
}

# Every driver with a load must carry extracted parasitics that reach all
# its loads; a net without them would be timed as an ideal wire. Outputs left
# open need none, and the timer gives NULL for the net of an open pin in a
# linked hierarchy. A driver is a cell pin or an input port.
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
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend unannotated $name
  }
}

# LEVELS
# Paths that end inside a partition instance form a group of their own, and
# the rest are the top's. Hold inside a partition is judged here, where the
# top's clock tree reaches it.
foreach path [dict keys $instances] {
  group_path -name $path -to [get_cells $path/*]
}

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# Worst slack of each level, by where the worst path of each group ends
proc worst_by_group {side} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set level [lindex [split $endpoint /] 0]
    if {![dict exists $::instances $level]} {
      set level $::top
    }
    set slack [get_property $path_end slack]
    if {![dict exists $worst $level] || $slack < [dict get $worst $level]} {
      dict set worst $level $slack
    }
  }
  return $worst
}

# SLACK
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e29} {
    error "no $side slack, so nothing is timed"
  }
  set total [total_negative_slack -$side]
  verdict "$check $mode $corner" [expr {$worst >= 0}] \
    [format "WNS %.2f ps, TNS %.2f ps, limit 0" $worst $total]
  set by_level [worst_by_group $side]
  foreach level [concat $top [dict keys $instances]] {
    if {![dict exists $by_level $level]} {
      verdict "$check $mode $corner $level" 0 "no path ends here"
      continue
    }
    set slack [dict get $by_level $level]
    verdict "$check $mode $corner $level" [expr {$slack >= 0}] [format "worst %.2f ps, limit 0" $slack]
  }
}
verdict "parasitics $mode $corner" [expr {[llength $unannotated] == 0}] \
  [string trim "$listed drivers without parasitics and $partial with some, [llength $unannotated] of them loaded, limit 0 [lrange $unannotated 0 4]"]

# WORST PATHS
set channel [open $report w]
puts $channel "Flat timing of $top, mode $mode, corner $corner"
close $channel
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 2 >> $report
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 >> $report
}

if {$failures > 0} {
  error "$failures flat timing checks failed"
}
