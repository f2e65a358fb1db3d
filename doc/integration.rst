=============================
Guanaco-PWC integration notes
=============================

The PWC is delivered as one hard block, ``pwc``, closed in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). Inside it are four copies of the bank partition
``pwc_bank`` and one epoch partition ``pwc_epoch``, each hardened and signed
off on its own. Two revisions are delivered from the same floorplan, pins,
macros and clock tree. A0 meets the base hold and transition targets, and B0
is an ECO of A0 for the tighter ones. The block has one supply (VDD, VSS)
and no power domains. Its ports, protocols and register map are specified in the
Guanaco-PWC interface specification.

The figures below were read from the routed layouts of one build of commit
9fb79e9 (``make signoff`` from an empty build folder), in which every level
was laid out from the RTL of that commit, the bank's layout equal to the
release's, and from their B0 ECO (record "Write hold after a covered
write").
Each table names the report it came from, as a path in the build folder
(``build/LEVEL`` for A0, ``build/b0/LEVEL`` for B0). Slack and static
drop figures rest on the register files' typical-only Liberty view, derated by
10% for timing, and are estimates.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - pin (south edge)
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - x = 412.1 um, M5, in the south-east corner
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - x = 372.2 um, M7, beside the ring ports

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

Clock latency
-------------

The top's tree drives the five partition clock pins early, so that each
partition's own tree brings its registers close to the top's. The rising edge was
timed at each partition pin on the top's final database and its
extraction (``build/pwc/final.odb``, ``build/pwc/final/final.spef``, A0
functional constraints), early and late with the 5% derates. The partitions'
insertion delay is the mean arrival at their registers from their own clock
pin (``build/LEVEL/reports/final_clock.rpt``).

.. list-table:: ``core_clk`` arrival in ps
   :header-rows: 1

   * - point
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``u_bank0/core_clk``
     - 264.2
     - 309.3
     - 163.0
     - 192.9
   * - ``u_bank1/core_clk``
     - 257.0
     - 300.2
     - 154.2
     - 181.3
   * - ``u_bank2/core_clk``
     - 264.3
     - 309.6
     - 163.4
     - 193.5
   * - ``u_bank3/core_clk``
     - 256.9
     - 300.2
     - 154.2
     - 181.4
   * - ``u_epoch/core_clk``
     - 342.8
     - 399.7
     - 205.5
     - 241.3
   * - top's own ``core_clk`` registers, mean of early and late (8,812)
     - 530.7
     -
     - 306.8
     -

.. list-table:: Partition insertion delay and balance against the top, in ps
   :header-rows: 1

   * - partition
     - insertion, SS
     - insertion, FF
     - registers after the top's mean, SS
     - registers after the top's mean, FF
   * - ``pwc_bank`` (10,484 registers)
     - 279.9
     - 153.7
     - +27.8 to +36.2
     - +14.7 to +25.4
   * - ``pwc_epoch`` (3,213 registers)
     - 165.9
     - 92.1
     - +6.5
     - +8.7

The last two columns are the mean of the pin's early and late arrival plus
the insertion delay, less the top's mean. ``ring_clk`` clocks only the top's
245 ring node registers, whose arrivals lie at 103.2 to 105.8 ps at SS and
55.9 to 59.1 ps at FF. The chip's tree sees the top's Liberty view, whose
arcs include this latency. These arrivals were read by ``make
integration-figures`` on the top's final database and the router's
extraction (``build/pwc/final.odb`` and ``build/pwc/final/final.spef``) with
the A0 functional constraints and the partitions' Liberty views of each
corner, one corner to a session; the top's mean is the one that its port
budgets count from (section Port budgets). The B0 database, read the same
way with the B0 constraints and the partitions' B0 views, gives the same
arrivals to the digit.

Resets
======

* ``core_rst_n`` (south edge, x = 366.4 um) and ``ring_rst_n`` (x = 383.8 um)
  are active low and asynchronous at the pins. Each is synchronized in its own
  domain by two flops, so it takes effect two clock edges later. Hold each low
  for at least 3 cycles of its clock, with the clock running. Assert both at
  power-up.
* Each reset pin reaches only the first flop of its synchronizer and is
  bounded to one core period. The partitions take the synchronized core reset
  on their ``core_rst_n`` pin within the spine budget below.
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

Port budgets
============

Budgets count from the mean clock arrival at the port registers of the
port's clock. Every functional top port has a port buffer and a register next
to its pin, except ``flush_*`` and ``m_axi_b*``, whose port buffer and routed
wire lead to the epoch partition's port registers. Drivers are modelled as
``BUFx4_ASAP7_75t_L`` and loads as 5 fF. Pin spans were read from
``build/pwc/final/final.def`` and are the same in B0.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge, span (um), layers
     - outside budget
   * - ``rx_``
     - 634
     - west, y 89.7 to 177.3, M4 and M6
     - 400 ps, inputs and ``rx_ready``
   * - AW and W
     - 654
     - east, y 83.4 to 158.0, M4 and M6
     - 550 ps, outputs and both readies
   * - B
     - 11
     - east beside ``u_epoch``, y 138.4 to 179.3, M4 and M6
     - 500 ps on the inputs, 550 ps on ``m_axi_bready``
   * - flush
     - 25
     - north above ``u_epoch``, x 392.7 to 395.2, M5 and M7
     - 450 ps
   * - register ring
     - 68
     - south, x 371.0 to 384.4, M5 and M7
     - 5 ns of 10 ns
   * - scan
     - 23
     - south, see Scan
     - 500 ps in functional mode
   * - clocks and resets
     - 4
     - south, see Clocks and Resets
     -
   * - every data port in scan shift
     - 1,415
     -
     - 3 ns of 10 ns

Inside the block every spine port of a partition keeps 350 ps and gives
650 ps to the top's wire, and the scan ports of a partition take the top's
500 ps plus 100 ps. The epoch partition's flush and B budgets are the top's
plus an allowance for the top's port buffer and wire, derived from the top's
global route (run record Port buffers on the flush and B ports). The top's
part of each path, from the port to the partition pin or back, was timed
as for the clock latency above (``make integration-figures``):

.. list-table:: Epoch partition budgets on the flush and B ports, in ps
   :header-rows: 1

   * - ports
     - top budget
     - partition maximum, minimum
     - allowance
     - top's part at SS, late
     - top's part at FF, early
   * - ``flush_*`` inputs (12)
     - 450
     - 550, +15
     - 100
     - 35.2 to 114.4
     - 16.4 to 50.0
   * - ``flush_*`` outputs (13)
     - 450
     - 520, 0
     - 70
     - 44.4 to 77.5
     -
   * - ``m_axi_b*`` inputs (10)
     - 500
     - 630, +15
     - 130
     - 32.9 to 101.6
     - 15.5 to 47.1
   * - ``m_axi_bready``
     - 550
     - 610, 0
     - 60
     - 71.9
     -

The +15 ps minimum is the least delay of the top's ``BUFx4_ASAP7_75t_R``
port buffer at FF, and the top's part at FF is at least 15.5 ps
(``m_axi_bresp[0]``). Hold on these inputs in B0 counts on that delay, so the
port buffers are kept from resizing in the layout and in the ECO. The B
inputs stay within their allowance, with 28.4 ps left on the slowest
(``m_axi_bvalid``). Three flush inputs exceed theirs: ``flush_req_epoch[0]``
by 14.4 ps, ``flush_req_conn[7]`` by 0.6 ps and ``flush_req_valid`` by
0.1 ps. The outputs ``flush_req_ready``, ``flush_ack_valid`` and
``m_axi_bready`` pass an AND with the top's core reset flop after the
partition's port register (interface specification, section Resets), and
all three exceed their allowance: ``flush_ack_valid`` by 7.5 ps,
``flush_req_ready`` by 5.4 ps and ``m_axi_bready`` by 11.9 ps. The top's
sign-off times these paths whole, from the partition's Liberty view to the
port, and meets them, and so does flat timing of the whole block (record
"Write hold after a covered write"). On B0's top ``flush_req_valid`` takes
110.6 ps and ``flush_req_conn[7]`` 112.3 ps at SS (48.7 and 49.5 ps at FF),
read the same way; every other figure is A0's to 0.1 ps.

Scan
====

* The block has full scan with muxed scan flops. ``scan_en`` (south edge,
  x = 403.0 um) selects shift when 1 and must be 0 in functional use. In
  shift both clock ports run at 10 ns. Clock gates are transparent while
  ``scan_en`` is 1.
* There are 11 chains. Top chain 2k and 2k+1 run through chains 0 and 1 of
  ``u_bank<k>`` (k = 0 to 3), chains 8 and 9 through chains 0 and 1 of
  ``u_epoch``, and chain 10 holds the top's ``ring_clk`` flops. The top's own
  ``core_clk`` flops join chains 0 to 9 after the partition's part. No chain
  mixes the two clocks, and no chain ends on the first stage of a
  synchronizer.
* The kit's scan flop has only an inverted output, so a chain may invert.

.. list-table:: Chains of A0's top (commit 9fb79e9), from the chain trace that ``make scan-sim-pwc`` writes (``build/gls/pwc/scan/chains.txt``); pins from ``build/pwc/final/final.def``
   :header-rows: 1

   * - chain
     - partition part
     - top flops
     - length
     - scan_out
     - pins (x, um)
   * - 0
     - ``u_bank0`` chain 0, 5,242
     - 968
     - 6,210
     - true
     - in 177.8, out 178.0
   * - 1
     - ``u_bank0`` chain 1, 5,242
     - 650
     - 5,892
     - true
     - in 177.8, out 178.1
   * - 2
     - ``u_bank1`` chain 0, 5,242
     - 2,337
     - 7,579
     - inverted
     - in 358.8, out 359.1
   * - 3
     - ``u_bank1`` chain 1, 5,242
     - 2,144
     - 7,386
     - true
     - in 358.9, out 359.1
   * - 4
     - ``u_bank2`` chain 0, 5,242
     - 990
     - 6,232
     - true
     - in 177.9, out 178.1
   * - 5
     - ``u_bank2`` chain 1, 5,242
     - 820
     - 6,062
     - true
     - in 177.9, out 178.2
   * - 6
     - ``u_bank3`` chain 0, 5,242
     - 407
     - 5,649
     - inverted
     - in 358.9, out 359.1
   * - 7
     - ``u_bank3`` chain 1, 5,242
     - 48
     - 5,290
     - true
     - in 359.0, out 359.2
   * - 8
     - ``u_epoch`` chain 0, 1,606
     - 91
     - 1,697
     - inverted
     - in 362.9, out 404.9
   * - 9
     - ``u_epoch`` chain 1, 1,607
     - 357
     - 1,964
     - true
     - in 363.0, out 404.8
   * - 10
     - none
     - 245 (``ring_clk``)
     - 245
     - inverted
     - in 426.3, out 385.4

The longest chain takes 7,579 shift cycles, 75.8 us at 100 MHz. B0's ECO
adds buffers only and keeps these chains. In shift the
tester has 3 ns of the 10 ns cycle at every port. The whole
sign-off runs of A0 (``build/signoff/LEVEL/report.json``) give these shift
slacks; the bank's run is the release's layout, run again on this build:

.. list-table:: Shift mode slack (estimate)
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - ``pwc_bank``
     - +6.746 ns
     - +7.7 ps
   * - ``pwc_epoch``
     - +6.650 ns
     - +8.9 ps
   * - ``pwc``
     - +0.806 ns
     - +7.6 ps

The epoch partition's shift constraints keep a minimum input delay of 0 on the
B and flush ports, so its worst hold there leaves out the top port buffer's
15 ps; its hold repair times them so (``shift_hold_inputs``).

Power
=====

.. list-table:: Supply pins, from ``build/LEVEL/views/LEVEL.lef``
   :header-rows: 1

   * - level
     - layer
     - straps
   * - ``pwc``
     - M9, vertical
     - 20 VDD and 20 VSS, 1.6 um wide, each net every 21.6 um, over the full
       height
   * - ``pwc_bank``
     - M6, horizontal
     - 16 VDD and 17 VSS, 0.288 um wide, each net every 5.4 um, over the full
       width
   * - ``pwc_epoch``
     - M6, horizontal
     - 22 VDD and 23 VSS, 0.288 um wide, each net every 5.4 um, over the full
       width

The top's straps run on M5 to M9 (M7 straps of 0.544 um every 10.8 um, M8 and
M9 of 1.6 um every 21.6 um), and its M7 straps cross the partitions and meet
their M6 supply pins through vias. The chip's grid connects to the top's M9
straps.

The 3% static drop of each rail is shared as 1% inside a partition and 2% at
the top, because their drops add. At the TT supply of 0.7 V that is 7 mV and
14 mV. The sign-off takes the power of its workload run on the final
netlist, in which a bank's 13 register files draw 93.1 mW and the epoch
partition's five 37.6 mW from their typical-only Liberty, against the 21.2 mW
and 10 mW that the specification models for static drop.

.. list-table:: Static drop (estimate)
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - report
   * - ``pwc_bank``
     - 1%
     - 0.36%, 2.52 mV
     - 0.45%, 3.14 mV
     - ``build/signoff/pwc_bank/report.json``, PASS
   * - ``pwc_epoch``
     - 1%
     - 0.62%, 4.34 mV
     - 0.38%
     - ``build/signoff/pwc_epoch/report.json``, PASS
   * - ``pwc``
     - 2%
     - 0.92%, 6.47 mV
     - 0.70%
     - ``build/signoff/pwc/report.json``, PASS
   * - sum of the top and the worst partition
     - 3%
     - 1.54%
     - 1.15%
     - ``make check-targets-pwc``, PASS

The figures are those of A0's whole runs on this build (the bank's layout
is the release's), at 504 mW for the whole block; B0's runs give the same
drops to the digit shown. The top's analysis takes each partition's power from the
partition's own run and draws it at the middle of each of the partition's
supply pin shapes. The partitions' abstracts therefore give each M6 strap
as abutting pieces of 10 to 11 um (about the top's M7 pitch), so that the current
leaves the top's grid at each crossing of the top's straps, as the
partition's cells draw it along the strap. The union of the pieces is the
strap as drawn, and the partitions' layouts and GDS hold whole straps. With
one shape a strap the top's figure was 5.17% (run record Partition supply
straps as pieces in their abstracts). A chip tool that reads the LEF sees
the pieces as one pin.

Outlines and keep-outs
======================

.. list-table:: From ``build/pwc/final/final.def`` and the views' LEF
   :header-rows: 1

   * - level
     - outline (um)
     - placed at (um), orientation
     - pins
   * - ``pwc``
     - 427.248 x 267.030, 114,088 um2
     -
     - all four edges, M4 and M6 on west and east, M5 and M7 on north and
       south
   * - ``pwc_bank``
     - 176.688 x 88.560, 15,647 um2
     - ``u_bank0`` (0, 0) R0, ``u_bank1`` (181.008, 0) R0, ``u_bank2``
       (0, 178.470) MX, ``u_bank3`` (181.008, 178.470) MX
     - 1,284 signal pins on the spine edge, M5
   * - ``pwc_epoch``
     - 60.912 x 122.040, 7,434 um2
     - ``u_epoch`` (362.016, 137.664) R0
     - flush on the north edge, B on the east edge, the rest on the south
       edge

* Each level's LEF obstructs every routing layer it uses over its whole
  outline: M1 to M6 for the partitions, M1 to M9 for the top. The chip
  routes around the block.
* The banks abut the west edge, the south banks the south edge and the north
  banks the north edge. The plain channels between partitions are 4.32 um
  wide and hold no rows, and the spine between the bank rows is 89.9 um.
* The epoch partition stands 7.326 um below the north edge and 4.320 um in
  from the east edge, which leaves about 2.2 um of rows on each side for the
  flush and B port buffers.
* At the top, rows keep 2.16 um from a partition's east and west edges and
  5 um from its north and south edges. Inside a partition, rows keep 1 um from
  each register file, and the register files stand along the edge away from
  the spine (nine 128x64 and four 32x46 in a bank, five 128x64 in the epoch
  partition).

Hand-off views
==============

``make handoff`` copies each level's views of both revisions, after their
sign-off runs: A0's into ``build/handoff/LEVEL`` (``make handoff-a0``) and
B0's into ``build/handoff/b0/LEVEL`` with the ECO scripts that made them
(``make handoff-b0``).

.. list-table::
   :header-rows: 1

   * - view
     - A0, in ``build/handoff/LEVEL``
     - B0, in ``build/handoff/b0/LEVEL``
   * - GDS
     - ``LEVEL.gds``
     - ``LEVEL.gds``
   * - LEF
     - ``LEVEL.lef``
     - ``LEVEL.lef``, the same file as A0's
   * - Liberty, one per corner, each written alone
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist
     - ``LEVEL.v``
     - ``LEVEL.v``
   * - SPEF, the sign-off's extraction, one for every corner
     - ``LEVEL.spef``
     - ``LEVEL.spef``
   * - SDC, one per mode and corner, standing alone (MODE is ``func`` or
       ``shift``, CORNER ``slow``, ``typical`` or ``fast``)
     - ``LEVEL_MODE_CORNER.sdc``
     - ``LEVEL_MODE_CORNER_b0.sdc``
   * - ECO scripts
     -
     - ``LEVEL.tcl`` and ``round.tcl``

* The kit has one set of extraction rules, so one SPEF serves the slow,
  typical and fast corners. It is the sign-off run's own extraction
  (``build/signoff/CONFIGURATION/parasitics/SS.spef``): the router's, which
  the flow writes as ``final/final.spef``, carries 6 to 8% more wire load,
  and timed with it a bank's setup read 8.9 ps below the sign-off's.
* The Liberty views are written from the functional SDC without its driving
  cells, one corner to a session, so that the top sees each corner's own
  clock-to-output. B0's are written from B0's SDC.
* The SDCs are written from each routed level with the sign-off's
  extraction and source nothing. Each port budget counts from its clock's
  arrival at one named register (``-reference_pin``), the one nearest the
  mean clock arrival of the level's own registers at the file's corner, as
  the sign-off resolves its budgets one corner at a time: time each corner
  with its own file. The files give their units (ps, fF) and set every
  clock propagated. The
  committed constraint files under ``constraints/``, from which they are
  written, source the sign-off command's SDC procedures and are not part of
  the hand-off.
* ``make handoff-timing-STEPPING`` times every level, mode and corner in
  OpenSTA from the hand-off folder and the kit's Liberty alone, the top
  through its partitions' hand-off LEF and Liberty, and compares the worst
  setup and hold slack with the sign-off's figures, within 2% or 1 ps,
  whichever is larger.
* OpenSTA disables a clock gate's clock arc when case analysis holds its
  test enable at 1, as the shift constraints do through ``scan_en``, and
  then leaves the registers behind the gate unclocked. A timer of that kind
  must hold the gates' ``SE`` pins at 0 in shift mode, as the read back does.
* The B0 layouts sit beside A0's in the same build and need A0's routed
  databases first.

B0
==

B0 is a script on each level's frozen A0 routed database. It reads the B0
constraints, locks every A0 cell where it stands, and adds buffers for slew
and hold. The floorplan, pins, macros and clock tree are untouched. Every
level's LEF is identical to A0's, the partitions stand where they stood, and
the clock arrivals above differ by at most 0.01 ps. The partitions were
repaired first and the top on their B0 views.

.. list-table:: A0 and B0 under their own constraints, by the router's final reports (``reports/final_timing.rpt``, ``eco_figures.rpt``, ``eco_cells.rpt`` and ``logs/eco.log``)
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
   * - setup WNS at SS (ps, estimate)
     - +26.3
     - +26.2
     - +17.4
     - +17.4
     - +22.9
     - +22.9
   * - hold WNS (ps, estimate)
     - +7.8
     - +5.1
     - +9.5
     - +5.8
     - +6.8
     - +1.8
   * - worst transition (ps)
     - 119.9
     - 94.5
     - 109.5
     - 94.9
     - 94.5
     - 94.7
   * - pins over their B0 transition limit
     - 51
     - 0
     - 50
     - 0
     - 92
     - 0
   * - cells added for slew / hold
     -
     - 6 / 55
     -
     - 10 / 4
     -
     - 39 / 1
   * - cells resized or moved
     -
     - 0
     -
     - 0
     -
     - 0
   * - share of the A0 cells touched (limit 3%)
     -
     - 0.15%
     -
     - 0.06%
     -
     - 0.09%
   * - hold buffers, share of cell area
     - 4,465, 5.0%
     - 4,520, 5.1%
     - 120, 0.3%
     - 124, 0.3%
     - 6,738, 7.9%
     - 6,739, 7.9%

The transitions and misses of A0 were read under the B0 constraints
(``eco/figures.tcl`` on A0's routed database, ``make eco-figures-LEVEL``);
a pin's limit is 100 ps or its cell's own, where lower. The bank's 55 hold
buffers mend scan shift hops into the input queue (the worst end was
``u_input_queue.g_slot[1].data[339]``'s scan input), which the 10 ps hold
uncertainty of B0 brings under zero. The epoch partition's round adds 10
slew and 4 hold buffers, and the top's 39 slew buffers and one hold buffer.

Open items
==========

* The top's part of six epoch partition ports exceeds the allowance of the
  partition's budget: ``flush_req_epoch[0]`` by 14.4 ps, ``m_axi_bready`` by
  11.9 ps, ``flush_ack_valid`` by 7.5 ps, ``flush_req_ready`` by 5.4 ps,
  ``flush_req_conn[7]`` by 0.6 ps and ``flush_req_valid`` by 0.1 ps (section
  Port budgets). The top's sign-off and flat timing meet these paths whole.
  In the layout before commit 9fb79e9 only ``m_axi_bready`` exceeded its
  allowance, by 4.6 ps; the top's port buffers were placed anew with the
  rest of the top.
* The top places 6,738 hold buffers, 7.9% of its cell area against the 10%
  limit (4.1% in release 1.0, 9.8% in the layout before commit 9fb79e9).
  ``python3 scripts/hold_sources.py build/pwc/final/final.v`` puts 2,309 of
  them behind the ``rx_*`` input ports and 432 on the banks' ``cand_*``
  outputs; most of the rest start at the top's own scan flops. The banks'
  registers are now clocked 14.7 to 25.4 ps after the top's mean at FF
  (section Clock latency).
* Flat timing times the ports against the mean clock arrival of the top's own
  registers, as the top's sign-off does. Against the mean of every register
  of the hierarchy the top's inputs read about 15 ps tighter at SS.
