A0 candidate
============

The fixes of records 12 to 17 were brought together on main and every level
was laid out again: the partitions' grids (odd-width M4 via landings, the
epoch partition's VDD straps beside its row ends), the flush and B ports'
top port buffers with the epoch partition set in from the edges and its
budgets re-derived, the skid buffers' entries on the ungated clock, hold
repair to 10 ps beyond the uncertainty padding only the ends under it, the
router's noise cures left out, and the chain end kept off first
synchronizer stages. Each level then had a whole ``signoff run``, the
partitions first.

Two faults showed on the way and were fixed before the runs that count:

- The top's first whole run on this candidate failed electrical on one pin:
  ``core_rst_n``'s port buffer saw 140.9 ps of slew at SS against 130 ps.
  Its pin stood 0.08 um east of ``u_bank1``'s corner on M7, where the bank's
  obstructions left the router no way down, so the wire went 88 um north
  over the bank and back (24 fF). The top's pins now keep half a halo
  (1.08 um) from a partition's side (commits 1deb663 and a62e853). The
  partitions' layouts did not change.
- The B0 constraints of the epoch partition had been copied before its
  flush and B budgets were re-derived. Make now writes every B0 constraint
  file from its A0 file, changing only the hold uncertainty and the maximum
  transition (commit f26f14f).

The partitions' runs judged the layouts of commit 15b2d56; a second build of
the partitions at a62e853 gave the same GDS, DEF and Liberty views bit for
bit. The top's layout was built once, at a62e853.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pwc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc_epoch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pwc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's first whole run on this layout passed every check but two:
``ir`` (open, below) and ``record``, whose figures had moved since the first
pass (cell area 6,623 from 7,523 um2, die area 114,088 from 111,793 um2,
power 504.8 from 31.8 mW now that the partitions' runs count, setup slack
+13.7 from +46.7 ps, synthesized cells 19,563 from 16,877). The run above is
the second, with ``--record``. The top's DRC, which found 2,149 M4.W.3
markers in the first pass, is clean with the partitions' new via landings,
and ``levels`` finds both partitions' runs passing on the same GDS.

The bank's first run on this candidate failed only ``record``
(``setup_slack_ns: 0.059286, recorded as 0.081567``): the new grid took
22 ps of its setup slack (record "Partition grids: M4 via landings and the epoch partition's static drop"). Its second run,
with ``--record``, passed and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - bank before
     - bank
     - epoch before
     - epoch
     - top before
     - top
   * - setup slack at SS (ps)
     - +81.6
     - +59.3
     - +33.4
     - +38.0
     - +46.7
     - +13.7
   * - hold slack (ps)
     - +7.9
     - +7.7
     - +11.9
     - +2.0 (shift, ``m_axi_bvalid``)
     - +2.8
     - +7.6
   * - static drop VDD / VSS
     - 0.28% / 0.46%
     - 0.36% / 0.45%
     - 1.14% / 0.81%
     - 0.38% / 0.52%
     - 0.60% / 0.49%
     - 5.17% / 2.66%
   * - hold buffers, share of cell area
     - 6.1%
     - 5.0%
     - 0.6%
     - 0.3%
     - 14.8%
     - 8.1%
   * - placed cells
     - 41,213
     - 40,791
     - 21,990
     - 21,831
     - 55,943
     - 45,653
   * - mutants caught, general / control
     - 30 / 20
     - 30 / 20
     - 28 / 20
     - 28 / 20
     - 28 / 18
     - 28 / 20
   * - DRC
     - clean
     - clean
     - clean
     - clean
     - 2,149 M4.W.3
     - clean

"Before" is the first full pass (records "Partitions routed and their first
whole sign-off" and "Top routed and its first whole sign-off").

The top's static drop
---------------------

The top's drop was 0.60% in the first pass, when the partitions' runs had not
passed and the top's analysis counted no power for them. With both runs
passing, each bank brings 107 mW and the epoch partition 45 mW:

.. code-block:: text

   fail drop/VDD: 5.1661 % (at most 2), 36.2 mV at u_bank2 (88.344, 223.317)
   fail drop/VSS: 2.6599 % (at most 2), 18.6 mV at u_bank1 (269.352, 43.713)

The worst points are the partitions' own nodes. In ``ir/VDD.current.csv``
the current runs along each bank's M6 supply straps, every 5.4 um, toward
x = 88.3 um, the middle of the bank, from the top's M7 straps that cross
them: the analysis takes each partition's current at the middle of each of
its strap pins. The top's own cells see at most 5.9 mV (0.84%), read from
``ir/VDD.voltage.csv``. In the
partition the same current is drawn by its cells along the whole of each
strap. We did not settle whether the top's grid must be stronger or the
analysis's model of a hardened partition is at fault, and no own check
stands in yet; the rows stay open in ``signoff/pending``, not as ``tool:``
rows.

Flat timing
-----------

.. code-block:: text

   FAIL setup func SS pwc: worst -7.59 ps, limit 0
   PASS hold func FF pwc: worst 5.65 ps, limit 0
   PASS hold func FF u_bank0: worst 7.84 ps, limit 0
   PASS hold func FF u_epoch: worst 10.29 ps, limit 0

The failing path is ``m_axi_wready`` into the W buffer's count register,
+7.4 ps in the top's own timing. Flat timing reads the port budgets from the
mean clock arrival of every register of the hierarchy, the partitions'
included, which comes about 15 ps later at SS than the top's own mean, so
every input path of the top loses that much there. Setup in shift mode and
hold everywhere pass.

A trial outside main kept 15 ps of setup margin in the top's repairs at the
clock tree and global route (``repair_timing -setup_margin 15``). It left
the partitions unchanged, but the routed top read +7.9 ps on its worst path
by the router against +7.4 ps, since the routed repair keeps no margin, and
it was not kept.

Own checks
----------

Scan shift through all 15 chains and the four-state reset run pass at every
level on the final netlists. The floorplan targets pass at every level
(outline, utilization, SLVT 1.6%, 4.3% and 1.6%, hold buffers, channels up to
7.33 um). The levels' drop together fails with the top's figure:

.. code-block:: text

   FAIL ir VDD: 5.544% of the supply (top 5.166%, worst partition 0.378%), limit 3%
   FAIL ir VSS: 3.182% of the supply (top 2.660%, worst partition 0.522%), limit 3%

Not run
-------

- One ``make signoff`` from a clean checkout.
- The B0 sign-off, and flat timing and the simulations on the B0 layouts;
  the ECO itself ran (record "B0 hold and transition ECO").
- The top's setup margin was not raised for the 15 ps that flat timing
  reads differently, and the top's grid was not changed for its drop.
