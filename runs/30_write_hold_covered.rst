Write hold after a covered write
================================

The write hold of commits cf1dc89 and dbfff04 stopped every write while a
flush waited for one of the eight pending entries. Commit 9fb79e9 stops
the writes only once a write that a pending flush covers arrives while a
flush waits; the flush input buffer stays closed while a flush waits, as
before. Every level was laid out again from that RTL on a new machine,
and B0's ECO run on the layouts.

The fault and the mend
----------------------

In the workload's conditions (B 120 cycles after W, a write always
presented, scattered lines), with the bulk of the writes from connections
0 to 99 and, in rounds of 3,000 cycles, one write each of connections 100
to 111 followed 31 cycles into the round by their twelve flushes of the
newest epoch, eight flushes fill the pending entries and two wait for
room. The entries complete when each connection's one write has its B,
about 120 cycles on, and the old hold kept ``rx_ready`` low for all of
that time, though no entry waited for a write of the bulk connections.

The pending table now flags a write of an entry's connection to a slot
that the entry covers as it arrives from the ingress (``covered_arriving``,
``rtl/pwc_epoch_pending.sv``), and ``inc_hold`` rises only while a flush
waits for room and such a write arrives; it then lasts as before. A probe
of the eight-writer case read the arrival three cycles after the write's
rx handshake (5003 to 5006) and ``rx_ready`` low from 5009. With
``inc_hold`` tied low on a copy of the mended RTL, the eight- and
ten-writer tests fail again, so the hold still bounds the wait.

Tests
-----

``tests/bench/flush_reset.patch`` gains the case above as a rate test over
seven rounds from 3,000 cycles after the stream starts, and a test of two
flushes of a closed epoch that wait for room in both entries of the input
buffer while their connection's B is held. On the same bench
(``make bench-extra`` and the must-fail targets, which ``make ci`` runs):

.. list-table:: Rate test with flushes of idle connections waiting for room (goal 63.4 GB/s)
   :header-rows: 1

   * - RTL
     - ingress / drain (GB/s)
     - ``rx_ready`` low (of 21,000 cycles)
     - verdict
   * - d9705c7, before the first mend
     - 63.89 / 63.90
     - 35
     - passes; the eight- and ten-writer tests fail
   * - B2
     - 63.78 / 63.78
     - 71
     - passes; ten writers and the ten-writer rate (60.89) fail
   * - dbfff04 (``tests/cases/full_hold.patch``)
     - 61.59 / 61.60
     - 791
     - fails
   * - 9fb79e9
     - 63.90 / 63.91
     - 33
     - passes, with every other test of the twelve runs

These rates are from the bench with both new tests; before the closed-epoch
test was added, which draws other random lines, the RTL of dbfff04 read
61.62 / 61.62 GB/s with 782 cycles low and the mended RTL 63.91 / 63.91
with 31. The
earlier tests read as before: eight writers 34 and 50 cycles, ten writers
4, rates with ten writers' flushes 64.00 / 63.98. The locked bench passes
its twelve runs (workload 63.87 / 63.97 GB/s). The rate test with ten
writers' flushes opens its window after the one pause that those flushes
cause, so it times no pause (design review, finding N2).

Mutants
-------

The sign-off's draws on the new RTL left these survivors. Each of the
epoch partition's 15, 94 and 106 and the top's 21 and 103 was applied by
hand to a copy of the RTL and run on the extra bench:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - extra bench
   * - epoch 15
     - ``u_flush.buffer_named_open[1]`` stuck at 1
     - the closed-epoch test fails (flush 182 not acknowledged within 100
       cycles of the release); it passed every run before that test
   * - epoch 94
     - ``covered`` term of ``covered_arriving`` stuck at 0
     - the eight- and ten-writer tests fail
   * - epoch 106
     - ``u_request.out_pop`` stuck at 1 in the read pointer
     - ``resets`` and ``flush_latency`` fail
   * - top 21
     - ``&full_next`` stuck at 0 in the flush input buffer's ready
     - ``flush_latency`` fails
   * - top 103
     - connection compare of ``covered_arriving`` stuck at 1
     - the rate test with flushes of idle connections fails (61.67 GB/s)

The epoch partition's 1 and 25 (count fields), the bank's 5 and control
102, and the top's 1 and 2 survive as listed in the README.

Layout and sign-off
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran from 17:38 to 19:09 UTC. It
started on a clean tree of commit 9fb79e9; during the run the three
'tool:' rows of the epoch partition's B0 left ``signoff/pending`` (at
18:10, after ``pwc_epoch_b0``'s run had passed and before ``pwc_b0``'s
began), and the bench patch of commit a6f170d changed, which no sign-off
run and no layout stage reads. The bank's layout and its B0 round, and the epoch partition's
layout, had been built by the same make targets a few minutes before in
the same build folder. The bank's whole runs recorded the same figures as
before (its rows of ``runs/signoff.csv`` did not change). Verdicts::

    SIGNOFF PASS pwc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwc_epoch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwc_epoch_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pwc_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    failed: own-checks-b0 own-checks

B0's round of the epoch partition added 14 buffers (10 for slew, 4 for
hold), so the frozen check ran (``frozen  7 of 7 items passed``) and its
goal with it (``eco_cells_pct 0.064857 (at most 3)``); the three 'tool:'
rows that an unchanged ECO had needed left ``signoff/pending``.

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - figure
     - ``pwc_epoch``
     - ``pwc_epoch_b0``
     - ``pwc``
     - ``pwc_b0``
   * - setup at SS (ps)
     - +25.8
     - +25.8
     - +52.4
     - +52.3
   * - hold (ps)
     - +8.9
     - +5.1
     - +7.6
     - +2.6
   * - drop VDD / VSS
     - 0.62% / 0.38%
     - 0.62% / 0.38%
     - 0.92% / 0.70%
     - 0.92% / 0.70%
   * - placed cells
     - 21,586
     - 21,600
     - 45,006
     - 45,046
   * - mutants, general / control
     - 27 of 30 / 18 of 20
     - the same
     - 27 of 30 / 19 of 20
     - the same

The bank's runs gave setup +59.3 / +59.2 ps and hold +7.7 / +4.1 ps (A0 /
B0), as recorded before.

Own checks and hand-off
-----------------------

Scan shift and reset of every level, the layout targets, the summed drop
(VDD 1.544%, VSS 1.149%) and flat timing passed in both steppings: setup
at SS +28.7 ps in A0 (in ``u_epoch``) and +23.7 ps in B0 (at the top),
hold at FF +6.8 ps and +1.8 ps. The top's hold buffers are 6,738, 7.93%
of its cell area (9.84% on the layout before). Of the hand-off read back,
35 of 36 figures of each stepping are within tolerance; the top's
functional setup at SS is not::

    FAIL setup func slow pwc: 53.85 ps read back, 52.41 ps at sign-off (setup_slack_func_SS_ns), difference +1.44 ps, allowed 1.05 ps
    FAIL setup func slow pwc: 54.92 ps read back, 52.32 ps at sign-off (setup_slack_func_SS_ns), difference +2.60 ps, allowed 1.05 ps

Both are the input budget of ``m_axi_awready`` into
``u_drain.u_send_queue.u_aw_buffer.count[0]``. The read back counts it from
``u_ingress.wr_byte_en[5]`` (576.3 ps on the path), the sign-off's
constraints from ``u_drain.u_send_queue.u_fifo.g_entry[0].data[498]``
(577.8 ps) in A0 and ``data[131]`` in B0; data and capture times agree to
0.1 ps. The tolerance was not changed and the miss is listed in the README.

The top's part of the epoch partition's flush and B paths was read again
(``make integration-figures``, for B0 with ``BUILD=build/b0
SDC_SUFFIX=_b0``): six ports exceed their allowance, ``flush_req_epoch[0]``
by 14.4 ps the most, where the layout before had ``m_axi_bready`` alone, by
4.6 ps. The integration notes give the figures.

A clean clone of commit 6a63d89 then ran ``make signoff
SIGNOFF_ARGS=--record`` with an empty build folder of its own (19:50 to
21:07 UTC). Every level gave SIGNOFF PASS again (the lock check reads N/A
there, with no locked limits beside that checkout), every A0 and B0 final
DEF equals the one above byte for byte, ``runs/signoff.csv`` did not
change, and the own checks ended with the same two read-back misses and
nothing else::

    failed: own-checks-b0 own-checks

``.ci/run`` on a clean clone of commit 6a63d89 with an empty HOME passed
(exit 0, 19:28 to 19:48 UTC).

.. image:: img/pwc_epoch_a0_covered_hold_routed.png
   :width: 240

.. image:: img/pwc_a0_covered_hold_routed.png
   :width: 480
