# Sourced by eco/round.tcl on B1's routed top, with every start cell locked.

# PORT GATES
# Each handshake output that must fall in the first cycle of reset gets an
# AND2 in front of the buffer that drives its port, with the domain's
# synchronized reset on its other input, so that the port and every load of
# its net see the gated value and a buffer still stands before the port. The
# gate goes beside that buffer, and the reset comes from a net of that
# reset's tree.
set db [ord::get_db]
set gate_master [$db findMaster AND2x2_ASAP7_75t_SL]
set gated_ports {
  rx_ready        u_core_reset.rst_n$_DFF_P_
  m_axi_awvalid   u_core_reset.rst_n$_DFF_P_
  m_axi_wvalid    u_core_reset.rst_n$_DFF_P_
  flush_req_ready u_core_reset.rst_n$_DFF_P_
  flush_ack_valid u_core_reset.rst_n$_DFF_P_
  m_axi_bready    u_core_reset.rst_n$_DFF_P_
  ring_in_ready   u_ring_reset.rst_n$_DFF_P_
  ring_out_valid  u_ring_reset.rst_n$_DFF_P_
}

proc eco_join {iterm net} {
  set inst [$iterm getInst]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a reset's tree that carry the reset as the flop holds it, active
# low. The kit's scan flops drive QN alone, so the tree starts inverted:
# buffers pass the polarity on, inverters flip it, and any other gate ends
# the tree.
proc reset_tree {flop_name} {
  global block
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    error "reset flop $flop_name is not in the database"
  }
  set out [output_of $flop]
  set nets [list [$out getNet]]
  set inverted [list [string equal [[$out getMTerm] getName] QN]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master kind]} {
        continue
      }
      set next [output_of $inst]
      if {$next eq "NULL" || [$next getNet] eq "NULL"} {
        continue
      }
      lappend nets [$next getNet]
      lappend inverted [expr {[lindex $inverted $i] ^ ($kind eq "INV")}]
    }
  }
  set active_low {}
  foreach net $nets flag $inverted {
    if {!$flag} {
      lappend active_low $net
    }
  }
  if {[llength $active_low] == 0} {
    error "no net of $flop_name's tree carries the reset active low"
  }
  return $active_low
}

# The reset net for a gate: the one whose driver's latest arrival at SS,
# plus 0.6 ps for each um of wire on to the gate, is the least. The tree's
# leaves lie near every port but arrive far too late for an output port,
# since the tree only has to meet the registers' setup.
proc latest_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  with_output_to_variable report {report_arrival -scene slow -digits 3 $pin}
  set latest ""
  foreach {match early late} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $report] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {$latest eq ""} {
    error "no arrival at [[$iterm getInst] getName]"
  }
  return $latest
}

proc cheapest_reset {tree place} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best NULL
  set best_cost 0
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [centre_of [$iterm getInst]] x y
      set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
      set cost [expr {[latest_arrival $iterm] + 0.6 * $distance}]
      if {$best eq "NULL" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
  }
  return [list $best $best_cost]
}

set trees {}
set channel [open $results/reports/eco_gates.rpt w]
foreach {port flop} $gated_ports {
  if {![dict exists $trees $flop]} {
    dict set trees $flop [reset_tree $flop]
  }
  set net [[$block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "port $port is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm A]
  set ungated [$buffer_input getNet]
  set place [centre_of $buffer]
  lassign [cheapest_reset [dict get $trees $flop] $place] reset cost

  # The buffer moves to a new net behind the gate, and the gate takes the
  # buffer's place on the old one.
  set held [odb::dbNet_create $block ${port}_held]
  set kept [list [$buffer isDoNotTouch] [$ungated isDoNotTouch]]
  $buffer setDoNotTouch 0
  $ungated setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $held
  $buffer setDoNotTouch [lindex $kept 0]
  $ungated setDoNotTouch [lindex $kept 1]
  set gate [odb::dbInst_create $block $gate_master eco_b2_hold_$port]
  eco_join [$gate findITerm A] $ungated
  eco_join [$gate findITerm B] $reset
  eco_join [$gate findITerm Y] $held
  $gate setLocation {*}$place
  $gate setPlacementStatus PLACED
  lappend eco_lost_nets [$ungated getName]
  puts $channel [format "%s: gate eco_b2_hold_%s before %s, reset from %s (%.1f ps by estimate)" \
    $port $port [$buffer getName] [$reset getName] $cost]
}
close $channel
