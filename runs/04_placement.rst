Placement of every level
========================

The partitions were placed at commit 9695776 from a clean clone
(``make place-pwc_bank place-pwc_epoch``, four threads). Timing is at SS with
the functional constraints, estimated wires and ideal clocks, so clock skew
and the clock tree's own cells are not in these figures.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - outline
     - utilization
     - WNS
     - TNS
     - worst hold
     - congestion estimate
   * - ``pwc_bank``
     - 30,443
     - 177.1 x 88.6 um
     - 58.4%
     - +53.7 ps
     - 0
     - -6.5 ps
     - worst spot 112%, 1% of the die over 100%
   * - ``pwc_epoch``
     - 17,591
     - 60.5 x 121.0 um
     - 59.1%
     - +40.8 ps
     - 0
     - not read
     - worst spot 120%, 6% of the die over 100%
   * - ``pwc`` (commit ffab560, earlier RTL)
     - 25,377 own cells
     - 422.9 x 264.3 um
     - 68.8% with the partitions
     - +85 ps
     - 0
     - not read
     - worst spot 117% at the mouth of the channel between the north banks

The floorplan check (``make check-floorplan-LEVEL``) passed every item on both
partitions: outlines of exactly 1:2 and 2:1, no cell within 1 um of a macro,
every macro turned so that its M4 pins face the logic, 1,284 and 140 ports on
their sides, signals on M2 to M6, and two scan chains each (10,484 and 3,211
flops). The utilization item accepts 55 to 62% on a placed design, because
the outline is sized at 56% from the synthesis netlist and repair adds cells.

The bank's worst setup path runs from the W3 tag register to the merge count
(``u_write_pipe.w3_tag`` to ``w3_merge``). The epoch partition's runs from
``core_rst_n`` through its 650 ps input budget to the flush snapshot
registers.

The top was placed on the partitions' placed abstracts at commit ffab560 in a
scratch build. Since then the partitions' views are written from their routed
databases, so the top is not placed at this commit. Its spine came out 85.6
um tall against the 58.5 um its wires need, and its channels are 4.3 um.

The first placement of the epoch partition (commit 0beb9dc) missed by
380 ps, on a 16-bit ripple adder of full-adder cells from the D count into
the pending table's outstanding count and its zero check. Barring the
full-adder cell in synthesis brought it to -119 ps. Adding setup repair to
the placement stage made it worse (-255 ps), because the repair's own timer
saw +51 ps and traded the slack for area. Commit 922ad96 then split the
pending table's copies into short carry fields, compared against the negated
step prepared a cycle ahead, and registered ``newest_next``; the partition
now meets timing with or without the full-adder cell.

.. image:: img/pwc_bank_place.png
   :width: 400

.. image:: img/pwc_epoch_place.png
   :width: 200

.. image:: img/pwc_place_first.png
   :width: 400

Not run at this stage: clock trees, routing, hold repair and the sign-off
timing. The hold figures above have no tree and count for nothing yet.
