# Revision B2's epoch partition is laid out again from its own RTL with C0's
# settings, at B0's figures from the first stage. B1's routed top meets the
# partition at B0's pins, outline and supply straps, so they stay B0's.
source $flow_dir/c0.tcl

# PINS
# The pin placer would place the pins again from B2's netlist. Each signal
# pin goes instead where B0's routed partition has it, with its layer and
# exact shape, read from B0's DEF (PIN_PLACES). Some M6 pins are one unit
# wider on one side, which a pin placed by its centre would round away.
if {[info commands pin_placer] eq ""} {
  rename place_pins pin_placer
}

proc place_pins {args} {
  set channel [open $::env(PIN_PLACES)]
  set def [read $channel]
  close $channel
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE (SIGNAL|CLOCK)\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  foreach {match name use layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $def] {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus FIRM
    incr count
  }
  set signals [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
  if {$count != $signals} {
    error "B0's DEF places $count signal pins, the netlist has $signals"
  }
  puts "$count pins placed as in $::env(PIN_PLACES)"
}
