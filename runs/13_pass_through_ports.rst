Port buffers on the flush and B ports
=====================================

Until this run the 36 ``flush_req_``, ``flush_ack_`` and ``m_axi_b*`` ports
of the top lay on the epoch partition's own pins, which abutted the north and
east edges. The top had no cell or wire on these nets, so the sign-off's
parasitics and ``electrical:port_buffers`` checks failed on them and stood in
``signoff/pending`` as tool faults. The partition also kept a 25 ps hold
margin on these inputs, because the top could not add delay there. Each port
now gets its own ``BUFx4_ASAP7_75t_R`` port buffer and a routed wire to the
partition pin, like every other top port.

Floorplan
---------

We made the room without growing the die in both directions, which would
have taken it to 115,360 um2 (design review, finding L3):

- The die is one channel (4.32 um) wider, and the height follows the 1.6:1
  outline. The epoch partition stays one channel clear of the east edge.
- The epoch partition slides 4.6 um south, so that it stands below the
  north edge by the 5 um that rows keep from a partition's north and south
  edges plus half a channel, snapped to the partition pin grid. That leaves
  about 2.2 um of rows north of it and 2.16 um east of it.
- The port buffers of ports wired straight to a partition pin are inserted
  at the floorplan, next to their pins, and marked dont_touch. The pin
  placer then puts the flush ports on the north edge across from the
  partition's flush pins (x 392.7 to 396.0 um) and the B ports on the east
  edge across from its B pins (y 138.4 to 181.1 um). The AW and W ports keep
  to the east edge below the partition (y 81.5 to 137.6 um, before 61.8 to
  133.6 um).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - die
     - 422.928 x 264.330 um, 111,793 um2
     - 427.248 x 267.030 um, 114,088 um2
   * - epoch partition origin
     - 362.016, 142.272 um
     - 362.016, 137.664 um
   * - clear of the north and east edges
     - 0.018 and 0 um
     - 7.326 and 4.320 um
   * - spine
     - 87.1 um
     - 89.9 um

``make check-floorplan-pwc`` passes (outline 0.625, widest channel 4.32 um,
1,419 ports on their sides). The targets check reads the north room as the
widest gap, at 7.33 um against 8 um.

The special cases for these ports are gone: the dont_touch on their nets,
the pin shapes copied from the partition pins, the exclusion of partition
pins from the port buffers after the clock tree, the two ``tool:`` rows in
``signoff/pending``, and the hold margin in the partition's constraints. The
pass-through check and its bad-input case are retired, because no top port is
now wired straight to a partition pin and the sign-off's own parasitics and
port-buffer checks cover these nets.

Port budgets of the epoch partition
-----------------------------------

The partition's budgets for these ports were derived from the top's global
route, with every net estimated from its route. At SS the port buffer and its
wire take 33.5 to 55.1 ps on the inputs that have no hold buffer, and 43.9
to 64.5 ps on the outputs, which drive the 5 fF port load. At FF the least
delay of a port buffer is 15.7 ps (``m_axi_bresp[0]``, which has no hold
buffer), and a standalone timing of the cell from the port's driving cell
into 0.5 fF gives 15.2 ps with the 5% early derate. The partition's budgets
are therefore:

.. list-table::
   :header-rows: 1

   * - ports
     - top budget (ps)
     - partition max (ps)
     - partition min (ps)
     - before (max, min)
   * - ``flush_*`` inputs
     - 450
     - 550
     - +15
     - 500, -25
   * - ``flush_*`` outputs
     - 450
     - 520
     - 0
     - 500, -25
   * - ``m_axi_b*`` inputs
     - 500
     - 630
     - +15
     - 550, -25
   * - ``m_axi_bready``
     - 550
     - 610
     - 0
     - 600, -25

The output budgets are the top's plus 70 ps and 60 ps, which cover the buffer
and wire. The input budgets also leave room for the top's hold buffers. At
the global route of the first top layout the B inputs had two of them, up to
123 ps at SS in all. The minimum input delay is the port buffer's 15 ps at FF
(finding L2), and the outputs keep 0, so the buffer's delay is left as margin.
The shift constraints give these ports the tester's budgets, like every other
port. No register is added, so the flush latency in cycles is unchanged, and
the partition's setup has room for the larger budgets.

A first partition run with the old maximum budgets and the new minimum gave
+15.6 ps setup and +12.1 ps hold after routing. The run with the budgets
above was synthesized again, since synthesis reads the constraints, and gave
-19.0 ps at placement with ideal clocks, then +27.4 / +7.6 ps at global route
(route within the reserve at once) and +36.6 / +12.3 ps after routing.

On the final top the hold buffers of the B inputs grew to three, up to
155 ps at SS at global route, because the top's clock tree reaches the
epoch partition's registers later than the mean of its own at FF (finding
L1). That is 25 ps
beyond the partition's B input budget. The top times these paths itself
against the partition's view, and the worst path through any of these ports
has 67.7 ps of setup slack at global route. The budget is still missed on
these ten inputs.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - before
     - after
   * - placement
     - not recorded
     - WNS +94.1 ps, 3% of the die over 100% in the placer's estimate
   * - global route
     - one track over at the whole and half reserve, clean at a quarter
     - clean at the whole reserve, +30.1 / +6.3 ps
   * - detailed route
     - 0 violations, +39.2 / +0.1 ps
     - 0 violations, +33.1 / +11.2 ps
   * - hold buffers (targets check)
     - 14.81%, 13,360 buffers
     - 17.78%, 16,576 buffers

The hold buffers grew by 3,216, most of them at the clock tree (8,221 after
it, against 5,775). The clock tree came out 69 ps later at SS (mean arrival
694.6 against 625.8 ps), and the rx skid registers take the hold buffers, as
in finding L1. The paths of the flush and B ports hold 36 of them. The share stays
over the 10% cap.

Flat timing
-----------

``make flat-timing-func-SS flat-timing-func-FF`` on the routed levels::

    PASS setup func SS: WNS 24.92 ps, TNS 0.00 ps, limit 0
    PASS setup func SS u_epoch: worst 43.54 ps, limit 0
    PASS hold func FF: WNS 8.11 ps, TNS 0.00 ps, limit 0
    PASS hold func FF u_epoch: worst 12.30 ps, limit 0

In the same session the worst hold at FF from a flush or B input is
+23.0 ps (``flush_req_epoch[1]``), against +1.9 ps before. With the 10 ps
hold uncertainty of B0 it would be +18.0 ps, against -3.1 ps before. B0
itself was not run.

Sign-off
--------

``signoff run signoff/pwc.toml --only parasitics,electrical,timing`` on the
routed top of commit dde6d77 (report in the run's own output folder)::

    PASS  electrical   13 of 13 items passed, 510 s
    PASS  parasitics   3 of 3 items passed, 516 s
    PASS  slack        36 of 36 items passed, 518 s
    PASS  corners      11 of 11 items passed, 518 s
    PASS  exceptions   3 of 3 items passed, 1440 s
    PASS  constrained  19 of 19 items passed, 1440 s
    PASS  clocks       16 of 16 items passed, 1440 s
    PASS  sdc          23 of 23 items passed, 1442 s
    SIGNOFF PARTIAL pwc (not signed off): 8 passed; not run: ...

``port_buffers`` reads "0 ports meet logic with no buffer or pad between",
and no loaded net lacks parasitics at any corner.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup / hold slack
     - +46.7 / +2.8 ps
     - +52.9 / +10.6 ps
   * - clock latency, skew, port registers off the mean
     - 586 ps, 36.6 ps, 16.9 ps
     - 648 ps, 52.6 ps, 34.5 ps (limit 50 ps)

The epoch partition's own run with ``--only timing`` on its new layout
passes as well (8 of 8 groups, setup +48.5 ps, hold +2.4 ps), and its
``sdc`` check holds the new budgets against the ``[[timing.port]]`` rows.
The worst hold is in shift mode, from ``m_axi_bid[6]`` to its port register
at FF. Shift keeps a minimum input delay of 0 on these ports, while the
layout is repaired to the functional +15 ps, so only 2.4 ps are left there.

The scan shift and reset simulations of the new top and epoch netlists
pass (``make scan-sim-pwc reset-sim-pwc scan-sim-pwc_epoch
reset-sim-pwc_epoch``).

Not run here: the whole top sign-off (drc, levels, mutants and the function
checks), the rest of the epoch partition's own sign-off on its new layout
and the shift-mode flat timing. The top's ``levels`` item therefore needs a
whole passing run of the epoch partition on this GDS.

On the first top placement of this change the scan check of the floorplan
failed: chain 10 ended on ``u_ring_node.u_core_reset_sync.first_stage``. The
stitching moves a first synchronizer stage away from the end of a chain by
swapping it forward, but where the two last flops are both first stages it
moves the last one and leaves the other at the end. The placement of this
run does not meet the case, so the check passes, but the fault in the
stitching remains.
