Placement of every level
========================

Every level was placed at commit 9695776 from a clean clone
(``make place-pwc_bank place-pwc_epoch``, then the top, four threads). Timing is at SS with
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
   * - ``pwc``
     - 16,823 own cells
     - 423.4 x 264.6 um
     - 67.6% with the partitions
     - +61.3 ps
     - 0
     - not read
     - worst spot 119%, 4% of the die over 100%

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

The top was placed on the partitions' placed abstracts
(``make place-pwc VIEW_SOURCE=place``), since the partitions are not routed
yet. Its views then carry estimated wires. The top's floorplan check passed
every item: a 1.6:1 outline, 1,419 ports on their sides, signals on M2 to M7,
three plain channels of 4.32 um at the widest against 8 um, and eleven scan
chains over the top's 9,056 flops. Its worst path runs from the epoch
partition's view to ``flush_ack_epoch``, through the top's pass-through
wire. The spine is 85.6 um tall against the 58.5 um its wires need, so the
outline has room to shrink.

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

.. image:: img/pwc_place.png
   :width: 400

Not run at this stage: clock trees, routing, hold repair and the sign-off
timing. The hold figures above have no tree and count for nothing yet.
