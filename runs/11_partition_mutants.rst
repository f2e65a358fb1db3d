Mutants at the partitions
=========================

The partitions' first whole sign-off runs drew their own mutants, and both
missed the general bar of 26 of 30: the bank caught 25 (control 18 of 20) and
the epoch partition 21 (control 19 of 20). Each survivor was traced in the
RTL and answered by new stimulus in an existing bench run, checked by the
reference model or a stated assertion. The RTL did not change, and no new
test found a fault in it. Each new check was seen to fail on its mutant.

.. list-table::
   :header-rows: 1

   * - level
     - before (commit b322fa6)
     - after (commit bbf5631 and later)
   * - ``pwc_bank``
     - 25 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - ``pwc_epoch``
     - 21 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - ``pwc``
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20

The scores after are from the whole sign-off runs of records "Partitions
routed and their first whole sign-off" and "Top routed and its first whole
sign-off".

Bank survivors and what now catches them:

- Two change only the order of lines within an epoch (``at_or_after[125]``
  stuck at 1 in the drain pick, ``w3_set == head_set`` stuck at 1). The
  ``ordering`` run now records the order of AW handshakes and checks the
  bank's round-robin pick and way choice. The interface allows any order
  within an epoch, so these two checks hold the bench to the bank's own
  policy, and a change of that policy must change them.
- In-flight entry 21 never seen as free: ``ordering`` frees each of 48 held
  entries alone and needs the next line issued within 200 cycles.
- ``excluded[8]`` stuck at 0 and the way-0 connection hit stuck at 0:
  ``hammer`` writes five times in a row to one line of every set, and checks
  that writes behind an in-flight copy combine into exactly one more AXI
  write for each address.
- ``line_open[103]`` inverted: ``epochs`` writes to next-epoch candidates
  prefetched into way 3 of every set; the reference model catches the lost
  write.

Epoch partition survivors:

- The closed-epoch error flops (two mutants): ``errors`` gives every
  connection an error B, flushes all, clears one with ERROR_CLEAR and flushes
  all again.
- The increment queue's connection bit and four mutants of the pending
  copies' borrow logic: ``flush_latency`` fills the increment queue behind
  flush reads, and counts pending copies down across their field boundaries
  in each slot with 130 to 2,000 writes.
- A flush waiting on held writes of another connection: ``epochs`` needs
  such a flush acknowledged within 5 cycles.
- Two survive and cannot change an output: they need a pending copy of
  0xFFBF or about 57,343, and a copy is always the count of accepted minus
  durable writes, at most about 40,320.

Weaknesses that stay: the mutant of the upper borrow field is caught only
when the 2,000-write count does not come out a multiple of 32 (about 1 in 32
if an earlier section shifts the timing), and the check of mutant
``w3_set == head_set`` needs three writes on consecutive cycles. Two mutants
make a run hang until its watchdog rather than fail at once. At the top,
control mutants 93 and 98 of the epoch partition's flush check survive; the
top meets its bar with them. The bench's twelve runs take about 17 s in
Verilator, from 14.7 s.
