source [file dirname [info script]]/setup.tcl

set corner_name $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

# A driving cell on the clock port would be counted into every arc of the view.
set channel [open $::env(FUNC_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set view_sdc $views/${level}_view.sdc
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel

# The first timing is done ahead of the constraints, whose check would stop
# at the fast XNOR2 and XOR2 cells' warning of an arc they lack.
read_db $results/$::env(VIEW_SOURCE).odb
report_worst_slack -max
set ::clock_tree_built 1
read_constraints $view_sdc
run_hooks views
if {$::env(VIEW_SOURCE) eq "final"} {
  read_spef $results/final/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner_name -cell_name $level $views/${level}_$corner_name.lib
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef.full

  # Each layer's obstruction reaches 23 nm past the outline at the north and
  # south edges, over the pins there, so the top's router could not reach
  # them. The obstructions are clipped to the outline.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set input [open $views/$level.lef.full]
  set output [open $views/$level.lef w]
  set in_obstruction 0
  foreach line [split [string trimright [read $input] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT %g %g %g %g ;" $indent [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $views/$level.lef.full
}
