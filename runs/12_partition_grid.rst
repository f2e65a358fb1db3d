Partition grids: M4 via landings and the epoch partition's static drop
======================================================================

Two faults of the partitions' power grids were open after the records
"Partitions routed and their first whole sign-off" and "Top routed and its
first whole sign-off": rule M4.W.3 markers over the banks' register files in
the top's DRC, and a static drop of 1.14% on VDD in the epoch partition,
against its 1% share.

M4.W.3 at the top
-----------------

The register files get 0.216 um M5 straps over their M4 supply pins, and
the grid joins them with a generated via of two rows of 216 x 24 nm cuts.
Its M4 landing is 216 x 96 nm, which is twice the M4 minimum width, and
M4.W.3 forbids any even multiple. The register files' supply pins are M4
stripes of the same 96 nm height, so a landing merged with its pin leaves no
edge of its own. In a partition's run the register files are drawn as their
LEF pins and the landings disappear into them. The top merges the partitions'
GDS, which hold no register-file shapes, so every landing stands alone.

We confirmed this outside the repository with the deck's M4.W.3 test on the
bank's whole GDS, once as streamed and once with the register files' LEF
supply pins merged into M4:

.. list-table::
   :header-rows: 1

   * - bank GDS
     - M4.W.3 edges, GDS alone
     - with the pins merged
   * - before (commit 40bbb13)
     - 12,784, all on register-file pins
     - 0
   * - after (commit b499a33)
     - 0
     - 0

12,784 edges are the two sides of each of the 6,392 landings. The top's 2,149
markers are the part of them that its 233 sampled windows hit.

A taller landing of 120 nm, an odd multiple, was tried first. The detailed
router then left 31,960 violations: 25,568 ``Rect Only`` on M4, because the
landing and the pin merge into a shape that is not a rectangle, and 6,392
shorts with the register files' M4 obstruction beside the pins. The grid now
shrinks such a landing by one minimum width after it is generated. The
96 nm landing becomes 72 nm with one row of cuts and 24 nm of M4 enclosure,
and stays inside the pin. The step applies to any generated via whose
landing on M4 to M7 is an even multiple, and stops the stage if the cuts
cannot fit. It was seen to stop on a test via of one row whose landing could
not shrink.

The deck's M4 and V4 rules, run on the whole bank GDS before and after
(flat, with the pins merged and without), found no new marker of M4.W.*,
M4.S.1, M4.S.2, M4.AUX.3, V4.M4.EN.1 or V4.AUX.1. Only the stock rules
M4.S.3 to M4.S.5 changed in count, with the new routes. The
epoch partition's register files use 0.12 um straps and the technology's own
M4 to M5 via, which lands 24 nm tall, so its GDS had no M4.W.3 edge before
or after.

Static drop of the epoch partition
----------------------------------

The drop map of the sign-off (``ir/VDD.voltage.csv``) showed the worst cells
in the top row below u_ids and in the rows that end 1 um west of it, at
x = 51.2 um. Six leaf buffers of the register files' clock tree (BUFx12f to
BUFx24) are placed there. The core's VDD M5 straps stood at x = 46.2 and
51.6 um. The strap at 51.6 lies in the register file's halo and stops below
it, so these rows were fed from 46.2 um, over 5 um of rail. The same pattern,
a row end far from a VDD strap, gave the next spots (about 6 mV) where the
rows start east of the lower register files.

The bank's denser grid had left the global route over in this corner, so we
kept the number of straps and moved each VDD strap toward its VSS strap,
which passed. Each variant ran from the grid to GDS, then ``--only ir``:

.. list-table::
   :header-rows: 1

   * - VDD strap east of VSS
     - VDD strap beside u_ids
     - global route
     - VDD drop
     - VSS drop
     - router setup / hold (ps)
   * - 2.7 um (before)
     - 46.2 um, 5 um from the row end
     - within the reserve
     - 1.14%, 7.96 mV
     - 0.81%, 5.68 mV
     - +28.4 / +11.2
   * - 1.5 um
     - 50.4 um
     - one edge at (50.2, 87.8) one track over after the repairs, clean at
       half the reserve
     - 0.70%, 4.91 mV
     - 0.39%, 2.75 mV
     - +19.8 / +8.6
   * - 2.1 um (kept)
     - 51.0 um, 0.2 um from the row end
     - within the reserve
     - 0.64%, 4.51 mV
     - 0.56%, 3.94 mV
     - +15.3 / +8.1

At 1.5 um the strap stood in the gcell column that then overflowed. At
2.1 um it stands between the row ends and the halo. The repairs' update then left three gcell edges at
x = 52 um one track over, and the whole route that follows was within the
reserve. The worst VDD point is now a clock buffer in the rows that start east of
u_accepted (10.9, 54.3 um), 2.3 um from its strap.

Sign-off runs
-------------

The bank ran ``--only ir,drc`` and ``--only slack`` on its new layout, and the
epoch partition a whole run::

    PASS  drc          3 of 3 items passed, 1165 s
            note: the deck ran on 36 of the die's 162 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  slack        36 of 36 items passed, 666 s
    figures: period_ns=1 setup_slack_ns=0.05605 hold_slack_ns=0.006231

The epoch partition's whole run passed 27 checks. It failed only the item
of ``ir`` that holds the pending row for its drop, which nothing fails under
any longer::

    PASS  drc          3 of 3 items passed, 1912 s
            note: the deck ran on 36 of the die's 91 windows; --seed draws others
    FAIL  ir           2 of 3 items passed, 1548 s
            fail pending/drop/VDD: nothing fails under the pending row pwc_epoch:ir:drop/VDD: remove the row
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL pwc_epoch (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure
     - bank before
     - bank after
     - epoch before
     - epoch after
   * - M4.W.3 edges in the GDS alone
     - 12,784
     - 0
     - 0
     - 0
   * - DRC markers judged
     - 0
     - 0
     - 0
     - 0
   * - static drop VDD
     - 0.28%, 1.95 mV
     - 0.46%, 3.18 mV
     - 1.14%, 7.96 mV
     - 0.64%, 4.51 mV
   * - static drop VSS
     - 0.46%, 3.21 mV
     - 0.47%, 3.30 mV
     - 0.81%, 5.68 mV
     - 0.56%, 3.94 mV
   * - setup / hold slack (ps)
     - +81.6 / +7.9
     - +56.1 / +6.2
     - +33.4 / +11.9
     - +18.9 / +8.6

The bank's VDD drop rose from 0.28% to 0.46%, with half the V4 cuts at the
register files. Its worst point is a clock buffer at (59.4, 34.3 um), not a
via. Its setup slack fell by 25 ps, on a path from ``release_entry[1]`` to
the line-state flops, which does not touch the grid. Global placement came
out the same as before, and detailed placement did not.
The epoch partition's setup slack fell by 14.5 ps on the same kind of path
as before, from ``core_rst_n`` to a flop of its fan-out, which moves with the
placement.

Not checked:

- The top has not been run again on the new bank GDS, so its M4.W.3 count is
  known only from the deck's test on the bank alone.
- Each partition's DRC ran on 36 sampled windows. The M4 and V4 rules ran on
  the whole bank and epoch GDS, the other rules did not.
- The bank has had no whole run on this layout, only ir, drc and slack.
- The pending row of the epoch partition's drop is still listed, and fails
  its whole run until it is removed.
