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
that wait)::

    SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

B0's top was run whole on the same build later (signoff 1.6d, 8 cores). It
passed every check but ``levels``, which reads the epoch partition's OPEN
verdict (setup +67.2 ps, hold +4.7 ps, drop 0.93%, 46,365 cells, the round's
99 buffers 0.21% of cells)::

    OPEN  levels       1 of 2 items passed, 0 s
            fail pwc_epoch: build/signoff/pwc_epoch_b0/report.json says OPEN [open: tool: ...]
    SIGNOFF OPEN pwc_b0 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The frozen check and the ECO goal of ``pwc_epoch_b0`` were tried again with
signoff 1.6d (``--only frozen,goals``) and stop the same way::

    OPEN  frozen       0 of 1 items passed, 3 s
            error run: frozen.start is the final layout itself [open: tool: ...]

On the same build, the hand-off of A0 and B0 and its read back
(``make handoff-a0 handoff-timing-a0``, the same for B0) passed every
figure, and the own checks (``make own-checks``, ``make own-checks-b0``)
passed: scan shift and reset of every level, layout targets, summed
static drop, and flat timing of the whole block in both modes at SS and
FF. ``make check-eco-unchanged-pwc_epoch`` and its bad-input case passed.

.. list-table:: Top, own checks on the final layouts (``build/checks``, ``build/b0/checks``)
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - flat setup, func SS (worst level)
     - +19.5 ps (``u_epoch``; top +50.0)
     - +19.5 ps
   * - flat hold, func FF
     - +7.8 ps (banks; top +9.6)
     - +4.6 ps
   * - hold buffers at the top
     - 7,857, 9.84% of cell area
     - 7,857, 9.83%
   * - summed drop VDD / VSS
     - 1.53% / 1.15%
     - 1.53% / 1.15%
   * - longest scan chain
     - 7,715 flops (chain 2)
     - the same chains

The top's hold buffers were traced to their sources on A0's final netlist
(``python3 scripts/hold_sources.py build/pwc/final/final.v``)::

    7857 hold buffers in pwc (build/pwc/final/final.v)
    by the source of their chain:
      2490  partition u_bank3 pin cand_data
      1693  partition u_bank1 pin cand_data
      1170  port rx_data
       601  cell BUFx4
       443  cell SDFHx1
       333  partition u_bank3 pin cand_strb

The east banks' candidate outputs carry 5,139 of them, the west banks'
none, and the ``rx_*`` ports 1,345. The top's tree clocks the banks'
registers 10.4 to 19.8 ps before the top's mean at FF, where the release
layout had 2.6 ps before to 5.8 ps after (integration notes, Clock
latency). No new top layout was made for it.

The whole of it was then run from a new checkout of commit d7a6394 with an
empty build folder (``make signoff SIGNOFF_ARGS=--record``, 14:25 to 15:45
UTC). Every level rebuilt to the same final DEF, byte for byte, the
recorded figures did not change, and the run ended::

    SIGNOFF PASS pwc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwc_bank_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwc_epoch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pwc_epoch_b0 (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pwc_b0 (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record
    every build, sign-off run and own check passed

The lock check found no locked limits to compare beside that checkout and
reads N/A; in the working build it passed (``pwc_b0``: 2 of 2).

B1's round on the new B0 top left setup at -498 ps on
``u_ingress.epoch_error_valid``, through the bank hash and credit logic
that it copied from B1's netlist, so B1 is no longer delivered.

.. image:: img/pwc_epoch_a0_mend_routed.png
   :width: 240

.. image:: img/pwc_a0_mend_routed.png
   :width: 480
