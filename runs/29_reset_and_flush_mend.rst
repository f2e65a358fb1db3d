Handshakes at reset and flushes behind the pending entries
==========================================================

A0's RTL, and so B0's, now carries the mends of two faults that every
earlier revision had (commits cf1dc89 and dbfff04). The epoch partition and
the top were laid out again and B0's ECO run on them; the bank did not
change. The runs below are on one build of the flow of commit 4450cf4.

The faults and the mends
------------------------

- Every handshake output was a register cleared by the synchronized reset,
  which is asserted at the second edge after the pin falls, so a transfer
  could complete at the third edge. Each is now ANDed with its domain's
  reset flop.
- A pending entry covers its connection's later writes, because B
  responses come in any order and later writes join earlier lines, so
  eight entries of connections that keep writing held every further flush
  in the input buffer for as long as they wrote (2,202 cycles in the
  ten-writer test). While a flush waits there for an entry, the epoch
  partition now raises ``inc_hold`` and the ingress and the flush input
  buffer accept nothing, so the eight complete on the writes accepted
  before. A hold on a full table alone, tried first, failed the locked
  bench's epochs run, which writes while eight flushes wait for a held B.

The tests
---------

``tests/bench/flush_reset.patch`` adds four tests to a copy of the locked
bench. ``make bench-extra`` passes all twelve runs on the mended RTL; the
RTL before the mend fails three of them and B2's two::

    resets.1 on the RTL of build/bench-extra/src/unmended/rtl fails: core in reset
    flush_latency.1 on the RTL of build/bench-extra/src/unmended/rtl fails: behind the flushes of 8 writers
    flush_latency.1 on the RTL of build/bench-extra/src/unmended/rtl fails: behind the flushes of ten writers
    flush_latency.1 on the RTL of build/bench-extra/src/b2/rtl fails: behind the flushes of ten writers
    flush_latency.1 on the RTL of build/bench-extra/src/b2/rtl fails: flushes wait the ingress takes

.. list-table::
   :header-rows: 1

   * - test
     - before the mend
     - B2
     - mended
   * - flush of a durable connection behind eight writers' flushes
     - not acknowledged within 1,000 cycles
     - 4 cycles
     - 34 cycles (eight writers), 50 (one writer)
   * - the same behind ten writers' flushes
     - not acknowledged within 1,000 cycles
     - not acknowledged within 1,000 cycles
     - 4 cycles
   * - rates while ten writers' flushes wait (goal 63.4 GB/s)
     - 64.00 / 63.98
     - 61.03 / 61.01
     - 64.00 / 63.98

A review of the RTL with probe runs found that the hold could last as long
as a stream of flushes filed behind it and started a cycle late; both were
fixed in commit dbfff04 (design review, Review of the mend in A0).

Layout
------

The first layout of the epoch partition failed its sign-off::

    FAIL  slack   fail hold/shift/FF: -0.005282 ns (at least 0), m_axi_bid[2] to bid_q[2]$_DFF_P_/D
    FAIL  ir      fail drop/VSS: 1.0451 % (at most 1), 7.32 mV at clkbuf_leaf_2_macro_clock_root4057 (19.548, 88.02)

Two register-file clock leaves stood on one ground rail at a row end 3 um
from the VSS strap, and hold repair read the B inputs' functional minimum
delay, not shift mode's 0. The clock tree stage now parts such leaves
where a level asks, and the epoch partition names its flush and B inputs
for hold repair as C0 did (commit 65a040f).

.. list-table:: Epoch partition, whole sign-off runs
   :header-rows: 1

   * - figure
     - release A0
     - first layout
     - A0, commit dbfff04
     - B0
   * - verdict
     - PASS
     - FAIL (slack, ir)
     - PASS
     - OPEN (frozen, goals: tool rows)
   * - setup (ps)
     - +38.0
     - +19.5
     - +25.6
     - +25.6
   * - hold (ps)
     - +1.95 (shift)
     - -5.3 (shift)
     - +10.2
     - +5.2
   * - drop VDD / VSS
     - 0.38% / 0.52%
     - 0.58% / 1.05%
     - 0.61% / 0.34%
     - 0.61% / 0.34%
   * - placed cells
     - 21,831
     - 21,516
     - 21,756
     - 21,756

B0's round of the epoch partition found nothing to mend, and the
sign-off's frozen check stops on an ECO that changes nothing (``error run:
frozen.start is the final layout itself``); it is a 'tool:' row, with
``make check-eco-unchanged-pwc_epoch`` standing in. ``pwc_bank`` and
``pwc_bank_b0`` passed again with their recorded figures. A run of A0's
top on the layout of commit cf1dc89's RTL passed 28 checks and failed
``levels`` alone, on a bank report older than the RTL. On the final layout
A0's top gave SIGNOFF PASS (setup +67.1 ps, hold +9.7 ps, drop 0.93% /
0.70%, 46,266 cells, mutants 27 of 30 and 20 of 20). Its survivor 21,
'&full_next' stuck at 0 in the flush input buffer's ready, is killed by a
bench test added after the run (three flushes back to back behind eight
that wait). B0's top run had not ended when this record was written, and
flat timing, the top's own checks and the hand-off were not run::

    SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

B1's round on the new B0 top left setup at -498 ps on
``u_ingress.epoch_error_valid``, through the bank hash and credit logic
that it copied from B1's netlist, so B1 is no longer delivered.

.. image:: img/pwc_epoch_a0_mend_routed.png
   :width: 240

.. image:: img/pwc_a0_mend_routed.png
   :width: 480
