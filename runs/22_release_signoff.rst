Release sign-off
================

``make signoff SIGNOFF_ARGS=--record`` ran once on a clean clone of commit
611d6e0, whose ``build/`` was a link to an empty folder, from 11:00 to
14:03 UTC. The clone stood beside the project's other checkouts, so that
the sign-off's lock check compared the locked limits. The run synthesized
and laid out every level, wrote the hand-off views of both revisions, signed
off each level of A0, ran the project's own checks on A0, made B0 by the ECO
scripts from A0's routed databases, signed off B0 and ran the own checks on
B0. ``runs/signoff.csv`` is the file that this run recorded. The release runs
with ``--release`` followed on the same build (section Release runs).

.. image:: img/pwc_a0_routed.png
   :width: 480

The routed top of A0; B0's is ``img/pwc_b0_routed.png``.

Schedule
--------

``scripts/signoff.sh`` runs the builds beside the sign-off runs, which go
one at a time; every stage keeps its thread count. From its log and the
times of the background builds' log files (UTC):

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - both partitions to GDS and views, side by side
     - 11:00
     - 11:04
   * - top to GDS, views and A0 hand-off (in the background)
     - 11:04
     - 11:11
   * - partitions' B0 ECO, GDS and views (in the background)
     - 11:04
     - 11:08
   * - sign-off ``pwc_bank``
     - 11:04
     - 11:27
   * - sign-off ``pwc_epoch``
     - 11:27
     - 11:37
   * - top's B0 ECO, GDS, views and B0 hand-off (in the background)
     - 11:37
     - 11:40
   * - sign-off ``pwc``
     - 11:37
     - 12:21
   * - own checks on A0
     - 12:21
     - 12:23
   * - sign-off ``pwc_bank_b0``
     - 12:23
     - 12:47
   * - sign-off ``pwc_epoch_b0``
     - 12:47
     - 12:58
   * - sign-off ``pwc_b0``
     - 12:58
     - 14:00
   * - own checks on B0
     - 14:00
     - 14:03

The top's B0 run took 62 minutes against the A0 top's 44; from 13:00 to
13:22 a clean clone's continuous-integration checks (``.ci/run`` at commit
8142e63, with an empty ``HOME``) ran beside it, and passed.

Two earlier starts of the same target on this machine, at commit 8848ca2,
were stopped within fifteen minutes: the first stood where the lock check
found no locked limits to compare (``N/A lock``), and the second was stopped
for the bench change of commit 611d6e0.

An earlier run
--------------

The same target had run at commit 6d860bb on the machine that this one
replaced, in two invocations: the first, given ``--release`` and
``--record`` together, built every level and the ECO, but each sign-off call
stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); the second, with ``--record``
alone, found every stage up to date and ran the sign-off runs. It gave SIGNOFF PASS on the three A0 levels and on
``pwc_bank_b0`` with the same figures as below, to the last digit given,
except the bank's mutants (below), and the own checks on A0 passed. Its
``pwc_epoch_b0`` run failed: hold in shift mode at FF missed by 3.05 ps on
``m_axi_bvalid``, and the sdc check found port budgets of the B0
configuration that no longer matched A0's. Commit 28c187c repairs that hold
in the ECO as shift mode times it and gives the B0 configuration A0's
budgets. That run's top B0 sign-off was stopped before its end, and the
machine was replaced before its ``runs/signoff.csv`` was committed, so this
run is the one recorded. Between the two commits, the layout's inputs of A0
did not change (``git diff 6d860bb 611d6e0`` touches make rules, the ECO
scripts, the epoch partition's B0 configuration, the bench and documents);
the B0 ECO of the epoch partition and the bench did.

A0
--

.. code-block:: text

   SIGNOFF PASS pwc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc_epoch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote
``runs/signoff.csv``. Figures from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pwc_bank``
     - ``pwc_epoch``
     - ``pwc``
   * - setup slack at SS, functional (ps)
     - +59.3
     - +38.0
     - +69.9
   * - setup slack at SS, shift (ns)
     - +6.746
     - +6.630
     - +0.806
   * - hold slack at FF (ps)
     - +7.7
     - +1.95 (shift, ``m_axi_bvalid``); +9.2 functional
     - +7.8
   * - static drop, worst rail
     - 0.45% (VSS, 3.14 mV)
     - 0.52% (VSS, 3.66 mV)
     - 0.92% (VDD, 6.46 mV)
   * - power (mW)
     - 107.2
     - 44.7
     - 504.7
   * - mutants caught, general / control
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - placed cells
     - 40,791
     - 21,831
     - 47,372
   * - cell area (um2), utilization as routed
     - 6,910.8, 63.6%
     - 3,041.1, 60.5%
     - 6,887.8, 67.5%
   * - wire length (um)
     - 327,071
     - 146,337
     - 805,995
   * - DRC markers
     - 0
     - 0
     - 0

Mutant survivors:

.. code-block:: text

   pwc_bank  survivor 5 (all): rtl/pwc_bank_drain_pick.sv:115: u_drain_pick.at_or_after[125] stuck at 1
   pwc_epoch survivor 1 (all): rtl/pwc_epoch_pending.sv:174: u_pending.field[20] stuck at 1 in
             'rest_ones && value[0]', in the logic of u_pending.field_ones
   pwc_epoch survivor 25 (all): rtl/pwc_epoch_pending.sv:168: u_pending.field[76] inverted in
             'value[FIELD_W-1:1] == '1', in the logic of u_pending.field_ones
   pwc       survivor 1 (all): rtl/pwc_bank_line_state.sv:123: u_bank0.u_line_state.g_line[120].grant_here
             stuck at 0 as the condition of 'if (grant_here) begin'
   pwc       survivor 2 (all): rtl/pwc_bank_write_pipe.sv:194: '~alloc_w3[w]' stuck at 1 in
             '~alloc_w3[w] & (set_next_valid[w] | link_w3[w])', in the logic of u_bank1.u_write_pipe.has_next

The bank's mutant 28, a survivor of the run at 6d860bb, is caught: the
bench's third one-bank burst meets the way-2 copy of the fault that the
sign-off draws (record "Two surviving mutants of the bank"). Mutant 5
changes only the order of lines within an epoch, which the interface leaves
free, with the argument in the same record. The epoch partition's and the
top's survivors are those argued in the records "Mutants" and "Flush check
mutants and the bench's order checks".

Own checks on A0, all passed (excerpt):

.. code-block:: text

   PASS  scan shift of pwc  6.2 s                (11 chains, 15 with the partitions' own)
   PASS  reset of pwc  3.6 s
   PASS utilization: 63.6% (cells 6910.8 um2, taps 107.4 um2, macros 2936.6 um2, core 15647.5 um2; ...)
   PASS hold-buffers: 5.04% of 6910.8 um2 cell area (4465 buffers, 348.2 um2), limit 10%
   PASS hold-buffers: 0.27% of 3041.1 um2 cell area (104 buffers, 8.1 um2), limit 10%
   PASS hold-buffers: 4.14% of 6887.8 um2 cell area (3505 buffers, 285.5 um2), limit 10%
   PASS channels: 8 partition sides across a channel, widest 7.33 um (u_epoch north to edge), limit 8.0 um
   PASS ir VDD: 1.301% of the supply (top 0.922%, worst partition 0.378%), limit 3%
   PASS ir VSS: 1.222% of the supply (top 0.700%, worst partition 0.522%), limit 3%
   PASS setup func SS: WNS 32.33 ps, TNS 0.00 ps, limit 0
   PASS hold func FF: WNS 6.66 ps, TNS 0.00 ps, limit 0
   PASS setup shift SS: WNS 804.82 ps, TNS 0.00 ps, limit 0
   PASS hold shift FF: WNS 6.66 ps, TNS 0.00 ps, limit 0

Flat timing takes the ports against the top's own registers (record "Flat
timing: ports against the top's own registers").

B0
--

.. code-block:: text

   SIGNOFF PASS pwc_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc_epoch_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Each B0 configuration checks ``frozen`` against A0's routed database of its
level (ports, logic, clock tree, placement, pins, pin order and outline: 0
changes at every level), ``equiv`` of the ECO result against A0's netlist,
and the goal ``eco_cells_pct`` of at most 3%.

.. list-table:: B0 against A0, sign-off figures (hold at FF, setup at SS, worst slew at SS in the functional mode)
   :header-rows: 1

   * - figure
     - ``pwc_bank`` A0
     - B0
     - ``pwc_epoch`` A0
     - B0
     - ``pwc`` A0
     - B0
   * - hold uncertainty, maximum transition (ps)
     - 5, 130
     - 10, 100
     - 5, 130
     - 10, 100
     - 5, 130
     - 10, 100
   * - setup slack, functional (ps)
     - +59.3
     - +59.2
     - +38.0
     - +38.0
     - +69.9
     - +69.9
   * - hold slack (ps)
     - +7.7
     - +4.1
     - +1.95 (shift)
     - +5.08
     - +7.8
     - +2.8
   * - worst hold end in B0
     - 
     - ``u_input_queue.g_slot[2].data[337]``, from a neighbour's QN
     - 
     - ``u_errors.sticky[130]/SI`` from ``scan_in[1]``
     - 
     - ``u_drain.candidate_q[2][21]/SI`` from ``candidate_q[2][5]``
   * - worst slew (ps)
     - 118.8
     - 92.3
     - 100.5
     - 91.5
     - 107.7
     - 98.2
   * - cells added, resized, moved
     - 
     - 61, 0, 0 (0.15%)
     - 
     - 13, 0, 0 (0.06%)
     - 
     - 84, 0, 0 (0.18%)
   * - hold buffers, share of cell area
     - 4,465, 5.04%
     - 4,520, 5.09%
     - 104, 0.27%
     - 115, 0.29%
     - 3,505, 4.14%
     - 3,505, 4.14%
   * - static drop, worst rail
     - 0.45%
     - 0.45%
     - 0.52%
     - 0.52%
     - 0.92%
     - 0.92%

The router's figures of the ECO (``make eco-figures-LEVEL``, A0's database
read under the B0 constraints, then B0's):

.. code-block:: text

   pwc_bank   setup WNS 26.3 -> 26.2 ps, hold WNS 2.8 -> 5.1 ps, worst slew 119.88 -> 94.50 ps,
              slew misses at 100 ps 51 -> 0, hold buffers 4465 -> 4520
   pwc_epoch  setup WNS 33.0 -> 33.0 ps, hold WNS 3.7 -> 4.3 ps, worst slew 102.37 -> 91.99 ps,
              slew misses at 100 ps 6 -> 0, hold buffers 104 -> 115
   pwc        setup WNS 60.0 -> 60.0 ps, hold WNS 1.7 -> 1.7 ps, worst slew 113.63 -> 94.96 ps,
              slew misses at 100 ps 186 -> 0, hold buffers 3505 -> 3505

What needed most: in the bank, 55 hold buffers on scan shift hops into the
input queue, which B0's 10 ps of hold uncertainty brings under zero, and 6
buffers for slew; in the epoch partition, 8 hold buffers on the B inputs as
shift mode times them, 3 more hold buffers and 2 for slew; at the top, 84
buffers for slew and none for hold. No cell was resized or moved at any
level, and the clock tree is untouched (``frozen``).

Own checks on B0 (``make own-checks-b0``), all passed (excerpt):

.. code-block:: text

   PASS  scan shift of pwc  5.3 s
   PASS  reset of pwc  3.8 s
   PASS hold-buffers: 5.09% of 6915.3 um2 cell area (4520 buffers, 352.2 um2), limit 10%
   PASS hold-buffers: 0.29% of 3042.1 um2 cell area (115 buffers, 8.9 um2), limit 10%
   PASS hold-buffers: 4.14% of 6894.1 um2 cell area (3505 buffers, 285.5 um2), limit 10%
   PASS ir VDD: 1.301% of the supply (top 0.923%, worst partition 0.378%), limit 3%
   PASS ir VSS: 1.222% of the supply (top 0.700%, worst partition 0.522%), limit 3%
   PASS setup func SS: WNS 32.33 ps, TNS 0.00 ps, limit 0
   PASS hold func FF: WNS 1.66 ps, TNS 0.00 ps, limit 0
   PASS hold func FF u_bank0: worst 5.10 ps, limit 0
   PASS hold func FF u_epoch: worst 5.29 ps, limit 0
   PASS hold shift FF: WNS 1.66 ps, TNS 0.00 ps, limit 0

Flat B0 hold at FF is least at the top's own registers (+1.66 ps); read
flat, hold inside the banks is +5.10 ps and inside the epoch partition
+5.29 ps, against +4.1 ps and +5.08 ps in their own sign-off runs.

Release runs
------------

After the recorded run, ``signoff run signoff/CONFIG.toml --release --out
build/signoff/release-CONFIG`` ran on the same build, one configuration at a
time (UTC):

.. code-block:: text

   14:03-14:29  SIGNOFF PASS pwc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   14:29-14:42  SIGNOFF PASS pwc_epoch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   14:42-15:25  SIGNOFF PASS pwc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   15:25-15:48  SIGNOFF PASS pwc_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   15:48-15:59  SIGNOFF PASS pwc_epoch_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of ``pwc_b0`` ran in a later session, on the same clone and
build with nothing rebuilt between (the clone's ``runs/signoff.csv`` equal
to the committed one), from 16:18 to 17:06 UTC (excerpt of its log):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 895 s
   PASS  ir           2 of 2 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 2896 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   figures: ... setup_slack_ns=0.069926 hold_slack_ns=0.002758 ... eco_cells_pct=0.17732
   SIGNOFF PASS pwc_b0: 31 passed; not applicable: antenna, rebuilt, faults

A release run holds the configuration to the release bars, with nothing on
the pending list, and its ``record`` check compares the run's main figures
with ``runs/signoff.csv`` (within 2%). In each of them ``record`` passed, so
the figures of the release runs are those recorded above.

Not run or not checked
----------------------

- The layouts of this build were not compared file by file with those of
  the earlier run at 6d860bb, whose build folder went with the machine; the
  figures above agree with its report to the last digit given, and the
  picture of this build's routed top (``make routed-picture-pwc``) equals
  ``img/pwc_a0_routed.png``, made from the earlier build, byte for byte.
  ``img/pwc_b0_routed.png``, also made from the earlier build, equals byte
  for byte the picture that ``flow/picture.tcl`` made from this build's B0
  top (``build/b0/pwc/final.def``, with B0's partition abstracts), in the
  session of the ``pwc_b0`` release run.
- The hand-off views were gathered by ``make handoff-a0`` and
  ``make handoff-b0`` but not read back by another flow.
