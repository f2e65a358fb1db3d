B0 hold and transition ECO, trial on the A0 candidate
=====================================================

B0 takes a hold uncertainty of 10 ps (5 ps in A0) and a maximum transition
of 100 ps (130 ps in A0), with setup still met at SS. We ran the B0 round of
every level on copies of the A0 candidate's routed databases, the
partitions first and then the top on the partitions' B0 views, with
``make eco-LEVEL eco-views-LEVEL eco-figures-LEVEL check-eco-cells-LEVEL``
on two threads. Each round took 1 to 7 minutes from the routed database to
its B0 views.

The round reads the A0 extraction for each corner, locks every cell where it
stands, repairs slew and load with the scan enable's case analysis lifted,
then hold, legalizes the new cells and routes the nets that changed. Fill,
extraction, the final reports, the GDS and the views come from the A0 flow's
own stages, run on the B0 folder. Clock nets, every cell with a pin on a
clock net and, at the top, the nets and buffers on the epoch partition's
flush and B pins are kept as they are.

Results
-------

Both columns are the router's timing under the B0 constraints on its own
extraction, at the slow and fast corners. The top's A0 column is timed on
the partitions' B0 views, as the round sees them.

.. list-table::
   :header-rows: 1

   * - figure
     - bank A0
     - bank B0
     - epoch A0
     - epoch B0
     - top A0
     - top B0
   * - setup WNS (ps)
     - +52.9
     - +52.8
     - +28.4
     - +28.4
     - +39.2
     - +39.2
   * - hold WNS (ps)
     - +3.1
     - +7.1
     - +6.2
     - +10.3
     - -2.4
     - -2.4
   * - worst slew (ps)
     - 107.7
     - 95.0
     - 93.5
     - 93.5
     - 101.2
     - 92.8
   * - slew misses at 100 ps
     - 22
     - 0
     - 0
     - 0
     - 1
     - 0
   * - hold buffers
     - 5,411
     - 6,237
     - 208
     - 286
     - 13,360
     - 13,360
   * - hold-buffer share of cell area
     - 6.1%
     - 6.9%
     - 0.6%
     - 0.8%
     - 14.8%
     - 14.8%
   * - cells added / resized / moved
     -
     - 829 / 0 / 0
     -
     - 84 / 0 / 0
     -
     - 5 / 0 / 0
   * - share of the A0 cells touched
     -
     - 2.01%
     -
     - 0.38%
     -
     - 0.01%

The paths that needed most:

- Bank: the 22 slew misses were all on one branch of the scan enable tree,
  the SE pins of ``u_inflight`` and its clock gate at 107.7 ps, and took two
  buffers. Hold missed the 5 ps repair margin at four scan inputs, the worst
  ``u_input_queue.g_slot[2].byte_en[54]`` at +3.1 ps, but the repair also
  padded the ends that met the margin narrowly, which gave 780 of the 829
  new cells. The worst ends after the round are the ``in_data`` port
  registers at +7.2 ps.
- Epoch partition: it met B0 already. The 84 cells are hold padding at the
  5 ps margin.
- Top: the only slew miss was ``load_slew50506/A`` at 101.2 ps. The hold
  misses are two of the epoch partition's flush inputs, which the top wires
  straight from its pins::

      u_epoch/flush_req_conn[6] (pwc_epoch)  306.28  303.87   -2.41 (VIOLATED)
      u_epoch/flush_req_conn[0] (pwc_epoch)  305.93  304.42   -1.51 (VIOLATED)

The top ran first with a hold margin of 2 ps, which added 869 hold buffers
(684 added and 170 resized cells in all, 1.53%) for no gain on these two
ends and raised the hold-buffer share to 15.5%. Every other end of the top
meets hold at B0 without a new buffer, so the top's round now runs with a
margin just under zero, which pads no end that meets hold. The partitions
keep 5 ps, because flat timing reads a partition's hold 4 to 6 ps worse
than its own run.

An earlier form of the round locked the unchanged cells only around the
incremental placement. The repairs then resized 108 bank cells and shifted
one neighbour (``_31999_``) by a site to make room, which the sign-off's
frozen placement would fail. Locking every A0 cell ahead of the repairs left
no move and no resize: slew was mended by buffers alone.

Sign-off
--------

The epoch partition's B0 configuration, ``--only
frozen,equiv,structure,placement,routing,slack,clocks,electrical,sdc,goals``::

    PASS  placement    4 of 4 items passed, 81 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  frozen       7 of 7 items passed, 158 s
    PASS  routing      6 of 6 items passed, 761 s
    PASS  electrical   13 of 13 items passed, 933 s
    PASS  slack        36 of 36 items passed, 934 s
    PASS  clocks       10 of 10 items passed, 1194 s
    PASS  sdc          22 of 22 items passed, 1194 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.033487 hold_slack_ns=0.010169 eco_cells_pct=0.38208

The frozen check counts 84 cells added, none resized, moved or removed, and
171 nets rerouted, as the round's own report does. The bank's B0
configuration, ``--only frozen,equiv,placement,goals``::

    PASS  placement    4 of 4 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  frozen       7 of 7 items passed, 146 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: die_area_um2=15647 core_area_um2=15647 cell_area_um2=6996.3 eco_cells_pct=2.0121

The top's B0 configuration, ``--only
frozen,equiv,placement,slack,electrical,goals``, on the partitions' B0
views::

    PASS  equiv        6 of 6 items passed, 130 s
    PASS  placement    4 of 4 items passed, 251 s
    PASS  frozen       7 of 7 items passed, 550 s
    FAIL  electrical   12 of 13 items passed, 923 s
            fail port_buffers: 36 ports meet logic with no buffer or pad between: flush_ack_conn[0], ...
    PASS  slack        36 of 36 items passed, 924 s
    ERROR goals        2 of 4 items passed, 0 s
            error bench_ingress_gbps: this run measured no figure bench_ingress_gbps; ...
    figures: ... setup_slack_ns=0.047105 hold_slack_ns=0.000213 eco_cells_pct=0.0089377

The port buffer item fails on the 36 pass-through ports as in A0, and the
throughput goals need the bench, which this run left out. Sign-off reads
the top's worst hold at FF on the same end as the router, but at +0.2 ps
against -2.4 ps::

    hold/func/FF 0.000213 ns (at least 0), flush_req_conn[6] to u_epoch/flush_req_conn[6]

Flat timing of the B0 levels under the top's B0 constraints, as
``make signoff-b0`` runs it, passes setup at both
corners and hold at SS, and fails hold at FF inside the epoch partition, on
the flush request registers behind the pass-through pins::

    FAIL hold func FF: WNS -1.35 ps, TNS -1.85 ps, limit 0
    PASS hold func FF pwc: worst 5.73 ps, limit 0
    PASS hold func FF u_bank0: worst 7.28 ps, limit 0
    FAIL hold func FF u_epoch: worst -1.35 ps, limit 0
    u_epoch/u_request.entry[18]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  380.90  379.56   -1.35 (VIOLATED)

What is open
------------

- Hold on the epoch partition's flush inputs at B0: the router reads -2.4
  and -1.5 ps at ``flush_req_conn[6]`` and ``[0]``, sign-off +0.2 ps, and
  flat timing -1.35 ps on the registers behind them. None of these leaves a
  margin. The round keeps these wires as they are, since a buffer there
  must stand outside the partition with the port on its pin. The top port
  buffers that the next A0 candidate brings are expected to close them
  (BUFx4 gives 6 to 8 ps at FF); the round then keeps those buffers from
  being swapped for a faster cell.
- The top's hold-buffer share is 14.8% against the 10% cap, as in A0. The
  round adds none, but only the A0 candidate's port register clocks can
  bring it down.
- The sign-off configuration cannot hold the transition limit to 100 ps:
  the locked limits set 130 ps and a second value is refused. The B0
  constraints' ``set_max_transition 100`` is what the electrical check
  reads. The hold-buffer cap has no figure in the sign-off and stays with
  the project's target check.
- The sign-off configuration cannot hold the clocks' hold uncertainty to
  10 ps either. A B0 ``[[timing.clock]]`` entry of 10 ps was accepted, but
  the locked entry binds first: the epoch partition's B0 configuration with
  A0's constraints (5 ps) still passed the sdc check (22 of 22 items), so
  the entry was taken out. The 10 ps stands in the B0 SDCs alone.
- Not run on B0: DRC, LVS, IR drop, power, the function checks, the scan
  shift and reset simulations, the project's target checks, and every
  sign-off item that the runs above leave out. The hold-buffer shares in
  the table come from the ECO's own figures report.

On the A0 candidate
-------------------

The same rounds ran again on the A0 candidate of record "A0 candidate"
(layouts of commit a62e853), with the B0 constraints written from A0's by
``eco/b0_sdc.py`` and hold padded only at ends under the margin, as in A0.
Both columns are the router's timing under the B0 constraints
(``make eco-figures-LEVEL``).

.. list-table::
   :header-rows: 1

   * - figure
     - bank A0
     - bank B0
     - epoch A0
     - epoch B0
     - top A0
     - top B0
   * - setup WNS (ps)
     - +26.3
     - +26.2
     - +33.0
     - +33.0
     - +7.4
     - +7.4
   * - hold WNS (ps)
     - +2.8
     - +5.1
     - +3.7
     - +4.3
     - +0.6
     - +0.7
   * - worst slew (ps)
     - 119.9
     - 94.5
     - 102.4
     - 92.0
     - 119.1
     - 95.0
   * - slew misses at 100 ps
     - 51
     - 0
     - 6
     - 0
     - 198
     - 0
   * - hold-buffer share of cell area
     - 5.0%
     - 5.1%
     - 0.3%
     - 0.3%
     - 8.1%
     - 8.1%
   * - cells added / resized / moved
     -
     - 61 / 0 / 0 (0.15%)
     -
     - 4 / 0 / 0 (0.02%)
     -
     - 62 / 0 / 0 (0.14%)

The bank took 6 buffers for slew and 55 for hold, the epoch partition 2 and
2, the top 62 for slew and none for hold. The top's hold at B0 is +0.7 ps
by the router, with no room. The flush and B inputs' hold now rests on the
top's port buffers, which the round keeps. The B0 sign-off, flat timing and
simulations were not run on these layouts.
