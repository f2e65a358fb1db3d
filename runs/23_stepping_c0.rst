Stepping C0: cells that the layout adds
=======================================

Release 1.0 places 232,367 cells against the estimate of about 114,000, and
the layout adds 74,000 of them to the 158,308 that synthesis gives. Stepping
C0 lays the same RTL out again, in the same outlines and floorplans, closed
at B0's figures (hold uncertainty 10 ps, maximum transition 100 ps) from
synthesis on, and removes added cells at their causes. Every trial below was
counted with ``make cell-kinds-LEVEL``, by instance name and by what each
buffer drives; A0's figures are those of the release build.

Where the cells went in A0
--------------------------

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - synthesized
     - setup repair (INVx1)
     - slew and load repair
     - hold (on scan hops)
     - port
     - clock tree
     - scan enable and scan out
   * - ``pwc``
     - 47,372
     - 19,563
     - 17,305 (6,933)
     - 4,965
     - 3,505 (894)
     - 1,004
     - 639
     - 557
   * - ``pwc_bank``
     - 40,791
     - 30,082
     - 4,104 (720)
     - 95
     - 4,465 (2,843)
     - 810
     - 783
     - 540
   * - ``pwc_epoch``
     - 21,831
     - 18,417
     - 2,963 (796)
     - 9
     - 104 (4)
     - 113
     - 100
     - 257

Placed counts are the sign-off's, without the macros; the count by kind
adds the 13 register files of a bank and the 5 partitions of the top, and
the kinds add up to it once the synthesized cells that the layout took out
or rebuilt are counted (the count's own rows). The INVx1 count takes every threshold voltage;
without the SLVT ones the top has 6,721. At the top the 22,270 setup and slew
repair cells form 5,688 trees, and the 2,270 trees of four cells or more
span 132.5 um around their cells with 7.2 cells each, one cell for every
18 um. Behind the banks' outputs hang 7,569 of them, behind
``u_ingress.wr_data`` 3,394 and behind other synthesized logic 8,093.

Every one of the top's 17,305 setup repair cells is already in the database
after global placement: the placer's timing-driven passes buffer the netlist
at overflows of 0.3 and 0.18, on places still far from final, and keep what
they add (``GPL-0107 repair_design delta area: 1256.650 um^2 (+28.89%)``).
Later stages only resize them, down to INVx1 where slack allows.

Causes and trials
-----------------

All trials ran from C0's own synthesis (bank 30,325 cells, epoch 18,690,
top 19,672, against A0's 30,082, 18,417 and 19,563) with hold repaired 6 ps
beyond the 10 ps uncertainty. The top's trials used A0's partition views.
Each trial ran the flow scripts of commit 45545a9 with a settings file of
its own outside the repository; only the settings that C0 kept went into
``flow/c0.tcl``.
Placed counts below leave the macros out, as the sign-off does.

**Scan chains by clock gate.** A0 stitches each chain by place alone, so
that a hop from one flop to the next usually crosses from one gated clock
branch to another, and needs hold buffers for the skew between them. C0
runs each chain through one clock gate's flops at a time (``scan_order
gate`` in ``flow/gpl.tcl``): the next group is the one with the flop nearest
to where the chain stands, and each group is run through in the serpentine
that starts nearest to it. A partition's chains are cut from one such order
into equal lengths (5,242 flops each in the bank, as in A0); the top's
chains keep A0's share of the top's flops. In the bank the hold buffers on
scan hops fell from 2,843 to 41, and at the top from 894 to 88.

**The top's buffer chains.** Turning the placer's kept buffering off
(``-keep_resize_below_overflow 0``) left the top's slew repair to add 9,699
buffers on the legal placement, two a net. The setup repair after the clock
tree then rebuilt them: its first sizing row met setup, and its buffering
row, run on every buffer tree before detailed routing, took 5,077 buffers
out and put 14,713 smaller ones in, for area and slack, on paths that met::

     Iter | Removed | Resized | Inserted | ... |    WNS   | Viol
        0 |       0 |       0 |        0 | ... |  -99.729 |  218
       1s |       0 |   13344 |        0 | ... |   55.353 |    0
       2b |    5077 |   19286 |    14713 | ... |   29.490 |    0

Neither a higher price of period in area, nor a setup margin below zero,
nor a list of allowed moves without buffering, nor skipping buffering
stopped that row. Limiting setup repair to failing paths did, at the cost of
sizing alone: at the clock tree it then left the -99.7 ps of the reset
synchronizer's fanout for global route, where sizing on failing paths closed
it. The slew repair prices the top's long wires by M4 and M5 (20 and 19
ohm/um, against the platform's mean signal value of 32), since global
routing takes them to M4 to M7.

**Hold buffers.** With the chains gone, the top's hold repair pads what the
INVx1 chains used to delay: the banks' outputs reach the top's candidate
registers about 50 ps early at FF, because the top's tree drives the
partitions' clock pins early and the candidate registers sit in a deep
part of it. A BUFx2 gives 12.8 ps at FF; the kit's HB4xp67 gives 34 ps in
the same row of the table at 1.4 times the area. C0 lets hold repair alone
use the kit's hold buffers (``hold_cells``); the other repairs keep to
A0's cells.

.. list-table:: Trials at the top (A0's partition views)
   :header-rows: 1

   * - trial
     - stage
     - placed
     - setup repair
     - slew repair
     - hold
     - setup / hold (ps)
   * - chains by gate, placer's buffers off, wires by M4 and M5
     - global route
     - 49,308
     - 14,447
     - 6,213
     - 7,259
     - +35.6 / +0.2
   * - and a price of period of 20% of area per 1% of period
     - global route
     - 49,755
     - 13,819
     - 6,282
     - 8,259
     - +76.1 / +0.8
   * - and hold repair with the kit's hold buffers
     - global route
     - 44,935
     - 14,713
     - 5,416
     - 3,410
     - +65.9 / +0.8
   * - and setup repair on failing paths alone
     - routed
     - 40,801
     - 0
     - 15,287
     - 4,101
     - +16.6 / +5.8
   * - and 25 ps of setup in hand (C0)
     - routed
     - 40,743
     - 0
     - 15,234
     - 4,096
     - +27.8 / +6.2
   * - and no BUFx2, BUFx3, INVx1 or INVx2 for the repairs
     - global route
     - failed, one track over
     -
     -
     -
     -

.. list-table:: Trials of the partitions
   :header-rows: 1

   * - trial
     - level
     - stage
     - placed
     - setup repair
     - slew repair
     - hold
     - setup / hold (ps)
   * - chains by gate
     - bank
     - global route
     - 39,810
     - 5,906
     - 684
     - 1,247
     - +35.7 / +5.1
   * - and the placer's buffers off
     - bank
     - global route
     - failed, one track over (42,346 at the clock tree)
     -
     -
     -
     -
   * - chains by gate, kit's hold buffers (C0)
     - bank
     - global route
     - 38,989
     - 5,596
     - 684
     - 729
     - +16.8 / +6.2
   * - and the placer's second pass alone
     - bank
     - global route
     - 39,284
     - 5,444
     - 954
     - 781
     - +13.9 / +4.5
   * - and the placer's buffers off, failing paths alone
     - bank
     - global route
     - failed, two tracks over (37,174 at the clock tree)
     -
     -
     -
     -
   * - the same with a routing target of 0.8
     - bank
     - global route
     - failed, two tracks over
     -
     -
     -
     -
   * - chains by gate, kit's hold buffers (C0)
     - epoch
     - global route
     - 22,965
     - 3,815
     - 51
     - 101
     - +30.0 / +4.6
   * - and the placer's buffers off
     - epoch
     - global route
     - 23,362
     - 2,576
     - 1,447
     - 109
     - 
   * - and the placer's second pass alone
     - epoch
     - global route
     - 23,124
     - 4,000
     - 22
     - 99
     -
   * - and the placer's buffers off, failing paths alone
     - epoch
     - global route
     - failed, five tracks over (21,281 at the clock tree)
     -
     -
     -
     -

In the partitions the placer's passes are the cheaper source of buffers:
without them the slew repair puts its buffers into places that the placer
never made room for, and global routing ends over by one to five tracks at
the line-state multiplexers under the bank's write data bus and in the
epoch partition's count logic.

C0 as built
-----------

C0's settings (``flow/c0.tcl``): chains by clock gate and the kit's hold
buffers for hold repair at every level, hold padded 6 ps beyond the 10 ps
uncertainty, and at the top no buffers kept from the placer, wires priced
by M4 and M5 and setup repair on failing paths alone with 25 ps in hand.
The partitions keep the placer's buffers, which cost fewer cells than any
layout without them that routed.

Laid out from A0's synthesized netlists instead, C0 kept A0's pin places,
but the epoch partition routed at 23,719 cells with setup +18.2 ps and the
bank's global route ended one track over: a netlist synthesized for 130 ps
needs more layout buffers for 100 ps than one synthesized for it. C0 is
therefore synthesized under B0's constraints, and the partitions keep the
outlines of the RTL freeze. The pin placer follows the netlist, so every pin
keeps its edge and group, but its place along the edge differs from A0's.

Built on C0's own partition views, the top needs far fewer hold buffers than
on A0's (788 against 4,096): C0's bank tree reaches its registers at
211.9 ps at SS (A0 294.2 ps), so the top's tree, which balances the
partitions' latency, reaches its own registers at 406.5 ps (A0 530.9 ps),
and the banks' outputs no longer arrive early at the candidate registers.

.. list-table:: Cells by kind, C0 as routed (the working build; the clean build's DEFs are equal)
   :header-rows: 1

   * - level
     - placed
     - synthesized
     - setup repair (INVx1)
     - slew and load repair
     - hold (on scan hops)
     - port
     - clock tree
     - scan enable and scan out
   * - ``pwc``
     - 38,895 (A0 47,372)
     - 19,672
     - 0
     - 16,693
     - 788 (81)
     - 689
     - 497
     - 557
   * - ``pwc_bank``
     - 38,989 (A0 40,791)
     - 30,325
     - 5,596 (952)
     - 684
     - 729 (41)
     - 809
     - 579
     - 521
   * - ``pwc_epoch``
     - 22,970 (A0 21,831)
     - 18,690
     - 3,815 (963)
     - 51
     - 106 (2)
     - 95
     - 126
     - 249

In all, C0 places 217,821 cells against A0's 232,367 and B0's 232,708 (the
goal is at most 212,000). At the top the 16,693 slew repair cells form
6,089 trees; the 1,669 trees of four cells or more span 150.4 um around
their cells with 6.1 cells each, one cell for every 24.7 um (A0: 18.4 um).
Behind the banks' outputs hang 4,062 of them, behind
``u_drain.candidate_q`` 2,484 and behind other synthesized logic 9,033.

Each level misses its cell goal, by 895 cells at the top, 989 in the bank and
970 in the epoch partition, after the layouts tabled above; the three stand
in ``signoff/pending``. The causes, from the counts:

- The 100 ps limit from the floorplan on costs buffers that the B0 ECO did
  not need: it met the limit on A0's routed layout with 61, 13 and 84
  cells, while the repairs of a new layout keep every net 10% inside the
  limit from the first placement. In the epoch partition, which has no
  scan-hop hold buffers to give back, that alone puts it 1,139 cells above
  A0.
- At the top, the spine's long wires need a repeater about every 25 um at
  that limit with the cells that the repairs choose; stronger repeaters
  alone overflowed global routing.
