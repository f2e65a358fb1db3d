set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
# Timing is at the slow corner; only the partition views are written at the others.
set corner [dict get {slow SS typical TT fast FF} [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}

foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Repairs keep to the cells that synthesis may use: no scan-less DFFHQx4 and
# none of the kit's weak xp cells.
set_dont_use {DFFHQx4_* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*}

# PARTITION VIEWS
foreach partition [split $::env(PARTITIONS)] {
  set views [file dirname $results]/$partition/views
  read_lef $views/$partition.lef
  read_liberty $views/${partition}_slow.lib
}

source $flow_dir/$level.tcl

# A stepping after A0 keeps its own settings in a file of its name, read
# after the level's.
set stepping [expr {[info exists ::env(STEPPING)] ? $::env(STEPPING) : "a0"}]
if {$stepping ne "a0"} {
  source $flow_dir/$stepping.tcl
}

# Every warning of the constraints stops the stage, because a constraint that
# matches nothing leaves its paths untimed without an error.
proc read_constraints {sdc} {
  set log $::results/reports/read_sdc.log
  log_begin $log
  read_sdc $sdc
  log_end
  set channel [open $log]
  set warnings [lsearch -all -inline -regexp [split [read $channel] \n] {WARNING|ERROR}]
  close $channel
  if {[llength $warnings] > 0} {
    error "constraints $sdc: [join $warnings "\n"]"
  }
  source $::platform/setRC.tcl
  # The platform prices clock wires at 51 ohm/um; the tree will run on M5, which has 19.
  set_wire_rc -clock -layer M5
  if {[info exists ::signal_wire_layers]} {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
}

proc run_hooks {stage} {
  if {[file exists tools/pnr_hooks.tcl]} {
    set ::stage $stage
    source tools/pnr_hooks.tcl
  }
}

proc load_stage {stage previous} {
  read_db $::results/$previous.odb
  read_constraints $::env(FUNC_SDC)
  run_hooks $stage
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# Cells added by a stage take their supplies here; one left without is an error.
proc connect_supplies {} {
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
  }
}

proc check_constrained {} {
  set log $::results/reports/check_setup.log
  log_begin $log
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  log_end
  set channel [open $log]
  set findings [lsearch -all -inline -not -regexp [split [read $channel] \n] {^generated-by|^$}]
  close $channel
  if {[llength $findings] > 0} {
    error "timing setup: [join [lrange $findings 0 9] "\n"]"
  }
}

# A macro must lie inside the core on the manufacturing grid, fixed, and overlap no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach a $macros {
    foreach b $macros {
      if {[lindex $a 0] < [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]
          && [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4]} {
        lappend faults "[lindex $a 0] overlaps [lindex $b 0]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults "\n"]"
  }
}

proc scan_twin {master} {
  if {[regexp {^DFFHQN?x([1-4])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

file mkdir $results/reports
