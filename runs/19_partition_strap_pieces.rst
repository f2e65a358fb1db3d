Partition supply straps as pieces in their abstracts
====================================================

The top's whole run on the A0 candidate (record "A0 candidate") left one
check open, its static drop:

.. code-block:: text

   fail drop/VDD: 5.1661 % (at most 2), 36.2 mV at u_bank2 (88.344, 223.317)
   fail drop/VSS: 2.6599 % (at most 2), 18.6 mV at u_bank1 (269.352, 43.713)

Cause
-----

Read from that run's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``:

- Each partition has one node for its supply, at its middle
  (``u_bank2,VDD,M1,88.3440,223.3170``), which draws the partition's whole
  power from its own run (107 mW a bank, 153 mA at 0.7 V).
- The bank's abstract gave each of its 16 VDD straps as one M6 shape
  176.688 um long, 0.288 um wide, with two 32 nm boxes at its ends. Along
  each strap the current ran from the top's M7 crossings (every 10.8 um) to
  three points only: the two end boxes and the strap's middle. The largest
  M6 pieces sit beside the middle, e.g. x = 88.344 to 92.800 um at
  y = 182.817 um carrying 3.99 mA. At 0.38 ohm a square that M6 is
  1.32 ohm/um, so 4 mA over 4.5 um alone drops about 24 mV.
- In the partition the same current is drawn by its cells over the whole
  length of each strap, through the partition's own M5 straps (every
  2.7 um in the bank, 5.4 um in the epoch partition).
  The partition's own run feeds its straps over their whole length and
  reads 0.36% / 0.45% (bank) and 0.38% / 0.52% (epoch).

So the figure came from where the analysis puts a hardened partition's
current (at the middle of each of its pin shapes), not from the top's grid:
the top's own cells saw at most 5.9 mV (0.84%).

Fix
---

The abstract now gives each supply strap as abutting pieces of about the
top's M7 strap pitch (``flow/views.tcl``): 16 pieces of 11.043 um a strap in
the bank, 6 of 10.152 um in the epoch partition. Each piece holds about one
crossing of the top's straps, and the union of the pieces is the strap as
drawn. The partitions' databases, DEF and GDS do not change; only their
LEF's pin shapes are cut (commit a48facf).

Before the rebuild, the sign-off's own drop script from that run (its
generated ``ir/VDD.tcl`` and ``ir/VSS.tcl``, only the database path changed)
was run on a database read from the A0 candidate's top DEF with the cut
abstracts:

.. list-table::
   :header-rows: 1

   * - figure
     - one shape a strap
     - pieces of about 10.8 um
   * - worst drop VDD
     - 36.2 mV (5.17%)
     - 6.47 mV (0.92%)
   * - worst drop VSS
     - 18.6 mV (2.66%)
     - 4.78 mV (0.68%)

The top was then laid out again on the new abstracts (its pins, grid and
placement are made from them). The sign-off's ``ir`` check on that top,
run alone, passed both nets; its only failures were the two pending rows,
reported stale ("nothing fails under the pending row ... remove the row"),
which were removed (commit 6d860bb). The whole runs' figures are in record
"Release sign-off".

What this leaves
----------------

- The top's figure now counts the drop to the middle of each piece, which
  lies within about 5.5 um of a top crossing, and takes each piece's share
  of the partition's current at that one point. The partition's own run
  feeds its straps over their whole length. The M6 between a top crossing
  and a piece's middle is thus counted by the top alone, and the drop from
  a strap inward by the partition alone; the levels' sum
  (``check-targets-pwc``) adds the two figures against the 3% of a rail.
- The piece length follows the top's M7 pitch. A top with another strap
  pitch needs the pieces cut again; ``flow/views.tcl`` says so.
