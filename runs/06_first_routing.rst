First routing of the partitions
===============================

The clock tree, routing, fill and GDS stages were brought up on the bank and
the epoch partition in a scratch clone of commit 3e6233d, with a floorplan
change that was not yet committed: the pins placed after the power grid, and
each register file moved by whole sites onto the M4 and M5 tracks. The
figures below are from the router's final reports unless marked sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - reached
     - WNS / TNS (ps, SS)
     - hold (ps, FF)
     - overflow
     - DRC
     - area
   * - bank, committed floorplan
     - detailed route stopped
     - +35.6 / 0 at global route
     - +5.2
     - 0
     - 1,138
     - 
   * - bank, pins after the grid, macros on track
     - detailed route stopped
     - 
     - 
     - 0
     - 67
     - 
   * - bank, and a quarter of each layer kept back at global routing
     - GDS
     - +26.1 / 0
     - +6.6
     - 0
     - 0
     - 9,188 um2
   * - bank, final settings
     - GDS
     - +43.6 / 0; sign-off +67.7
     - +7.8; sign-off +7.4
     - 0
     - 0
     - 9,242 um2 (63%), hold buffers 4.3%
   * - epoch, final settings
     - GDS
     - +30.7; sign-off +37.3
     - sign-off +7.4
     - 0
     - 0
     - 4,120 um2 (61%)
   * - top, on the routed partitions
     - global route stopped
     - -55.8 / -530.5
     - -10.4
     - 65 tracks
     - 
     - 

Report lines that decided the changes:

- ``Short ... net:wr_data[62] net:VDD ... on Layer M5``: 48 of 1,282 bank
  pins lay within 24 nm of an M5 strap. With the pins placed after the grid
  none did.
- ``290 Metal Spacing on M4``, all at the pin edges of two data register
  files: a macro fails when a vertical M5 track runs less than about 10 nm
  inside its pin edge. Moving the macros by sites so that a track lies 14 to
  22 nm inside cleared them. In the epoch partition, ``DRT-0073 ... 1010 pins
  of blocks lie on no track of their layer``: the flipped macros also need
  their pins' y on the M4 tracks.
- ``43 Short on M6 ... more nets than tracks`` over the tag macros: a quarter
  of each layer is now kept back at global routing.
- The first timing sign-off of the routed bank failed ``slew/func/SS: 301
  pins over; worst scan_enable_1_85705/A 0.2382 ns`` and six ports without a
  buffer. The scan enable's tree is now repaired with its case analysis
  lifted, and every port on logic gets a buffer.
- The router read data delays at 94% of the tables by default for these
  libraries, which made its slack 22 ps (bank) and 31 ps (epoch) better than
  the sign-off's. It now reads them at the tables' own value, and the epoch's
  sign-off slack went from -7.9 to +37.3 ps.

The bank's timing sign-off (``signoff run signoff/pwc_bank.toml --only
slack,electrical,clocks``) on the final layout::

    PASS  electrical   13 of 13 items passed, 513 s
    PASS  slack        36 of 36 items passed, 513 s
            note: paths that touch fakeregfile_128x64, fakeregfile_32x46 are estimates: the timing views are typical only
    PASS  clocks       10 of 10 items passed, 1555 s
    figures: period_ns=1 setup_slack_ns=0.067701 hold_slack_ns=0.007446

Its clock skew was 17.9 ps, the port registers 7.3 ps from the mean arrival,
the clock slew 28.6 ps at TT and the latency 224 ps at SS. The register
files' own tree clocks them 34 to 39 ps ahead of the registers at FF, as R10
asks, and hold buffers take 4.3% of the cell area. In the epoch partition the
shallower register tree leaves its register files 5 to 14 ps behind, and hold
took 143 buffers.

Not run: DRC and LVS of the GDS, the rest of the sign-off, and the epoch's
clock check on its final layout. The top stopped at global routing with 65
tracks of overflow near the east pins under the epoch partition and a 55.8 ps
setup miss on the spine to bank 3, and the partitions' abstracts block every
layer 23 nm past their edge, which the top's router reads as obstruction over
every spine pin.

.. image:: img/pwc_bank_routed.png
   :width: 400
