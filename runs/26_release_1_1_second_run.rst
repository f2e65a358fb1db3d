Release 1.1, second clean run
=============================

The first clean run of release 1.1 (record "Release 1.1", commit 44725b9)
ended with one failed step: C0's own checks, through its hand-off read
back, which missed 3 of 36 figures. Commit 118e038 writes the hand-off
constraints once for each mode and corner (record "Standalone hand-off
constraints and their read back", section "One file for each corner"), and
this run repeats the whole release on it.

One ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
118e038, with ``build/`` a new, empty folder, from 02:55 to 06:45 UTC, and ended with "every build, sign-off run and
own check passed" (exit 0).
The locked limits were copied in before it and changed no file. The
schedule is that of the first run (``scripts/signoff.sh``); the builds of
every level took 18 minutes (02:55 to 03:13), the rest was the nine whole
sign-off runs, the hand-offs and the own checks.

Verdicts
--------

::

    02:59-03:32  SIGNOFF PASS pwc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    02:59-03:28  SIGNOFF OPEN pwc_bank_c0 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   fail placed_cells: 38989 (at most 38000) [open: ...]
    03:32-03:48  SIGNOFF PASS pwc_epoch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    03:28-03:41  SIGNOFF OPEN pwc_epoch_c0 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   fail placed_cells: 22970 (at most 22000) [open: ...]
    03:41-04:07  SIGNOFF PASS pwc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    04:07-04:25  SIGNOFF PASS pwc_epoch_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    03:48-04:42  SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    04:42-05:37  SIGNOFF OPEN pwc_c0 (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
                   fail placed_cells: 38895 (at most 38000) [open: ...]
    05:37-06:22  SIGNOFF PASS pwc_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks:

::

    04:42-05:17  own-checks (A0): exit 0
    05:37-06:01  own-checks-c0: exit 0
    06:22-06:45  own-checks-b0: exit 0

Each stepping's hand-off read back had 36 of 36 figures within tolerance;
the largest differences against what is allowed were A0's epoch hold in
shift mode at SS (-0.36 ps of 1.00 ps), B0's bank hold at TT (-0.61 ps of
1.00 ps) and C0's bank hold at FF (-0.83 ps of 1.00 ps). Flat timing of
the whole hierarchy: A0 setup +32.3 ps at SS, hold +6.7 ps at FF; B0
+32.3 and +1.7 ps; C0 +48.0 and +5.2 ps.

Each verdict and figure equals that of the first run: ``--record`` wrote
``runs/signoff.csv`` again, and the file came out identical to the one
committed from the first run, byte for byte. The routed DEFs of all nine
level and stepping pairs (A0, B0 after its ECO, C0) equal those of the
first run's build, line for line but for their date, so the pictures of
C0's routed levels are those of the first run.

.. image:: img/pwc_c0_routed.png
   :width: 480

.. image:: img/pwc_bank_c0_routed.png
   :width: 320

.. image:: img/pwc_epoch_c0_routed.png
   :width: 160

C0's own checks
---------------

All passed, the hand-off read back with 36 of 36 figures within tolerance:

::

    PASS hold-buffers: 0.84% of 6829.0 um2 cell area (729 buffers, 57.3 um2), limit 5%     (bank)
    PASS hold-buffers: 0.23% of 3160.0 um2 cell area (106 buffers, 7.2 um2), limit 5%      (epoch)
    PASS hold-buffers: 1.03% of 6290.6 um2 cell area (788 buffers, 64.9 um2), limit 5%     (top)
    PASS slvt: 16.5% of 38895 cells (6437 SLVT), limit 25%                                 (top)
    PASS ir VDD: 1.702% of the supply (top 0.920%, worst partition 0.783%), limit 3%
    PASS ir VSS: 1.156% of the supply (top 0.697%, worst partition 0.459%), limit 3%
    PASS setup func SS: WNS 48.04 ps, TNS 0.00 ps, limit 0                                 (flat)
    PASS hold func FF: WNS 5.16 ps, TNS 0.00 ps, limit 0                                   (flat)
    PASS setup func slow pwc: 112.01 ps read back, 111.74 ps at sign-off (setup_slack_func_SS_ns), difference +0.27 ps, allowed 2.23 ps
    PASS hold func fast pwc_bank: 5.94 ps read back, 6.77 ps at sign-off (hold_slack_func_FF_ns), difference -0.83 ps, allowed 1.00 ps

The scan shift ran through every chain of C0's final netlists and the
four-state reset run left no control output unknown, at every level. The
bank's hold at FF, 0.83 ps from the sign-off's with 1.00 ps allowed, is the
read back's figure nearest its tolerance; its cause is not traced (record
"Standalone hand-off constraints and their read back").

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on this run's build, each
with its own ``--out``, the partitions' beside the run above once the C0
top's run had started, the top's after the run:

::

    04:42-05:06  SIGNOFF FAIL pwc_bank_c0 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    05:06-05:24  SIGNOFF FAIL pwc_epoch_c0 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    06:45-07:27  SIGNOFF FAIL pwc_c0 (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

From the top's release report::

    FAIL  levels       0 of 2 items passed, 0 s
            fail pwc_bank: build/signoff/pwc_bank_c0/report.json says OPEN [open: listed at the block's level]
            fail pwc_epoch: build/signoff/pwc_epoch_c0/report.json says OPEN [open: listed at the block's level]
    FAIL  goals        4 of 5 items passed, 0 s
            fail placed_cells: 38895 (at most 38000) [open: ...]
    PASS  record       30 of 30 items passed, 0 s

The release bars take no open item, so the cell goals that
``signoff/pending`` lists fail them; every other check passed, the record
checks against this run's rows included.

Memory
------

The machine's memory in use, sampled every 30 s, peaked at 43.9 GB of 47
at 03:06, while the two top builds and the B0 ECO ran beside the first two
partition sign-off runs, against 46.2 GB in the first run. With the
release runs of C0's partitions beside the C0 top's run and A0's own
checks it reached 36.8 GB (04:48).
