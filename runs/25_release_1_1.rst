Release 1.1
===========

Release 1.1 delivers stepping C0 beside revisions A0 and B0. One
``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
44725b9 with ``build/`` empty, from 21:46 UTC. Its ``signoff/pending`` took
the three cell rows of commit 2689fec two minutes in, before the first C0
sign-off run read it. It synthesized and laid out
A0 and C0, made B0 by its ECO scripts, ran the nine whole sign-off runs in
two lanes, and then for each stepping its hand-off, the read back of the
hand-off's timing and the project's own checks.

The first attempt at this run, on commit d91443c, ran two top sign-off runs
beside each other by design, and a third top run was started by hand beside
it: the machine reached 46.7 GB and the A0 bank's run was killed for memory
(exit 137). That attempt was stopped. The script now runs the three top
runs one after another. This run still reached 46.2 GB at 21:57, while
the four partition builds had handed over to two partition sign-off runs
beside the two top builds and the B0 ECO; it was not killed, but the
schedule has no room left there.

Verdicts
--------

::

    21:49-22:23  SIGNOFF PASS pwc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    21:49-22:22  SIGNOFF OPEN pwc_bank_c0 (not signed off): 27 passed; open: goals; ...
                   fail placed_cells: 38989 (at most 38000) [open: ...]
    22:23-22:36  SIGNOFF PASS pwc_epoch: 28 passed; ...
    22:22-22:37  SIGNOFF OPEN pwc_epoch_c0 (not signed off): 27 passed; open: goals; ...
                   fail placed_cells: 22970 (at most 22000) [open: ...]
    22:37-23:07  SIGNOFF PASS pwc_bank_b0: 29 passed; ...
    23:07-23:26  SIGNOFF PASS pwc_epoch_b0: 29 passed; ...
    22:36-23:37  SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    23:37-00:32  SIGNOFF OPEN pwc_c0 (not signed off): 27 passed; open: levels, goals; ...
                   fail pwc_bank: build/signoff/pwc_bank_c0/report.json says OPEN [open: listed at the block's level]
                   fail placed_cells: 38895 (at most 38000) [open: ...]
    00:32-01:22  SIGNOFF PASS pwc_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off figures (setup at SS and hold at FF, func mode; placed cells without macros; workload power by group in mW)
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - placed
     - clock
     - sequential
     - combinational
     - register files
     - all
   * - ``pwc_bank``, B0
     - +59.3, +59.2
     - +7.7, +4.1
     - 40,791, 40,852
     - 3.51
     - 6.23
     - 4.40
     - 93.06
     - 107.20
   * - ``pwc_bank_c0``
     - +63.2
     - +6.8
     - 38,989
     - 3.13
     - 6.27
     - 4.09
     - 93.06
     - 106.55
   * - ``pwc_epoch``, B0
     - +38.0, +38.0
     - +9.2, +5.1
     - 21,831, 21,844
     - 1.94
     - 4.14
     - 1.00
     - 37.62
     - 44.69
   * - ``pwc_epoch_c0``
     - +46.2
     - +4.6
     - 22,970
     - 2.00
     - 4.14
     - 1.00
     - 37.62
     - 44.76
   * - ``pwc``, B0
     - +69.9, +69.9
     - +7.8, +2.8
     - 47,372, 47,456
     - 3.92
     - 9.21
     - 18.11
     - 473.47
     - 504.71
   * - ``pwc_c0``
     - +111.7
     - +4.1
     - 38,895
     - 3.61
     - 9.05
     - 19.06
     - 470.98
     - 502.70

The power columns of A0 and B0 are B0's, which the record compares C0 with;
A0's differ from them by at most 0.01 mW in each group. In the bank C0 saves
0.64 mW, most of it in the clock tree (0.38 mW), whose insertion delay is
197.6 ps at SS against A0's 279.9 ps. At the top C0 saves 2.0 mW in all but
spends 0.95 mW more in combinational power, where the slew repair's buffers
stand. The epoch partition spends 0.07 mW more. C0's top meets setup by
41.8 ps more than A0's; its hold of +4.1 ps is its thinnest figure.

Layouts
-------

The DEFs of A0's three levels equal those of the release 1.0 build, line for
line but for their date, and ``runs/signoff.csv`` keeps A0's and B0's rows
unchanged: the figures that the run recorded for them are release 1.0's.
With ``--record`` the sign-off's own record check reads not applicable, so
no run compared A0's or B0's figures with the file before it was written;
the equal rows stand in for that comparison. C0's DEFs equal those of the
working build from which the record "Stepping C0" took its figures.

.. image:: img/pwc_c0_routed.png
   :width: 480

C0's routed top. The floorplan is A0's.

.. image:: img/pwc_bank_c0_routed.png
   :width: 320

.. image:: img/pwc_epoch_c0_routed.png
   :width: 160

C0's routed bank and epoch partition.

Own checks and hand-off
-----------------------

The own checks of A0 passed (00:11). Those of C0 (00:58) passed but for the
hand-off read back, which misses three of 36 figures (record "Standalone
hand-off constraints and their read back"):

::

    PASS hold-buffers: 0.84% of 6829.0 um2 cell area (729 buffers, 57.3 um2), limit 5%     (bank)
    PASS hold-buffers: 0.23% of 3160.0 um2 cell area (106 buffers, 7.2 um2), limit 5%      (epoch)
    PASS hold-buffers: 1.03% of 6290.6 um2 cell area (788 buffers, 64.9 um2), limit 5%     (top)
    PASS slvt: 16.5% of 38895 cells (6437 SLVT), limit 25%                                 (top)
    PASS ir VDD: 1.702% of the supply (top 0.920%, worst partition 0.783%), limit 3%
    PASS setup func SS: WNS 48.04 ps, TNS 0.00 ps, limit 0                                 (flat)
    PASS hold func FF: WNS 5.16 ps, TNS 0.00 ps, limit 0                                   (flat)
    FAIL setup func slow pwc: 108.92 ps read back, 111.74 ps at sign-off, difference -2.82 ps, allowed 2.23 ps
    FAIL hold func typical pwc_bank: 12.14 ps read back, 13.17 ps at sign-off, difference -1.03 ps, allowed 1.00 ps

The top's SLVT share rose from A0's 3.3% to 16.5%: with its buffers kept out
of setup repair, the repair on failing paths closed the top by sizing and
threshold swaps alone. It stays under the 25% limit.

The scan shift ran through every chain of C0's final netlists, and the
four-state reset run left no control output unknown at any level.

``signoff run --release`` on ``pwc_bank_c0`` and ``pwc_epoch_c0`` failed on
their cell goals alone, which the release bars take as failures though the
pending list holds them; every other check passed, their record checks
included. The release run of ``pwc_c0`` (01:32 to 02:12) failed on its
cell goal and on its partitions' open verdicts (``levels``) alone, and its
record check passed, 30 of 30 items.

B0's top passed with the figures of release 1.0 (setup +69.9 ps, hold
+2.8 ps, 47,456 cells), and its row of ``runs/signoff.csv`` is unchanged.
B0's own checks passed (01:22 to 01:45), their hand-off read back with all
36 figures within tolerance (the largest the top's func setup at SS,
+0.69 ps of 1.40 ps allowed), and the run ended with
``failed: own-checks-c0``.

A second clean run, on commit 118e038 with one hand-off constraints file
for each mode and corner, repeated every layout and figure of this one and
passed C0's own checks (record "Release 1.1, second clean run").
