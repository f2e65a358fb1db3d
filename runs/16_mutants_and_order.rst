Flush check mutants and the bench's order checks
================================================

The top's last whole sign-off left two control mutants of the epoch
partition's flush check alive, and the epoch partition's own draw left two
mutants of the pending table that the record "Mutants at the partitions"
found unreachable. We gave the first two better tests, wrote down the
argument for the other two, and took out of the bench every check that held
the design to an order the interface specification leaves free. The RTL did
not change.

Control mutant 93
-----------------

The mutant removes the decrement of a flush's wait count in the check stage,
for a flush that was settled while it waited in the input buffer::

  survivor 93 (control): rtl/pwc_epoch_flush.sv:231: 'check_wait != '0' stuck at 0,
  in the logic of u_epoch.u_flush.enter_wait

The wait count is the number of writes ahead of the flush that must still
pass the counter before it is known whether one of them opens the named
epoch. The fault shows only when an increment is applied in the very cycle
in which a flush that waited in the input buffer is checked, which needs a
full pending table. The entry then keeps a count of one that no write will
take away, and the flush is never acknowledged if no further write comes.

The ``epochs`` run now fills the pending table with eight flushes of a
connection whose line is held on B, leaves bank 0 out of credit with its AXI
channels stalled, and writes a line of the next epoch to bank 0, which waits
in the skid buffer. A flush of another connection naming that epoch then
waits for room. The AXI channels are opened at offsets from -10 to +2 cycles
from the release of the held B, so that the write is counted before, in and
after the check cycle. The write's connection is even and the flush's odd,
because a flush read holds back the increments of its own parity for a
cycle. The flush covers no write, and the bench needs its acknowledgement
within 1,500 cycles. The offset of -4 cycles hits the check cycle, and the
sign-off's mutant run on commit c83e858 catches the mutant there::

  BENCH FAIL cycle 3991: flush 63 not acknowledged within 1500 cycles
  BENCH FAIL cycle 23991: 1 flushes still waiting after 20000 cycles

Control mutant 98
-----------------

::

  survivor 98 (control): rtl/pwc_epoch_flush.sv:166: 'ahead_slot[k] == due_epoch'
  stuck at 1, in the logic of u_epoch.u_flush.item_relevant

With the fault every write ahead of a flush of an epoch that is not open
counts as one that could open it, so the flush waits until those writes are
counted. All of them were accepted before the flush, so the outcome stays
within the specification, and only the acknowledgement comes later. The
record "Mutants" left it as a survivor for that reason, because no latency
bound covered the case.

The interface specification now holds a flush of a closed epoch to the
five-cycle bound also when up to four writes of the newest epoch were
accepted in the five cycles before it, next to one other such flush. Such
writes cannot open the named epoch. The ``flush_latency`` run flushes the
previous epoch, and the epoch three back, one to four cycles after one or two
such writes. With a copy of the RTL in which the fault covers every write
ahead of the flush, the four cases with a write one cycle ahead fail::

  BENCH FAIL cycle 607: epoch 1 back flushed 1 cycles after 1 writes of the newest:
  flush acknowledged 6 cycles after its handshake, limit 5

The sign-off's mutant, however, sits on position 1 of the queue alone (the
second oldest increment), and its run on commit c83e858 kept it alive. The
queue holds two increments only when flush reads of the same parity hold
them back, so the run now adds a case with four writes of even connections
one a cycle and two flushes of closed epochs by even connections in the last
two cycles. The sign-off's own mutated netlist of that run, built again with
the new bench and run with mutant 98 switched on, fails::

  BENCH FAIL cycle 1721: epoch 1 back flushed after four writes and a flush:
  flush acknowledged 6 cycles after its handshake, limit 5

and passes with no mutant switched on. The design meets the bound in every
case.

The two mutants of the pending copies
-------------------------------------

The epoch partition's draw keeps two survivors in the zero check of the
pending flush table::

  survivor 1 (all): rtl/pwc_epoch_pending.sv:174: u_pending.field[20] stuck at 1
  in 'rest_ones && value[0]', in the logic of u_pending.field_ones
  survivor 25 (all): rtl/pwc_epoch_pending.sv:168: u_pending.field[76] inverted in
  'value[FIELD_W-1:1] == '1', in the logic of u_pending.field_ones

A pending copy is 16 bits: six low bits and two fields of five bits, each
field with a carry or borrow held in a flop. ``field[20]`` is bit 0 of field
0 of entry 0, slot 2, and ``field[76]`` is bit 1 of field 1 of entry 1, slot
3. Both faults change only ``field_ones`` of their field. That flag is read in
two places. A borrow into the field above reads it only while the field has a
borrow of its own, where the faulty term is not used, and field 1 has no
field above. The zero check reads it only when an increment of that entry and
slot is applied in the cycle, where the copy plus one is zero only if the
copy, carries included, is all ones. So the fault can change an output only
when the copy, carries included, has its low bits at 63 and its fields at
the values below, where the faulty flag differs from the right one:

.. list-table::
   :header-rows: 1

   * - survivor
     - field 0
     - field 1
     - copy
   * - 1
     - 30
     - 31
     - 0xFFBF (65,471)
   * - 25
     - 31
     - 29 or 31
     - 0xEFFF (61,439) or 0xFFFF

The record "Mutants at the partitions" gave about 57,343 for the second one;
the figure above replaces it. A pending copy is the number of writes of one
connection and epoch accepted and not yet durable. Such a write sits in a
bank's queue, pipeline or line, or in a line in flight. A bank holds 128
lines, at most 128 lines are in flight, and a line holds at most 63 writes,
so the copy never exceeds (4 × 128 + 128) × 63 = 40,320 plus the few writes
in the queues. It never goes below zero either, because a write is counted
before its bank takes it, and its line's merge count is subtracted only at
the line's B. None of these values is reached, so the two mutants cannot
change any output. The sign-off did not prove them equivalent, so they stay
survivors, which the epoch partition's bar allows.

Order checks
------------

The interface specification now has a section "Order at the ports", which
names the orders the design guarantees and lists those that are free. The
bench was checked against it:

.. list-table::
   :header-rows: 1

   * - check
     - change
     - reason
   * - two round-robin checks in ``ordering`` (a line of the last set left
       ahead of the line the pick reaches first by wrapping, and the second
       new line of a set left ahead of the first)
     - removed, the stimulus stays
     - The order of lines within an epoch is free.
   * - the in-flight entries of bank 0 taken again, in ``ordering``
     - comment only
     - The lines are freed in AW order so that each entry is reached in this
       design, but the check needs only that each B lets one more line of
       the bank go, which holds for any choice of entry.
   * - matching of flush acknowledgements in the reference model
     - an acknowledgement answers the oldest flush of its connection and
       epoch that it satisfies, and is checked against the oldest when it
       satisfies none
     - Acknowledgements of one connection and epoch cannot be told apart and
       may leave in any order. The model took the oldest, which an earlier
       flush of a closed epoch and a later one of the reopened epoch of the
       same value break: the later one, answered first with an error, was
       judged by the earlier one's error flag.
   * - writes behind an in-flight copy combining into exactly one more line,
       in ``hammer``
     - kept, and made a rule of the specification
     - A line that waits behind the in-flight line of its address is not
       picked for drain before that B, so later writes of its connection and
       epoch combine into it.

The checks that stay hold the guaranteed orders: the same-address order and
the epoch order at every AW and W offer, W beats paired with AW in order,
coverage of every flush at its acknowledgement, and ring packets in arrival
order. The bench's AXI slave returns B responses in any order.

To see that a legal reordering passes, we ran the twelve runs on copies of
the RTL with three changes made by hand. The two bank mutants that the
round-robin checks caught (``at_or_after[125]`` stuck at 1 in the drain pick,
and ``w3_set == head_set`` stuck at 1 in the way choice) and a pending table
that picks its acknowledgements in the opposite order all pass. A pending
table that releases a flush without waiting for its writes fails all twelve
runs, through the new matching::

  BENCH FAIL cycle 174: flush (11, 0) from cycle 170 acknowledged while write 0
  (line 9b71797321, epoch 0, rx cycle 153) has no B

The two bank mutants are expected to survive again in the bank's draw, which
was not run. They change nothing but the order of lines within an epoch, and
the bank's bar of 26 of 30 allows two survivors.

Results
-------

At commit aab283f the twelve runs pass in Verilator (``make bench``) and in
the four-state simulator (``make bench-sim``), and the sign-off's bench and
coverage checks pass at all three levels. Coverage did not move: 1,100 of
1,102 lines and 411 of 412 branches at the top, and every line and branch of
both partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 40bbb13)
     - after
   * - ``pwc`` mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20 (commit c83e858)
   * - cycles of the ``epochs`` run
     - 14,165
     - 17,815
   * - cycles of the ``flush_latency`` run
     - 7,945
     - 9,215
   * - simulation time of the twelve runs
     - 12.8 s
     - 18.3 s, with the machine busier

The mutant run took 34 minutes on two cores::

  PASS  mutants      2 of 2 items passed, 2010 s
    survivor 1 (all): rtl/pwc_bank_line_state.sv:123: u_bank0.u_line_state.g_line[120].grant_here
    stuck at 0 as the condition of 'if (grant_here) begin'
    survivor 2 (all): rtl/pwc_bank_write_pipe.sv:194: '~alloc_w3[w]' stuck at 1 in
    '~alloc_w3[w] & (set_next_valid[w] | link_w3[w])'
    survivor 98 (control): rtl/pwc_epoch_flush.sv:166: 'ahead_slot[k] == due_epoch' stuck at 1

Mutant 93 is caught by the ``epochs`` run. Mutant 98 is caught only by the
later bench, through the rebuilt netlist above; the whole draw was not run
again with it, and neither was the epoch partition's or the bank's draw.
General survivors 1 and 2 are those of the record "Mutants", which change no
output on their own.

Weaknesses that stay:

- The test of mutant 93 reaches the check cycle at one offset of its sweep
  (-4 cycles). A change of either path's latency by more than about six
  cycles would move that cycle out of the sweep.
- The sign-off's mutant 98 is caught only by the case with two increments
  queued, which relies on a flush read holding back the increments of its
  parity.
- The in-flight entries test reaches every entry only because this design
  fills its list in AW order. Another allocation would pass it without
  reaching every entry.
- The reference model matches an acknowledgement to the oldest flush it
  satisfies, without hindsight. If a later flush of a reopened epoch were
  answered first and also satisfied an earlier flush of the closed epoch of
  the same value, the earlier flush's own acknowledgement would be judged
  against the later flush's coverage. No run makes such a pair.
- The bank's two order mutants now survive. A bounded wait for a line picked
  for drain would be a rule from which a check could catch them, but the
  specification gives none.
