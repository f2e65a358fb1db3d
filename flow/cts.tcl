source [file dirname [info script]]/setup.tcl
set timing_corners {slow fast}
source $flow_dir/corners.tcl
load_timed_stage cts place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic
# behind it, and the placement repairs left some ports on logic directly.
# Each of these gets a buffer of its own, kept from later repairs. A
# partition pin counts as logic here, since the top's run sees the
# partition only by its abstract.
set port_buffer BUFx4_ASAP7_75t_R

# Whether one of the pins is on logic or a partition: no buffer or tie
proc on_logic {pins} {
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]
        && ([get_property [get_property $cell liberty_cell] is_buffer]
        || [llength [get_pins -of_objects $cell -filter "direction == input"]] == 0)} {
      continue
    }
    return 1
  }
  return 0
}
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  if {[on_logic [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_buffer]
  }
}
foreach port [all_outputs] {
  set net [get_nets -of_objects $port]
  if {[on_logic [get_pins -quiet -of_objects $net -filter "direction == output"]]} {
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_buffer]
  }
}

# REGISTER FILE CLOCK PINS
# They leave the clock net while the tree is built, so that the tree balances
# the registers alone, and are hung on it again afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in [split $::env(PARTITIONS)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet "[$master getName]/[[$iterm getMTerm] getName]"]
    if {$port ne "" && [get_property $port is_clock]} {
      dict lappend macro_clocks $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# Skew and the slew at the registers are bounded where the tree builder takes
# limits, which its hook turns into options.
set max_skew 30
set max_sink_slew 60
set tree_options {}
set macro_tree_options {}
run_hooks clock_tree
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options

# REGISTER FILE CLOCKS
# The register files get a tree of their own, from a buffer on the clock input
# net beside the root of the register tree. It is built for the least latency,
# so where the register tree is deeper, as in the bank, their clock comes
# ahead of the registers: their inputs then meet hold with few buffers, and
# their read data gains the same time. The clock report gives the lead.
set macro_root_buffer BUFx16f_ASAP7_75t_R
set branch_pins {}
dict for {inst pins} $macro_clocks {
  foreach pin $pins {
    lassign $pin iterm net
    dict lappend branch_pins [$net getName] [sta::db_to_sta_pin $iterm]
  }
}
dict for {source pins} $branch_pins {
  set register_root [get_cells -of_objects [get_pins -of_objects [get_nets $source] -filter "direction == input"]]
  lassign [[sta::sta_to_db_inst $register_root] getLocation] x y
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect [$block findNet $source]
  }
  set macro_root [insert_buffer -buffer_cell $macro_root_buffer -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_root -net_name macro_clock_root]
  clock_tree_synthesis -clk_nets [get_nets -of_objects [get_pins -of_objects $macro_root -filter "direction == output"]] \
    {*}$macro_tree_options
}
set_propagated_clock [all_clocks]
detailed_placement

# REGISTER FILE LEAVES ON ONE GROUND RAIL
# Two leaf buffers of the register files' tree that draw from one ground rail
# at the same stretch of row double the static drop there. In the epoch
# partition two BUFx16f met on the rail at y = 88.02 um, at the end of a row
# beside a register file 3 um from the nearest VSS strap, and the drop came to
# 1.05% against the 1% limit. Where a level sets separate_macro_leaves, the
# second leaf of a pair whose ground rails and spans meet within 2 um moves
# by an even number of rows, keeping its orientation, 2 down, 2 up, 4 down
# and so on, then the first one, and the placement is legalized after each
# move, since legalization may take a leaf back where rows are blocked. A
# pair still on one rail after that stops the stage. The leaves are then
# held in place, so that later legalization does not bring them back.
proc macro_leaf_rail {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  if {[$inst getOrient] in {MX R180}} {
    set y [expr {$y + [$master getHeight]}]
  }
  return [list $y $x [expr {$x + [$master getWidth]}]]
}
proc macro_leaves_meeting {leaves reach} {
  set meeting {}
  foreach a $leaves {
    lassign [macro_leaf_rail $a] rail x0 x1
    foreach b $leaves {
      if {[string compare [$b getName] [$a getName]] <= 0} {
        continue
      }
      lassign [macro_leaf_rail $b] other y0 y1
      if {$other == $rail && $y0 < $x1 + $reach && $x0 < $y1 + $reach} {
        lappend meeting [list $a $b]
      }
    }
  }
  return $meeting
}
if {[info exists separate_macro_leaves] && $separate_macro_leaves} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_macro_clock_root* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set reach [expr {round(2.0 * $dbu)}]
  set steps {-2 2 -4 4 -6 6}
  while {[llength [set meeting [macro_leaves_meeting $leaves $reach]]] > 0} {
    lassign [lindex $meeting 0] first second
    set parted 0
    foreach inst [list $second $first] {
      lassign [$inst getLocation] x y
      foreach rows $steps {
        $inst setLocation $x [expr {$y + $rows * [[$inst getMaster] getHeight]}]
        detailed_placement
        if {[lsearch -exact [macro_leaves_meeting $leaves $reach] [list $first $second]] < 0} {
          lassign [$inst getLocation] xn yn
          puts "register file leaf [$inst getName] moved from y = [expr {double($y) / $dbu}] to [expr {double($yn) / $dbu}] um"
          set parted 1
          break
        }
      }
      if {$parted} {
        break
      }
      $inst setLocation $x $y
      detailed_placement
    }
    if {!$parted} {
      error "register file leaves [$first getName] and [$second getName] share a ground rail after legalization"
    }
  }
  foreach inst $leaves {
    $inst setPlacementStatus FIRM
  }
}

# TIMING REPAIR
# Port budgets follow the tree once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
# A stepping may limit the setup repair's moves (setup_repair_options).
if {![info exists setup_repair_options]} {
  set setup_repair_options {}
}
repair_timing -setup {*}$setup_repair_options
# Hold is repaired 10 ps beyond the uncertainty: flat timing reads a
# partition's hold 4 to 6 ps worse, and B0 adds 5 ps of uncertainty that its
# ECO may not take from the tree. The hook limits the padding to ends under
# that margin where the repair can: padding every end that met it narrowly
# took about 3,000 of the top's hold buffers. A later stepping sets its own
# placed_hold_margin, may let hold repair alone use the kit's delay cells
# (hold_cells), and may name inputs whose hold the shift constraints time
# from a minimum input delay of 0, below the functional one
# (shift_hold_inputs).
set hold_margin [expr {[info exists placed_hold_margin] ? $placed_hold_margin : 10}]
set hold_options {}
run_hooks hold_repair
if {[info exists shift_hold_inputs]} {
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $shift_hold_inputs -filter "direction == input"]
}
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose -report_file_name $results/reports/cts_legal.rpt

# CHECKS
connect_supplies
check_macros

# REPORTS
# Unconstrained ends are checked at placement alone: once clocks are
# propagated, the router's timer counts an input that drives nothing, such as
# the top's rx_addr[5:0], as one, where sign-off's timer does not.
estimate_parasitics -placement
report_timing_summary $results/reports/cts_timing.rpt
report_clocks $results/reports/cts_clock.rpt
report_design_area > $results/reports/cts_area.rpt
report_cell_usage >> $results/reports/cts_area.rpt

save_stage cts
