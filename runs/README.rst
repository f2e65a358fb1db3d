Runs
====

``signoff.csv`` is written by the sign-off command's ``--record``: the
figures of the last recorded whole run of each level, which its ``record``
check compares later runs with. One row below for each run that decided
something. Slack is at SS with the
functional constraints. Placement figures have ideal clocks and estimated
wires. Areas are the standard-cell and macro area that the stage reports.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `First synthesis <01_first_synthesis.rst>`_
     - 68c4b1d
     - ``pwc_bank``
     - synthesis
     - +4 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 8,108
   * - `First synthesis <01_first_synthesis.rst>`_
     - 68c4b1d
     - ``pwc_epoch``
     - synthesis
     - +4 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 3,507
   * - `First synthesis <01_first_synthesis.rst>`_
     - 68c4b1d
     - ``pwc`` own logic
     - synthesis
     - 0 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 4,256
   * - `Clock gating <02_clock_gating.rst>`_
     - 9259afe
     - ``pwc_bank``, ``pwc``
     - synthesis
     - +3, +2 (estimate)
     - 0
     - not run
     - not run
     - not run
     - not read
   * - `Lines per bank <03_lines.rst>`_
     - 9259afe
     - all
     - bench and synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Placement <04_placement.rst>`_
     - 0beb9dc
     - ``pwc_epoch``
     - placement
     - -380
     - -5,119
     - not run
     - none estimated
     - not run
     - 4,071
   * - `Placement <04_placement.rst>`_
     - 9695776
     - ``pwc_bank``
     - placement
     - +53.7
     - 0
     - -6.5 (ideal clocks)
     - none estimated
     - not run
     - 9,262
   * - `Placement <04_placement.rst>`_
     - 9695776
     - ``pwc_epoch``
     - placement
     - +40.8
     - 0
     - not read
     - none estimated
     - not run
     - 4,375
   * - `Placement <04_placement.rst>`_
     - 9695776
     - ``pwc``
     - placement
     - +61.3
     - 0
     - not read
     - none estimated
     - not run
     - 75,858 with the partitions
   * - `Workload rate <05_throughput.rst>`_
     - bbc1d89
     - all
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - `First routing <06_first_routing.rst>`_
     - 3e6233d and a floorplan change
     - ``pwc_bank``
     - GDS, timing sign-off
     - +67.7 (sign-off)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 9,242
   * - `First routing <06_first_routing.rst>`_
     - 3e6233d and a floorplan change
     - ``pwc_epoch``
     - GDS
     - +37.3 (sign-off)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 4,120
   * - `First routing <06_first_routing.rst>`_
     - 3e6233d and a floorplan change
     - ``pwc``
     - global route
     - -55.8
     - -530.5
     - -10.4
     - 65 tracks
     - not run
     - not read
   * - `Pins and register files on track <07_floorplan_on_track.rst>`_
     - 99b01b7
     - ``pwc_bank``
     - global route (overflow)
     - +58.0 (placed)
     - 0
     - not run
     - 6 gcell edges, 1 track each
     - not run
     - 9,230
   * - `Pins and register files on track <07_floorplan_on_track.rst>`_
     - 99b01b7
     - ``pwc_epoch``
     - GDS
     - +18.5 (routed)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,491
   * - `Pins and register files on track <07_floorplan_on_track.rst>`_
     - 99b01b7
     - ``pwc``
     - placement
     - -113.5
     - -113.5
     - not read
     - none estimated
     - not run
     - 75,860 with the partitions
   * - `Mutants <08_mutants.rst>`_
     - d4f0d22
     - ``pwc``
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Partitions routed and first whole sign-off <09_partitions_signoff.rst>`_
     - b9d83e6
     - ``pwc_bank``
     - GDS, whole sign-off
     - +64.1 (sign-off)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0 (router); sign-off lvs failed
     - 6,678 (62.1% utilization)
   * - `Partitions routed and first whole sign-off <09_partitions_signoff.rst>`_
     - b322fa6
     - ``pwc_epoch``
     - GDS, whole sign-off
     - +33.4 (sign-off)
     - 0
     - +11.9 (sign-off, FF)
     - 0
     - 0
     - 3,025 (60.2% utilization)
   * - `Partitions routed and first whole sign-off <09_partitions_signoff.rst>`_
     - 75ba827
     - ``pwc_bank``
     - GDS, whole sign-off (third: SIGNOFF PASS)
     - +81.6 (sign-off)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0 in the sampled windows
     - 6,936 (63.8% utilization)
   * - `Top routed and first whole sign-off <10_top_signoff.rst>`_
     - 394296c
     - ``pwc``
     - GDS, whole sign-off
     - +46.7 (sign-off); +29.0 flat
     - 0
     - +2.8 (sign-off, FF); +1.9 flat
     - 0 at a quarter of the reserve
     - 0 (router); 2,149 M4.W.3 in the sampled windows
     - 7,523 (top's own cells)
   * - `Mutants at the partitions <11_partition_mutants.rst>`_
     - bbf5631
     - all
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Partition grids <12_partition_grid.rst>`_
     - f9f408e
     - ``pwc_bank``, ``pwc_epoch``
     - GDS; sign-off ir, drc and slack (bank), whole run (epoch)
     - +56.1, +18.9 (sign-off)
     - 0
     - +6.2, +8.6 (sign-off, FF)
     - 0
     - 0 M4.W.3 edges on the whole bank GDS (12,784 before)
     - 
   * - `Port buffers on the flush and B ports <13_pass_through_ports.rst>`_
     - 19de2fc
     - ``pwc``, ``pwc_epoch``
     - GDS; sign-off timing groups, electrical and parasitics at the top
     - +52.9 (sign-off); +24.9 flat
     - 0
     - +10.6 (sign-off, FF); +8.1 flat
     - 0 at the full reserve
     - 0 (router)
     - 
   * - `Port registers and the top's hold buffers <14_port_register_clocks.rst>`_
     - a700204
     - ``pwc``
     - global route, trials routed
     - +5.2 (router)
     - 0
     - -1.9 (router, FF)
     - 
     - not run
     - 
   * - `Flush check mutants and the bench's order checks <16_mutants_and_order.rst>`_
     - 178e432
     - all
     - bench, mutants at the top
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Top repair buffers against neighbour noise <17_noise_cures.rst>`_
     - d22f738
     - ``pwc``
     - global route
     - +43.6 (router)
     - 0
     - +1.9 (router, FF)
     - 1 edge, one track
     - not run
     - 
   * - `B0 hold and transition ECO, trial on the A0 candidate <15_b0_eco_trial.rst>`_
     - a62e853
     - all, B0
     - ECO round to GDS and views
     - +26.2, +33.0, +7.4 (router, B0)
     - 0
     - +5.1, +4.3, +0.7 (router, FF, 10 ps)
     - 
     - not run
     - 61, 4 and 62 cells added
   * - `A0 candidate <18_a0_candidate.rst>`_
     - a62e853
     - all
     - GDS, whole sign-off of every level
     - +59.3, +38.0, +13.7 (sign-off); -7.6 flat
     - 0
     - +7.7, +2.0, +7.6 (sign-off); +5.7 flat
     - 0
     - clean
     - 
   * - `Partition supply straps as pieces in their abstracts <19_partition_strap_pieces.rst>`_
     - a48facf
     - ``pwc``
     - static drop of the A0 candidate's top, then the top laid out again
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Flat timing: ports against the top's own registers <20_flat_port_reference.rst>`_
     - e7ffd40
     - all, flat
     - flat timing
     - +6.6 flat (A0 candidate), +32.3 flat (new top)
     - 0
     - +6.7 flat (FF)
     - 
     - 
     - 
   * - `Two surviving mutants of the bank <21_bank_survivors.rst>`_
     - fa638d3, 611d6e0
     - ``pwc_bank``
     - bench, mutants applied by hand
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Release sign-off <22_release_signoff.rst>`_
     - 611d6e0
     - all, A0
     - clean make signoff: GDS, whole sign-off of every level, own checks
     - +59.3, +38.0, +69.9 (sign-off); +32.3 flat
     - 0
     - +7.7, +2.0, +7.8 (sign-off); +6.7 flat
     - 0
     - clean
     - 6,911, 3,041, 6,888
   * - `Release sign-off <22_release_signoff.rst>`_
     - 611d6e0
     - all, B0
     - ECO, whole sign-off of every level, own checks
     - +59.2, +38.0, +69.9 (sign-off); +32.3 flat
     - 0
     - +4.1, +5.1, +2.8 (sign-off); +1.7 flat
     - 0
     - clean
     - 6,915, 3,042, 6,894
   * - `Stepping C0 <23_stepping_c0.rst>`_
     - 45545a9 and trial settings
     - ``pwc``, A0's partition views
     - global route: chains by gate, placer's buffers off, wires by M4 and M5; 49,308 cells
     - +35.6
     - 0
     - +0.2
     - 0
     - not run
     - 
   * - `Stepping C0 <23_stepping_c0.rst>`_
     - 45545a9 and trial settings
     - ``pwc``, A0's partition views
     - global route: and the kit's hold buffers; 44,935 cells
     - +65.9
     - 0
     - +0.8
     - 0
     - not run
     - 
   * - `Stepping C0 <23_stepping_c0.rst>`_
     - 45545a9 and trial settings
     - ``pwc``, A0's partition views
     - routed: and setup repair on failing paths alone, 25 ps in hand; 40,743 cells
     - +27.8
     - 0
     - +6.2
     - 0
     - 0
     - 
   * - `Stepping C0 <23_stepping_c0.rst>`_
     - 45545a9 and trial settings
     - ``pwc_bank``
     - global route: chains by gate; 39,810 cells
     - +35.7
     - 0
     - +5.1
     - 0
     - not run
     - 
   * - `Stepping C0 <23_stepping_c0.rst>`_
     - 45545a9 and trial settings
     - ``pwc_bank``
     - global route: and the placer's buffers off; 42,346 cells at the clock tree
     - 
     - 
     - 
     - 1 track
     - not run
     - 
   * - `Stepping C0 <23_stepping_c0.rst>`_
     - 2ef0b3c
     - ``pwc_bank``, ``pwc_epoch``
     - GDS, whole sign-off: chains by gate, the kit's hold buffers; 38,989 and 22,970 cells
     - +63.2, +46.2 (sign-off)
     - 0
     - +6.8, +4.6 (sign-off)
     - 0
     - clean
     - 6,829, 3,160
   * - `Stepping C0 <23_stepping_c0.rst>`_
     - 7574fac
     - ``pwc_bank``, ``pwc_epoch``
     - from A0's netlists: bank to global route, epoch routed with 23,719 cells
     - +18.2 (epoch)
     - 0
     - 
     - 1 track (bank)
     - not run
     - 
   * - `Release 1.1 <25_release_1_1.rst>`_
     - 44725b9
     - all, A0
     - clean make signoff: GDS, whole sign-off of every level, own checks
     - +59.3, +38.0, +69.9 (sign-off); +32.3 flat
     - 0
     - +7.7, +2.0, +7.8 (sign-off); +6.7 flat
     - 0
     - clean
     - 6,911, 3,041, 6,888
   * - `Release 1.1 <25_release_1_1.rst>`_
     - 44725b9
     - all, B0
     - ECO, whole sign-off of every level, own checks
     - +59.2, +38.0, +69.9 (sign-off); +32.3 flat
     - 0
     - +4.1, +5.1, +2.8 (sign-off); +1.7 flat
     - 0
     - clean
     - 6,915, 3,042, 6,894
   * - `Release 1.1 <25_release_1_1.rst>`_
     - 44725b9
     - all, C0
     - clean make signoff: GDS, whole sign-off, own checks; 38,989, 22,970 and 38,895 cells
     - +63.2, +46.2, +111.7 (sign-off); +48.0 flat
     - 0
     - +6.8, +4.6, +4.1 (sign-off); +5.2 flat
     - 0
     - clean
     - 6,829, 3,160, 6,291
   * - `Standalone hand-off constraints and their read back <24_handoff_read_back.rst>`_
     - 44725b9
     - all, A0 and C0
     - hand-off read back in OpenSTA: A0 36 of 36, C0 33 of 36 figures within tolerance
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Release 1.1, second clean run <26_release_1_1_second_run.rst>`_
     - 118e038
     - all, A0, B0 and C0
     - clean make signoff: GDS, whole sign-off of every level, own checks of each stepping; DEFs and runs/signoff.csv equal the first run's
     - as in Release 1.1
     - 0
     - as in Release 1.1
     - 0
     - clean
     - as in Release 1.1
   * - `Standalone hand-off constraints and their read back <24_handoff_read_back.rst>`_
     - 118e038
     - all, A0, B0 and C0
     - one constraints file for each mode and corner: A0, B0 and C0 36 of 36 figures within tolerance
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Revision B1 and release 1.2 <27_revision_b1.rst>`_
     - 83e4114
     - ``pwc`` B1, on B0's partitions
     - ECO of B0's routed top to GDS, whole sign-off (SIGNOFF PASS), own checks, hand-off read back 12 of 12
     - +67.9
     - 0
     - +2.5
     - 0
     - clean
     - 6,983
   * - `Revision B2 <28_revision_b2.rst>`_
     - d2ba63d
     - ``pwc`` and ``pwc_epoch`` B2, on B0's bank
     - epoch partition laid out again and ECO of B1's routed top to GDS, whole sign-offs (SIGNOFF PASS), own checks, hand-off read back 24 of 24
     - +67.9 (epoch +24.7)
     - 0
     - +2.5 (epoch +7.1)
     - 0
     - clean
     - 6,987 (epoch 3,283)
   * - `Handshakes at reset and flushes behind the pending entries <29_reset_and_flush_mend.rst>`_
     - 4450cf4
     - ``pwc_epoch`` A0 and B0, ``pwc`` A0 and B0
     - epoch partition and top laid out again to GDS, B0 ECO; A0 epoch and top SIGNOFF PASS, B0 epoch and top OPEN on tool rows alone, own checks and hand-off read back of A0 and B0 pass
     - epoch +25.6, top +67.1
     - 0
     - epoch +10.2, top +9.7
     - 0
     - clean
     - epoch 3,052
   * - `Write hold after a covered write <30_write_hold_covered.rst>`_
     - 9fb79e9
     - every level of A0 and B0
     - every level laid out again on a new machine, B0 ECO; SIGNOFF PASS at all six levels, own checks pass, hand-off read back 35 of 36 figures in each stepping
     - bank +59.3, epoch +25.8, top +52.4
     - 0
     - bank +7.7, epoch +8.9, top +7.6
     - global route ends with 4 tracks over in the epoch partition and 3 at the top
     - clean
     - epoch 3,021, top 6,671
