Port registers and the top's hold buffers
=========================================

The top's hold buffers took 14.8% of its cell area at sign-off (13,360
buffers), against the 10% cap. Finding L1 of the later review put this on
the rx skid registers, which sat behind clock gates and were read as being
clocked about 60 ps after the mean arrival at FF.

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
     - 4,677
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
meets hold by 61 ps with its three buffers, and by about 14 ps without
them, so global route's repair saw these paths differently from the report
that follows it. We did not find why.

B0 trial
--------

On each database, the hold uncertainty was set to 10 ps and hold repair run
again at the same margin.

.. list-table::
   :header-rows: 1

   * - database
     - hold buffers added
     - cells touched
     - hold share after
     - hold WNS after (ps)
   * - top, committed, clock tree
     - 1,167
     - 2.5%
     - 7.8%
     - -8.9
   * - top, committed, global route
     - 3,299
     - 5.8%
     - 13.3%
     - -8.4
   * - top, chains by gate, global route
     - 342
     - 0.6%
     - 9.2%
     - +3.1
   * - bank, global route
     - 765
     - 1.7%
     - about 6%
     - +5.0
   * - epoch, global route
     - 97
     - 0.4%
     - under 1%
     - +8.0

With the committed chains, the top's ECO would break both the cap and the
3% limit on cells touched, because most scan hops sit just above the
margin. With chains ordered by gate, it fits both. The partitions have room
(bank 6.13% and epoch 0.60% on their routed layouts).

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

- The top was not routed. The share is judged at global route, and the
  routed repair added about 1,000 buffers on the last whole run.
- The top still misses the cap at global route (10.01%), and B0 does not
  fit. Chains ordered by clock gate bring it to 8.81%, with B0 at 9.2%, but
  that change is to the chain stitching, which we do not own, and it was
  tried on the top alone, not on the partitions or through scan simulation.
- The over-repair of the bank outputs at global route is not explained.
- No direct branch to the partition pins was built.
- The partitions were not rebuilt. Their port registers need no change.
