Two surviving mutants of the bank
=================================

The sign-off's mutant draw of ``pwc_bank`` (draw "all", default seed) left
two survivors in the release run (record "Release sign-off"). The A0
candidate's run caught both in the ``ordering`` run with the same bench, RTL
and netlists by the hashes in both reports. The sign-off counts a run that
fails or hangs as a catch, and the A0 candidate's run was made on a busier
machine, so a run judged hung is the likely difference; it was not
confirmed. The record "Flush check mutants and the bench's order checks" had
taken out the round-robin checks that held the bank to an order the
interface specification leaves free, and no other check of the twelve runs
sees either mutant. We applied each mutant by hand to a scratch copy
of the RTL and ran the twelve runs on it. Mutant 28 costs write rate into one
bank, which the ordering run now checks. Mutant 5 changes only the order of
lines within an epoch, and we give the argument below. The RTL did not
change.

Mutant 28, the free way in W1
-----------------------------

::

  survivor 28 (all): rtl/pwc_bank_write_pipe.sv:115: 'w3_set == head_set' stuck at 1 in
      'w3_valid & w3_alloc & (w3_set == head_set)', in the logic of u_write_pipe.ways_taken

W1 counts the way that W3 allocates as taken, so that two writes do not get
the same way of one set. With the fault the way is counted as taken in every
set. The head then either takes another free way of its set, which no port
shows, or, when that way is the last free one of its set, waits a cycle. The
bank's credits stop behind the waiting head, and a burst into the bank runs
below one write a cycle. No run held a burst into one bank to a rate, so all
twelve passed on the mutant.

The statement of work asks for one write accepted per cycle, and the design
plan sizes the credits for one write a cycle into one bank. The interface
specification now states when a burst into one bank must be taken at that
rate (section Latency and throughput). The ordering run checks it at its end,
with the drain epoch held by a line in flight and the bursts written to the
epoch two ahead of it, so that the banks hold no line they may drain:

- 128 new lines that fill bank 2, in four rounds that each write one line to
  every set in turn,
- 32 new lines that take the last free way of every set of bank 0, after the
  first three ways were filled with one write every four cycles.

On the mutant the ordering run fails::

  BENCH FAIL cycle 6981: bank 2 filled at full rate: 128 writes took 130 cycles on rx
  BENCH FAIL cycle 7458: last ways of bank 0 at full rate: 32 writes took 56 cycles on rx

On the clean RTL both bursts are taken one write a cycle::

  NOTE bank 2 filled at full rate: 128 writes taken in 128 cycles
  NOTE last ways of bank 0 at full rate: 32 writes taken in 32 cycles

The first burst loses only two cycles. With the fault the full-rate fill
already moves lines to other ways, so that fewer heads of the last round meet
the fault, and we did not trace which ones do. The second burst starts with
the same way free in every set, so that each head can meet the allocation of
the write two ahead of it.

The check sits in the ordering run rather than the workload run, so that the
workload's cycle count, which the sign-off records as ``bench_cycles``, stays
at 11,295.

Mutant 5, the drain pick
------------------------

::

  survivor 5 (all): rtl/pwc_bank_drain_pick.sv:115: u_drain_pick.at_or_after[125] stuck at 1

``at_or_after`` marks the lines at or above the round-robin pointer and feeds
only the upper search of the pick. Line 125 is way 1 of set 31. With the
fault, line 125 counts as above the pointer even when the pointer is 126 or
127, so the bank picks line 125 where it would have picked line 126 or 127
or wrapped to the lowest candidate. In every other case the pick is the same.
We checked the outputs that a document constrains:

- The pick is still made from the same candidates (``OPEN`` lines of the pick
  epoch that wait behind nothing, outside the set of the write in W2), and
  ``pick_valid`` does not depend on which candidate is taken. From a given
  state the bank picks in the same cycle as without the fault, and the epoch
  order, the order of lines of one address and the rule that a candidate
  takes no more writes hold for any choice among the candidates.
- Only the AW order of lines of one epoch changes, within one bank. The
  interface specification lists that order as free (section Order at the
  ports).
- After the faulty pick the pointer is 126 and line 125 is a candidate, so
  the next pick follows the normal rule. Line 125 can be picked out of turn
  again only after it has been granted, taken by a new write and made
  ``OPEN``, so every waiting line is still reached, one extra pick later for
  each such refill. No document bounds how long a line waits for drain.
- The flush bounds are counted from the flush handshake with nothing pending
  or from the last B, and neither depends on the drain order.
- A different pick reads a different tag macro, so a drain read can meet W1
  on the tag port in another cycle. The clean pick meets W1 in the same way
  for other lines, and the write-rate rule leaves drain reads out.

The mutant therefore cannot change any output that the interface
specification or the statement of work constrains, and it stays a survivor.
The bank's bar of 26 of 30 allows it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - runs failing on mutant 28
     - none of 12
     - ``ordering``
   * - runs failing on mutant 5
     - none of 12
     - none of 12
   * - cycles of the ``ordering`` run
     - 7,285
     - 8,265
   * - ``bench_cycles`` (the ``workload`` run)
     - 11,295
     - 11,295

The twelve runs pass on the clean RTL in Verilator (``make bench``) and in the
four-state simulator (``make bench-sim``), and the sign-off's bench check of
``pwc_bank`` passes with its figures unchanged::

  PASS  bench        15 of 15 items passed, 67 s

Not checked:

- The sign-off's mutant draw was not run again, so the survivor count of the
  bank with the new bench is not measured. The mutants were applied by hand
  to a copy of the RTL, not through the sign-off's own mutated netlist.
- The second burst catches mutant 28 because this design takes the lowest
  free way, so that the spaced fill leaves the same way free in every set.
  The check itself holds for any choice of way.
- The bursts go to banks 2 and 0 at one seed. Bursts of combining writes,
  and bursts that meet drain reads or flushes, are not held to a rate.
