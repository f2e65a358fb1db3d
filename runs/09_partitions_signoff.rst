Partitions routed and their first whole sign-off
===============================================

The bank's global route had stopped on six gcell edges, each one track over
the reserve, under the line-state multiplexers below the ``wr_data`` bus
(record "Pins after the grid, register files on track, no full adders").
Density and area changes had not moved it. The placer's own estimate put
the tightest spot at 118% of the routing capacity, with 21 tracks over 115%.
Three changes were tried at global route, each from the same placed design.

.. list-table::
   :header-rows: 1

   * - change
     - placement estimate
     - global route
   * - placer's routing target 0.85 (default 1.0)
     - 115% at worst, none of the die over 100%
     - no overflow, setup +14.1 ps, hold +8.4 ps
   * - one site of padding on every cell
     - 118%, 2% of the die over 100%
     - 1 edge over
   * - placement density 0.60
     - 121%, 2% of the die over 100%
     - 1 edge over

Commit 9cdebe6 takes the routing target, with M4 to M6 keeping 15% and 10%
of their tracks back in place of 25% (cell pins are on M1 alone). The bank
then routed with no DRC marker (router: setup +27.7 ps, hold +8.8 ps).

The epoch partition routed as before. Both partitions then had a whole
``signoff run``, one at a time.

.. list-table::
   :header-rows: 1

   * - level
     - layout of commit
     - passed
     - failed
     - setup / hold (ps)
     - utilization
     - power
   * - ``pwc_bank``
     - b9d83e6
     - 24
     - lvs, ir, mutants
     - +64.1 / +9.0
     - 62.1%
     - 106.6 mW
   * - ``pwc_epoch``
     - b322fa6
     - 24
     - structure, ir, mutants
     - +33.4 / +11.9
     - 60.2%
     - 44.7 mW

Lines from the reports::

    FAIL  lvs          6 of 7 items passed, 202 s
            fail wells: 62 n-wells reach no tap (fill every row): 97.551,31.05 um, ...
    FAIL  ir           0 of 2 items passed, 1677 s
            fail drop/VDD: 1.0576 % (at most 1), 7.4 mV at clkbuf_leaf_22_macro_clock_root7012 (152.82, 33.75)
            fail drop/VSS: 1.0923 % (at most 1), 7.65 mV at g_tag[1].u_tag.u_macro (158.074, 24.576)
    FAIL  mutants      1 of 2 items passed, 1878 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL pwc_bank (not signed off): 24 passed; failed: mutants, ir, lvs

    FAIL  structure    5 of 6 items passed, 62 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": m_axi_bresp[0]
    FAIL  ir           1 of 2 items passed, 1026 s
            fail drop/VDD: 1.1379 % (at most 1), 7.96 mV at clkbuf_leaf_8_macro_clock_root4048 (50.274, 87.75)
    FAIL  mutants      1 of 2 items passed, 1237 s
            fail all: 70 % (at least 85), 21 of 30 caught
    SIGNOFF FAIL pwc_epoch (not signed off): 24 passed; failed: mutants, structure, ir

Causes and fixes:

- The 62 n-wells were the rows of the bank's widest pin channel. The filler
  placer left the hold-room blockages empty, which cut each row's well off
  from the taps at its ends. Commit d576253 removes the blockages before
  filling; a bank laid out with that change in a scratch folder passed lvs
  (``--only lvs``).
- The bank's drop was in the register files' M5 straps (0.12 um every
  2.16 um over M4 pin stripes) and the core's M5 straps every 5.4 um.
  Commit 75ba827 gives the core straps 2.7 um and the register files
  0.216 um every 1.08 um. A bank laid out with these straps in a scratch
  folder read 0.28% on VDD and 0.46% on VSS (``--only ir``).
- ``m_axi_bresp[0]`` is unread by design (only SLVERR or DECERR marks a
  failed write). Commit 6b54275 lists it under ``[[allow]]``, and the
  structure check passed on the same layout.
- The same grid change in the epoch partition left its global route a track
  over below the north-east register file in three layouts (both straps
  changed, the register files' straps alone, the core's alone). Its drop of
  1.14% stays open in ``signoff/pending``.
- The mutant survivors are answered by bench tests (record "Mutants at the
  partitions").

The second and third whole runs, on the layouts of commits 75ba827 (bank)
and b0f511a (epoch, the same layout as its first run) with the bench of the
mutant record::

    SIGNOFF FAIL pwc_epoch (not signed off): 27 passed; failed: ir
            fail drop/VDD: 1.1379 % (at most 1), 7.96 mV at clkbuf_leaf_8_macro_clock_root4048 (50.274, 87.75)
    SIGNOFF PASS pwc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's run before its last one failed only ``record``, since its cell
area had moved from the figures recorded at the first run (6,936 against
6,678 um2); the last run was made with ``--record``. The bank then read setup
+81.6 ps, hold +7.9 ps, static drop 0.46%, mutants 30 of 30 and 20 of 20.

The top's DRC (record "Top routed and its first whole sign-off") found rule
M4.W.3 markers over the banks' register files, which the bank's own runs do
not report on two draws of windows, so the bank's PASS does not sign it off.

Not judged by these runs: the partitions' DRC ran on 36 of 91 windows (epoch)
as the command samples them, and 20,885 (bank) and 14,370 (epoch) markers of
rules that stock blocks break too were not judged.

.. image:: img/pwc_bank_routed_signoff.png
   :width: 400
