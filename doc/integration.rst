=============================
Guanaco-PWC integration notes
=============================

The PWC is delivered as one hard block, ``pwc``, closed in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). Inside it are four copies of the bank partition
``pwc_bank`` and one epoch partition ``pwc_epoch``, each hardened and signed
off on its own. Two revisions are delivered from the same floorplan, pins and
clock tree. A0 meets the base hold and transition targets, and B0 is an ECO of
A0 for the tighter ones. The block has one supply (VDD, VSS) and no power
domains. Its ports, protocols and register map are specified in the
Guanaco-PWC interface specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - pin
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - south edge, at the channel between ``u_bank0`` and ``u_bank1``
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - south edge, east of ``u_bank1``

* Every register is clocked on the rising edge. No clock is divided,
  generated or sent out by the block.
* The block is closed with 30 ps of setup uncertainty, 5 ps of hold
  uncertainty (10 ps in B0) and a maximum transition of 130 ps (100 ps in B0).
  The chip's clocks must stay within these.
* The two clocks meet only in the ring node, through two-flop synchronizers.
  They may be treated as asynchronous at the chip level.
* In functional use ``core_clk`` must run at least 2.5 times as fast as
  ``ring_clk``, so that five ``core_clk`` periods fit in two ``ring_clk``
  periods. After a register request that a core reset dropped, the ring node
  waits 3 ``ring_clk`` cycles and then for a low acknowledge before it raises
  the next request, and that wait is safe only under this ratio. At 1.0 GHz
  and 100 MHz the ratio is 10.

Resets
======

* ``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
  pins. Each is synchronized in its own domain by two flops, so it takes effect
  two clock edges later. Hold each low for at least 3 cycles of its clock, with
  the clock running. Assert both at power-up.
* ``core_rst_n`` is also the reset of the AXI link. The host interface's AXI
  slave port must be reset with it, so that no B response is owed across a
  core reset. The block frees all its AXI IDs in a core reset, and a B
  returned afterwards for a line sent before would be taken for a new line.
* ``ring_rst_n`` must reset every node of the ring together. The node pairs
  header and data words from its reset, so a node reset alone while a packet
  passes would take that packet's data word for a header.
* A core reset empties the cache and the ring keeps running. A ring reset
  leaves the cache running. After a core reset ``rx_ready`` and
  ``flush_req_ready`` rise within 140 cycles, once the count macros are
  zeroed. The Guanaco-PWC interface specification, section Resets, gives the
  details.

AXI link
========

* ``m_axi_awcache = 4'b0010`` marks every write non-bufferable, so the B
  response must come from the persistent endpoint and not from a buffer in
  the interconnect. The flush guarantee rests on this.
* AXI4 signals that the block does not have are tied at the slave:
  ``awlock``, ``awqos`` and ``awregion`` to 0, and any user signals unused.
* The block uses 128 IDs (``m_axi_awid[6:0]``) and has at most 128 lines
  outstanding. Full rate holds for a B latency of up to 120 cycles, from the
  W handshake to the B handshake.
* Lines of an epoch are sent only after every B of older epochs, so each
  change of the oldest epoch leaves AXI idle for the B latency plus about 10
  cycles. Traffic with short epochs runs well below full rate, and the more
  so the longer the B latency.
* Every line is one 64-byte beat. AW and W may be accepted in either order,
  and neither channel runs more than two lines ahead of the other. A slave
  that takes W ahead of AW therefore holds at most two W beats without their
  AW.

Port budgets and edges
======================

Budgets count from the mean clock arrival at the port registers. Each top
port has a register next to its pin, except ``flush_*`` and ``m_axi_b*``,
which are wired through to the epoch partition's port registers at the
abutted north and east edges. Drivers are modelled as ``BUFx4_ASAP7_75t_L``
and loads as 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - outside budget
   * - ``rx_``
     - west, at the spine
     - 634
     - 400 ps, inputs and ``rx_ready``
   * - AW and W
     - east, below the epoch partition
     - 654
     - 550 ps, outputs and both readies
   * - B
     - east, beside the epoch partition
     - 11
     - 500 ps on the inputs, 550 ps on ``m_axi_bready``
   * - flush
     - north, above the epoch partition
     - 25
     - 450 ps
   * - register ring
     - south
     - 68
     - 5 ns of 10 ns
   * - clocks, resets, scan
     - south
     - 27
     - scan ports 500 ps in functional mode
   * - every port in scan shift
     - 
     - 
     - 3 ns of 10 ns

The reset pins reach only the first flop of their synchronizer and are bounded
to one core period.

Scan
====

* The block has full scan with muxed scan flops. ``scan_en`` selects shift
  when 1 and must be 0 in functional use. In shift both clock ports run at
  10 ns. Clock gates are transparent while ``scan_en`` is 1.
* There are 11 chains. Top chains 2k and 2k+1 run through chains 0 and 1 of
  ``u_bank<k>`` (k = 0 to 3), chains 8 and 9 through chains 0 and 1 of
  ``u_epoch``, and chain 10 holds the top's ``ring_clk`` flops. The top's own
  ``core_clk`` flops join chains 0 to 9. No chain mixes the two clocks, and no
  chain ends on the first stage of a synchronizer.
* The kit's scan flop has only an inverted output, so a chain may invert. The
  stitched netlist of each level gives the length and the parity of its
  chains.

Partitions
==========

.. list-table::
   :header-rows: 1

   * - partition
     - instances
     - orientation
     - outline (estimate)
     - macros
   * - ``pwc_bank``
     - ``u_bank0`` south-west, ``u_bank1`` south-east, ``u_bank2``
       north-west, ``u_bank3`` north-east
     - R0 in the south row, MX in the north row
     - 146 x 73 um
     - 4 ``fakeregfile_32x46``, 9 ``fakeregfile_128x64``
   * - ``pwc_epoch``
     - ``u_epoch``, north-east corner
     - R0
     - 60 x 120 um
     - 5 ``fakeregfile_128x64``

* Each partition is a hardened block with its own SDC per mode, its own
  sign-off configuration with the same limits as the top, and its own LEF,
  Liberty and GDS. The top is timed on the partitions' Liberty views, and a
  flat timing run across the hierarchy checks the spine paths between them.
* Every partition port has a register next to its pin. A spine port keeps
  350 ps inside the partition and gives 650 ps to the top. The epoch
  partition's flush and B ports take the top's budget plus 50 ps for the top's
  wire to the abutted edge.
* Partitions route M1 to M6, with pins on M4 to M6 and their power grid up to
  M6. The top routes M1 to M7, its grid is on M8 and M9, and it joins the
  partitions' M6 straps through M7.
* The 3% static IR limit is shared as 1% inside a partition and 2% at the
  top. Each 128x64 macro is modelled at 2 mW and each 32x46 macro at 0.8 mW.
* All copies of the bank are tested where they stand, in the top's testbench.

Hand-off views
==============

``make views`` builds the hand-off set of every level from its routed
database. The B0 views are built the same way from the ECO result of each
level.

.. list-table::
   :header-rows: 1

   * - view
     - file, for LEVEL in ``pwc_bank``, ``pwc_epoch``, ``pwc``
   * - GDS
     - ``build/LEVEL/final/final.gds``
   * - LEF
     - ``build/LEVEL/views/LEVEL.lef``
   * - Liberty, one per corner, each written alone
     - ``build/LEVEL/views/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist
     - ``build/LEVEL/final/final.v``
   * - SPEF, one per corner
     - ``build/LEVEL/final/LEVEL_slow.spef``, ``_typical.spef``,
       ``_fast.spef``
   * - SDC, one per mode
     - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``

The Liberty views are written from an SDC without the input driving cells,
one corner to a session, so that the top sees each corner's own
clock-to-output.

Estimates
=========

Synthesis has replaced the planned cell counts with measured ones, which the
Guanaco-PWC design plan gives with their runs in section Cell counts. Until
placement, these figures in the plan remain estimates, and the run records
replace them:

* the partition outlines, which were derived from the planned counts
* the top outline (368 x 230 um) and the spine height
* every timing figure that rests on the macros' typical-only Liberty view,
  derated by 10%, including the W2 and count update cycles
* the split of each port budget between a partition and the top
* the IR figures, which use the modelled macro power
* the rates at a 120-cycle B latency, which depend on the workload's traffic
