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

Mutant 28 as the sign-off draws it
----------------------------------

The release run (record "Release sign-off") drew the bank's mutants again
with the two bursts above in the bench, and mutant 28 survived once more. The
sign-off places the fault in one copy of the ``g_taken`` loop only, the one
for way 2, so that only an allocation of way 2 in W3 counts as taken in
every set. The hand mutation above had put it in all four copies. Neither
burst meets the way-2 copy: the second burst's heads find only way 3 free,
and in the full fill of bank 2 the heads that the fault turns from way 2 to
way 3 leave way 2 for the next round, which the order of the rounds then
takes without a stall. With the fault applied by hand to the way-2 copy
only::

  | (w3_valid & w3_alloc & ((w3_set == head_set) | (w == 2)) & (w3_way == WAY_W'(w)));

both bursts were taken at full rate and all twelve runs passed.

A third burst now goes to bank 3 after the second. The first two ways of
every set are filled with spaced writes (the set of the line that the run
wrote to bank 3 earlier takes one fewer), then 64 writes take the last two
ways at full rate: one round over the sets in turn, then one round over the
even sets and then the odd ones. On the clean RTL every head of the first
round takes way 2 and every head of the second round way 3. With the fault,
a head of the first round whose write two ahead allocated way 2 takes way 3
instead, so that the sets are left with way 2 or way 3 free in pairs
(2, 2, 3, 3, ...); in the second round's order, writes two apart then need
the same way, and a head whose only free way is 2 waits behind a W3 that
allocates way 2 in another set. The ordering run with seed 1::

  clean RTL:     NOTE last two ways of bank 3 at full rate: 64 writes taken in 64 cycles
  way-2 fault:   BENCH FAIL cycle 7801: last two ways of bank 3 at full rate: 64 writes took 76 cycles on rx

The burst keeps to the interface specification's rule (section Latency and
throughput): each write finds a free way, and no write goes to the set of
either of the two writes ahead of it, at the junction of the rounds too.
The twelve runs pass on the clean RTL in Verilator and in the four-state
simulator (``make bench-sim``); the ``ordering`` run now takes 8,735 cycles
and the ``workload`` run's 11,295 are unchanged. In the release run the
sign-off's draw of the bank caught mutant 28 (record "Release sign-off").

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
     - 8,265 with two bursts, 8,735 with three
   * - ``bench_cycles`` (the ``workload`` run)
     - 11,295
     - 11,295

The twelve runs pass on the clean RTL in Verilator (``make bench``) and in the
four-state simulator (``make bench-sim``), and the sign-off's bench check of
``pwc_bank`` passes with its figures unchanged::

  PASS  bench        15 of 15 items passed, 67 s

Not checked:

- The mutants were applied by hand to a copy of the RTL; the sign-off's own
  draw with the third burst in the bench is in record "Release sign-off".
- The second and third bursts catch the fault because this design takes the
  lowest free way, so that the spaced fill leaves the same ways free in
  every set. The check itself holds for any choice of way. The fault's copies
  for ways 0, 1 and 3 alone were not applied; the sign-off's draw holds only
  the way-2 copy.
- The bursts go to banks 2, 0 and 3 at one seed. Bursts of combining writes,
  and bursts that meet drain reads or flushes, are not held to a rate.
