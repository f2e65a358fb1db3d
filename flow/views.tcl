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
  #
  # Each supply pin strap runs the width of the partition as one shape. The
  # static drop at the top takes a hardened partition's current at the middle
  # of each of its pin shapes, so the bank's 153 mA left the top's grid at 16
  # points, one a strap, and ran along up to 88 um of 0.288 um M6 to reach
  # them, where the partition's cells draw it along the whole strap. The
  # abstract gives each strap as abutting pieces of about the top's M7 strap
  # pitch (10.8 um), so that each piece holds one crossing of the top's
  # straps. Their union is the strap, as drawn.
  set piece 10.8
  set input [open $views/$level.lef.full]
  set output [open $views/$level.lef w]
  set in_obstruction 0
  set pin ""
  foreach line [split [string trimright [read $input] \n] \n] {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT %g %g %g %g ;" $indent [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    } elseif {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set low [expr {$horizontal ? $x0 : $y0}]
      set high [expr {$horizontal ? $x1 : $y1}]
      set count [expr {int(round(($high - $low) / $piece))}]
      if {$count >= 2} {
        set pieces {}
        for {set index 0} {$index < $count} {incr index} {
          # Ends on the database's grid of 1 nm, the last one on the strap's end
          set from [expr {$index == 0 ? $low : [lindex $pieces end 1]}]
          set to [expr {$index == $count - 1 ? $high : round(($low + ($high - $low) * ($index + 1) / $count) * 1000) / 1000.0}]
          lappend pieces [list $from $to]
        }
        set lines {}
        foreach span $pieces {
          lassign $span from to
          if {$horizontal} {
            lappend lines [format "%sRECT %g %g %g %g ;" $indent $from $y0 $to $y1]
          } else {
            lappend lines [format "%sRECT %g %g %g %g ;" $indent $x0 $from $x1 $to]
          }
        }
        set line [join $lines \n]
      }
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $views/$level.lef.full
}
