Port registers and the top's hold buffers
=========================================

The top's hold buffers took 14.8% of its cell area at sign-off (13,360
buffers), against the 10% cap. Finding L1 of the design review's later review
put this on the rx skid registers, which sat behind clock gates and were read
as being clocked about 60 ps after the mean arrival at FF.

We measured every port group at the clock tree stage. For each input port,
the first registers behind it were taken from the port's hold paths, and
their clock arrival at both corners was compared with the mean arrival of
the registers of their own clock. Each hold buffer was then traced to the
path it sits on.

Port registers against the mean
-------------------------------

Arrival of the first register behind each input, less the mean of its
clock, at FF after the tree. Slack is the group's worst hold slack at FF
after repair.

.. list-table::
   :header-rows: 1

   * - level
     - port group
     - registers
     - before (ps)
     - after (ps)
     - hold slack after (ps)
   * - top
     - ``rx_data``, ``rx_byte_en``, ``rx_addr``
     - 1,232
     - -6.4 to +2.5
     - -6.6 to +0.5
     - +16.3
   * - top
     - ``rx_valid``, ``rx_conn``, ``rx_epoch``
     - 25
     - -8.8 to +5.9
     - -4.8 to +4.3
     - +19.1
   * - top
     - ``m_axi_awready``, ``m_axi_wready``
     - 27
     - -3.6 to +4.4
     - -2.8 to +6.7
     - +19.3
   * - top
     - ``ring_in_*``, ``ring_out_ready`` (``ring_clk``)
     - 72
     - -5.2 to +1.7
     - -4.4 to -1.3
     - +10.3
   * - top
     - ``scan_in[10]`` (``ring_clk``)
     - 1
     - -5.1
     - -1.4
     - +15.8
   * - top
     - ``scan_in[0]`` to ``[9]``, ``flush_req_*``, ``m_axi_b*``
     - partition pins
     - 
     - 
     - -3.9 (``m_axi_bid`` at the epoch pin)
   * - epoch
     - ``flush_req_*``, ``flush_ack_ready``
     - 29
     - -3.3 to +3.2
     - unchanged
     - +11.3
   * - epoch
     - ``m_axi_bid``, ``m_axi_bresp``, ``m_axi_bvalid``
     - 9
     - -0.7 to +0.5
     - unchanged
     - +7.3
   * - epoch
     - ``inc_*``, ``held_*``, ``issue_*``, ``error_clear_*``
     - 70
     - -3.2 to +2.1
     - unchanged
     - +6.2
   * - bank
     - ``wr_*``, ``cand_grant``, ``rel_*``, ``drain_epoch``, ``next_open``
     - 636
     - -7.1 to +1.8
     - unchanged
     - +3.3

Every level's port registers were already within 9 ps of the mean at the
clock tree stage, the gated rx entries included. The 60 ps is the hold
window of a top input, not an offset of its register. An input budget is
timed from a reference register near the mean, whose clock path is taken
early (0.95) for hold, while the capturing register's path is taken late
(1.05), and the timer gives no common-path credit between the two. The path
from ``rx_data[5]`` at FF shows it::

    331.43 ^ u_regs.u_errors.high_q[10]$_DFFE_PP_/CLK           reference, early
    380.44 ^ u_ingress.u_skid.g_entry[0].data[5]$_DFFE_PP_/CLK   capture, late
      5.00   clock uncertainty
      6.14   library hold time
    391.58   data required time

The data must take 60 ps, and the port buffer and the enable mux give 32 ps.
About 36 ps of the window is derate on the 360 ps of latency at FF (60 ps
at SS), whatever the register's own arrival. The partitions' trees are 100
ps (epoch) and 145 ps (bank) at FF, so their windows are much narrower.

The flush and B ports are wired straight to the epoch partition's pins, and
the top keeps those wires free of hold buffers. Their hold at the pin is
-3.9 ps at the tree stage and -1.9 ps at global route, which is the top's
worst hold. Inside the partition, their port registers are within 3.3 ps of
its mean.

Where the top's hold buffers go
-------------------------------

.. list-table::
   :header-rows: 1

   * - path
     - before, tree
     - after, tree
     - after, global route
   * - ``rx_*`` inputs to the skid entries
     - 2,696
     - 2,091
     - 2,209
   * - scan shift hops in the send queue and ``candidate_q``
     - 2,412
     - 2,640
     - 4,677
   * - scan shift hops in the skid entries
     - 478
     - 21
     - 41
   * - bank outputs to the top's registers
     - 136
     - 0
     - 1,220
   * - other paths
     - 53
     - 304
     - 363
   * - total
     - 5,775
     - 5,056
     - 8,510

Before the change, 605 rx inputs took mostly four or five buffers each.
After it, 586 take two to five. The enable mux puts 14 ps of its own into
each input's path at FF, which is worth about one buffer.

The largest group is scan shift paths, where one flop's output drives the
next flop's scan input with no logic between. The chains are stitched by
place alone, and in the send queue the bits of the entries of different
gates lie side by side, so nearly every hop crosses from one gated branch
to another. Each gated branch is balanced apart, and on the hop we read,
the two flops were 25 ps apart before derates. Of the 4,718 hold buffers on
scan hops at global route, 4,119 sit on hops between two gates, 437 between
a gated and an ungated flop, 150 between ungated flops and 13 inside one
gate.

Change
------

The entries of both skid buffers (rx and the ring input) load under an
enable mux on the ungated clock, as the epoch partition's skid already
does. Their two clock gates and gated branches leave the tree, and with
them the entries' cross-gate scan hops (commits 11ae4b2 and a406622).

The function is unchanged. The netlist of the gated design proves equal to
the new RTL with ``scan_en`` held at 0 (``make equiv-pwc EQUIV_NETLIST=``
that netlist), and so does the new netlist. All twelve bench runs pass with
the same figures as before (ingress 63.87 GB/s, 11,295 cycles in the
workload).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesized standard cells
     - 16,877
     - 19,563
   * - synthesized area (um2)
     - 3,491
     - 3,686
   * - hold buffers, clock tree
     - 5,775 (459.8 um2, 7.44%)
     - 5,056 (391.9 um2, 6.20%)
   * - hold buffers, global route
     - 12,295 (1,028.3 um2, 13.8%)
     - 8,510 (718.2 um2, 10.01%)
   * - setup WNS at SS, clock tree / global route (ps)
     - +11.9 / -12.5
     - +19.0 / +5.2
   * - hold WNS, clock tree / global route (ps)
     - -6.7 / -5.7
     - -5.9 / -1.9
   * - mean clock arrival of the core registers, SS / FF (ps)
     - 640.4 / 383.7
     - 603.2 / 356.6

The enable mux costs two cells a bit (an AO32 and an inverter, since the
flops give QN), so synthesis grows by 2,686 cells and 195 um2. The new
netlist also places and builds its tree differently, so not all of the drop
at global route comes from the change. The top still misses the cap there
by 0.01 point.

Placed cells by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - before, tree
     - after, tree
     - after, global route
   * - logic (synthesized cells, and cells that repair rebuilt)
     - 16,570
     - 19,232
     - 19,232
   * - timing repair buffers
     - 16,266
     - 16,488
     - 22,938
   * - clock tree
     - 687
     - 579
     - 579
   * - hold buffers
     - 5,775
     - 5,056
     - 8,510
   * - port buffers
     - 814
     - 1,102
     - 1,102
   * - scan enable buffers
     - 557
     - 557
     - 557
   * - total, without 3,791 taps
     - 40,669
     - 43,014
     - 52,918

The port buffers grow by 288 because the rx inputs now drive a mux rather
than a flop.

Scan chains ordered by clock gate
---------------------------------

To size the scan hops, we ran the top from global placement to global
route with one change to the chain stitching: within each band of the
serpentine, flops are sorted by the net on their clock pin and then by x,
so that a chain crosses from one gate to the next once a band. This was a
trial outside the repository.

.. list-table::
   :header-rows: 1

   * - figure
     - committed
     - chains by gate
   * - hold buffers, clock tree
     - 5,056 (6.20%)
     - 3,155 (4.11%)
   * - hold buffers, global route
     - 8,510 (10.01%)
     - 7,408 (8.81%)
   * - scan hop buffers, global route
     - 4,718
     - 247
   * - bank output buffers, global route
     - 1,220
     - 4,085
   * - setup / hold WNS, global route (ps)
     - +5.2 / -1.9
     - +21.2 / +7.4
   * - tightest global routing area
     - 114%
     - 118%

The bank outputs' buffers sit mostly on ``cand_data`` and ``cand_strb`` of
``u_bank1`` and ``u_bank3``. At FF, the path from ``u_bank1/cand_data[100]``
meets hold by 61 ps with its three buffers. They are the repair's reserve,
described below.

Hold repair beyond the margin
-----------------------------

Hold repair keeps slack in hand at ends that already meet its margin, and
most of the top's hold buffers are that reserve. At global route the repair
found 109 ends under the margin on the trial with chains by gate and added
3,966 buffers. The path from ``u_bank1/cand_data[100]`` had +24.8 ps at FF
before that repair and +57.7 ps after it. The repair can instead pad only
the ends under the margin. We ran the top from placement with that setting
on the hold repairs at the clock tree and global route, at the present
margin of 5 ps and at 10 ps, which holds B0's 5 ps more.

.. list-table::
   :header-rows: 1

   * - chains
     - hold repair
     - clock tree
     - global route
     - setup / hold WNS at global route (ps)
   * - by place
     - margin 5, as committed
     - 5,056 (6.20%)
     - 8,510 (10.01%)
     - +5.2 / -1.9
   * - by place
     - margin 5, to the margin only
     - 3,602 (4.60%)
     - 3,939 (4.63%)
     - +56.1 / -4.8
   * - by place
     - margin 10, to the margin only
     - 4,960 (6.10%)
     - 5,391 (6.19%)
     - +10.1 / -5.4
   * - by gate
     - margin 5, as committed
     - 3,155 (4.11%)
     - 7,408 (8.81%)
     - +21.2 / +7.4
   * - by gate
     - margin 5, to the margin only
     - 2,512 (3.37%)
     - 3,007 (3.65%)
     - +43.8 / -1.0
   * - by gate
     - margin 10, to the margin only
     - 2,883 (3.81%)
     - 3,351 (4.12%)
     - +30.6 / +3.9

The hold misses left at global route are the flush and B wires at the
epoch partition's pins, which the top does not buffer.

We routed the third row (chains by place, margin 10, to the margin only)
to the end, with the routed repair padding to the margin only as well.
The routed repair then found 5 ends under the margin and added no buffer.
The routed top has 5,391 hold buffers (6.19% of 6,748.4 um2), setup +38.3
ps and hold 0.0 ps at the epoch pins. With the routed repair left as it is,
the same layout took 1,955 more buffers on those 5 ends (7,346, 8.45%).

B0 trial
--------

On each database, the hold uncertainty was set to 10 ps and hold repair
run again at a margin of 5 ps, padding to the margin only, as an ECO would.

.. list-table::
   :header-rows: 1

   * - database
     - hold buffers added
     - cells touched
     - hold share after
   * - top, committed, clock tree
     - 62
     - 0.1%
     - 6.3%
   * - top, committed, global route
     - 6
     - 0.0%
     - 10.0%
   * - top, chains by place, margin 10, to the margin only, global route
     - 63
     - 0.1%
     - 6.3%
   * - top, chains by place, margin 5, to the margin only, global route
     - 1,245
     - 2.4%
     - 5.9%
   * - top, chains by gate, committed repair, global route
     - 1
     - 0.0%
     - 8.8%
   * - bank, global route
     - 37
     - 0.1%
     - about 5%
   * - epoch, global route
     - 1
     - 0.0%
     - under 1%

Hold WNS stays at -8.4 to -8.9 ps on the top, on the epoch pins. The same
trial with the repair's reserve pads the whole design again (3,299
buffers on the committed top at global route, 5.8% of its cells), so an ECO
must run with it. The committed top fits B0 in cells touched, but its share
is over the cap before B0 starts. A margin of 10 ps with padding to the
margin alone leaves B0 almost nothing to do.

Clock latency of the top
------------------------

Along the tree at SS, late, to the register ``u_ingress.wr_valid[0]``:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - time (ps)
   * - root trunk from the south-edge pin (``clkbuf_0`` to ``clkbuf_4``)
     - 5 BUFx12f
     - 216
   * - branch levels 5 to 8
     - 4
     - 184
   * - levels 9 to 11, partly padding (BUFx4 into 1 to 4 fF)
     - 3
     - 135
   * - last branch and leaf
     - 2
     - 112
   * - total at the register pin
     -
     - 653

The partition pins are reached in nine levels, at 357 ps early and 396 ps
late, and the bank's own tree adds 245 ps (260 ps at its tree stage). The
tree balances the top's registers to the banks' registers, and the padding
in levels 9 to 11 waits for them. Built with the partitions' insertion
delays ignored, the same tree gives a mean of 505 ps instead of 590 ps, so
about 85 ps of the top's latency is the banks'. A clock gate adds 22 ps and
a branch of three levels (126 ps) after nine ungated levels. The trunk's
levels drive 11 to 15 fF each, nearly all wire.

Derate on a path between a top and a partition register falls on the part
of the two clock paths after they split. The first six levels (about 300 ps
at SS) are common and their pessimism is credited back, so about 325 ps on
each side is derated, 16 ps each way rather than 29.

What would shorten it:

- A branch of its own from the root to the five partition clock pins, of
  two or three large buffers on the upper layers, would bring the pins to
  about 150 ps and the top's registers about 200 ps earlier, and would
  remove the padding.
- The clock pin at the middle of the south edge, under the trunk, saves the
  first level or two.
- The bank's tree (245 ps for 10,484 registers in 146 x 73 um) is the
  floor for the top. Every 10 ps taken from it comes off the top too.

Every 100 ps of latency is 10 ps of hold window on every top input and
every top to partition path.

Tree settings tried
-------------------

Each on the new netlist, at the clock tree stage.

.. list-table::
   :header-rows: 1

   * - setting
     - mean at SS (ps)
     - hold buffers, tree
     - hold buffers, global route
   * - as committed
     - 589.6
     - 5,056
     - 8,510
   * - ``-distance_between_buffers 150``
     - 589.6
     - 5,056 (same tree)
     - 
   * - ``-max_skew 15``
     - 589.6
     - 5,056 (same tree)
     - 
   * - BUFx24 root and tree cells
     - 645.5
     - 5,573
     - 
   * - ``-sink_clustering_max_diameter 60``
     - 653.3
     - 4,247
     - 10,268
   * - ``-sink_clustering_max_diameter 80``
     - 740.0
     - 4,895
     - 
   * - rx entries 20 ps early (pin latency built as skew)
     - 
     - 6,737
     - 

None was kept. Fewer buffers at the tree stage did not carry to global
route, and every other setting made the tree later. Clocking the rx entries
early moved their hold onto the paths behind them and deepened the tree to
18 levels.

Not done or not checked
-----------------------

- Only the trial with chains by place, a 10 ps margin and padding to the
  margin alone was routed, and none of the trials went through sign-off's
  own timing or the scan simulations.
- The committed layout flow still misses the cap at global route (10.01%).
  What brings it under is in files that we do not own: the hold repairs'
  settings at the clock tree, global route and routed repair, and the chain
  stitching.
- The hold misses at the epoch pins (-1.9 ps at global route, -8.4 ps at
  B0) are left to the epoch partition's budget (finding L2).
- No direct branch to the partition pins was built.
- The partitions were not rebuilt. Their port registers need no change.
