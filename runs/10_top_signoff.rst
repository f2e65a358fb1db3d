Top routed and its first whole sign-off
=======================================

The top is placed and routed on the routed partitions' views, which are
written one corner to a session from constraints without the driving cells.
Getting it through global routing took four changes, each found from the
congestion report and the paths:

- The epoch partition's B inputs are wired from the top's pins, which lie on
  the partition's own pins at the east edge. Hold repair put buffers on
  these wires; they had to stand below the partition, and their wires ran
  along the die edge, where global routing overflowed by 65 tracks. Commit
  56d7005 keeps every wire from a port straight to a partition pin
  untouched, and the partition's constraints keep the hold margin of those
  inputs (commit c92725c).
- 27 gcell edges of the spine's M2, M4 and M6 ended one track over the
  reserve, and the placer's estimate put 4% of the die over the routing
  capacity. Commit 581a06b keeps less reserve above M3, gives the placer a
  routing target of 0.85 and keeps rows 5 um from the banks' pin edges,
  where about 1,300 pins each meet the spine and the repairs' buffers
  crowded.
- The overflow that was left moved with every change of the placement: one
  to three tracks on one to four gcell edges, each with free tracks. Commit
  d2a2f03, then e778984, route such a case again with half and then a
  quarter of the reserve, judged by the router's own table of overflow.
- The top's global route then came out one track over at the whole and half
  reserve and clean at a quarter; the detailed route ended with no
  violation (router: setup +39.2 ps, hold +0.1 ps).

Two faults of our own scripts were found on the way. The GDS merge read the
partitions' abstracts by relative paths, found neither them nor their
layouts, called ``sys.exit`` on the empty cells, and passed with status 0
and no GDS (commit 418e720). The net that ends a partition's chain kept the
top port's name, and the netlist drove that port twice; the sign-off's
structure check found it (commit 394296c).

The whole run, on the layout of commit 394296c with the partitions of
commits 75ba827 (bank) and b0f511a (epoch)::

    FAIL  drc          3 of 4 items passed, 4026 s
            fail rule/M4.W.3: 2149 of 'M4 vertical width may not be an even integer multiple
                 of its minimum width' at (236.23, 14.64) in pwc, (237.09, 14.64) in pwc, ...
            note: the deck ran on 233 of the die's 1161 windows; --seed draws others
    FAIL  parasitics   0 of 3 items passed, 893 s
            fail SS: 36 of 59259 loaded nets have no or partial parasitics (unrouted or open?):
                 flush_ack_conn[0], flush_ack_conn[1], ...
    FAIL  electrical   12 of 13 items passed, 894 s
            fail port_buffers: 36 ports meet logic with no buffer or pad between: flush_ack_conn[0], ...
    PASS  slack        36 of 36 items passed, 898 s
    PASS  clocks       16 of 16 items passed, 1893 s
    PASS  mutants      2 of 2 items passed, 2374 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail pwc_bank: no run of its own has judged this GDS
    SIGNOFF FAIL pwc (not signed off): 25 passed; failed: drc, parasitics, electrical, levels

.. list-table::
   :header-rows: 1

   * - figure
     - top
   * - setup / hold slack
     - +46.7 / +2.8 ps
   * - clock latency, skew, port registers off the mean
     - 586 ps, 36.6 ps, 16.9 ps
   * - power (top's own cells), static drop
     - 31.8 mW, 0.60%
   * - cells placed, cell area
     - 55,943, 7,523 um2
   * - mutants
     - 28 of 30, 18 of 20

Reading the misses:

- The M4.W.3 markers all lie over the banks' register files, on their M4
  supply pin stripes, which the kit's abstract draws 96 nm tall (twice the
  minimum width), at the places where the M4 to M5 power vias land. The
  bank's own runs report none, on two draws of 36 windows each (the second
  with ``--only drc --seed 2``), and neither the top's nor the bank's GDS
  holds shapes in the register-file cells. Why the top's run finds them and
  the bank's does not is not settled. Open.
- The 36 flush and B ports lie on the epoch partition's pins at the die
  edge, with nothing between them to extract, and the buffer behind each
  pin is inside the partition, where the top's run can't see it. Both rows
  are ``tool:`` rows in ``signoff/pending``; ``make check-targets-pwc``
  holds each port's shape to overlap its partition pin.
- ``levels`` needs each partition's own passing run on the same GDS.

The project's own checks on this layout (logs in the run's folder were read
for these lines)::

    PASS  scan shift of pwc  10.9 s      (11 chains, 245 to 5,979 flops)
    PASS  reset of pwc  4.3 s            (8 control outputs known from reset on)
    PASS setup func SS: WNS 29.02 ps     (flat, the epoch partition's worst)
    PASS hold func FF: WNS 1.93 ps       (flat, the epoch partition's pass-through inputs)
    PASS outline: 422.928 x 264.330 um, height over width 0.6250
    PASS channels: widest 4.32 um (u_bank0 east to u_bank1), limit 8.0 um
    FAIL hold-buffers: 14.81% of 7522.6 um2 cell area (13360 buffers, 1113.9 um2), limit 10%
    PASS pass-through: 36 ports wired straight to a partition pin, 0 whose shapes do not meet

The top's hold buffers are over the cap. The worst endpoints before repair
were the rx skid registers, which the tree clocks about 60 ps after the
reference of their input budgets at FF, behind their clock gates, while the
inputs may change at that reference. About 1,200 such inputs took up to
seven buffers each. Open.

.. image:: img/pwc_routed.png
   :width: 480
