Pins after the grid, register files on track, no full adders
============================================================

Commit 1b6302a brought the floorplan change of the first routing into the
flow, with every offset and pitch taken from the block's track grids and the
register files' own pin shapes: the pins are placed after the power grid, clear
of its straps, and each register file is moved by whole sites until an M5
track lies 14 to 22 nm inside its pin edge and its pins lie on the M4 tracks.

On that commit the epoch partition routed to GDS with no DRC marker, but its
placement estimate fell to -270.8 ps, on a path from the A count's snapshot
through a chain of five FAx1 full adders into the pending table. Synthesis
had counted that chain as met with 1 ps to spare. Commits 01794e6 and 99b01b7
bar the full-adder cell in synthesis and in repair. Figures below are at
commit 99b01b7 in a clean clone, with the router's own reports.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SLVT
     - placed WNS / TNS (ps)
     - routed WNS / hold (ps)
     - DRC
     - area
   * - ``pwc_bank``
     - 30,082
     - 3.9%
     - +58.0 / 0
     - global route stopped
     - not run
     - 9,230 um2 (59%)
   * - ``pwc_epoch``
     - 18,482
     - 4.9%
     - +79.1 / 0
     - +18.5 / +9.4
     - 0
     - 4,491 um2 (60%)
   * - ``pwc`` on placed abstracts
     - 16,877
     - 0.8%
     - -113.5 / -113.5
     - not run
     - not run
     - 75,860 um2 (68%)

The bank's global route stops on six gcell edges, each one track over the
derated capacity, around (62-65, 61-64) um, where the line-state multiplexers
and the port buffers of the spine pins meet. The router reports free tracks
on every one of them, so only the quarter of each layer kept back at global
routing is exceeded. Lower placement density (0.6 and 0.55) and a larger
outline (utilization 0.50 and 0.46) each left three or four edges, so the
cause is not area. It is open.

The top's one failing endpoint is ``m_axi_bready``, which passes straight
through from the epoch partition. Its arc comes from a view written from the
epoch's placed database, which has no clock tree, and the view gives 1,812
ps from the clock pin to the port. Every other endpoint meets with 32.7 ps
or more. The top is to be timed again on routed partition views.

The floorplan check passed every item on all three levels, and the top's
three plain channels are 4.32 um at the widest.

.. image:: img/pwc_place_on_track.png
   :width: 400

.. image:: img/pwc_bank_place_on_track.png
   :width: 400

.. image:: img/pwc_epoch_routed.png
   :width: 200
