Revision B2
===========

B2 is B1 with two functional faults mended that A0, B0, B1 and C0 share.
Its top is an ECO on B1's routed top, its epoch partition is laid out again
from B2's RTL on B0's pins and outline, and its bank is B0's. Every run
below is on one build of the scripts and patches of commit d2ba63d.

The faults
----------

- A reset pin's fall was taken one edge late. ``pwc_reset_sync`` asserts
  the domain's reset at the second edge after the pin falls, but every
  handshake output is a register that this reset clears, so ``rx_ready``,
  ``flush_req_ready``, ``m_axi_awvalid``, ``m_axi_wvalid``,
  ``flush_ack_valid``, ``m_axi_bready``, ``ring_in_ready`` and
  ``ring_out_valid`` changed only at the third edge, and a transfer could
  complete there with the logic behind it in reset. B2 ANDs each with the
  domain's reset flop: in ``pwc_skid_buffer`` and ``pwc_out_buffer``, and
  for the epoch partition's three outputs in the top, so that the
  partition's ports stay registered.
- A flush whose writes were all durable waited without bound behind eight
  pending flushes of connections that keep writing, because a flush was
  read only with a free entry and an entry covers its connection's later
  writes. B2 files a flush that finds no room in a spare entry that keeps
  no counts. It is acknowledged there if it waits for no B, and otherwise
  dropped four cycles after its named epoch is settled and tried again
  within 16 cycles, from either entry of the input buffer. What a flush
  covers does not change: the counts cannot tell the B of a later write
  from that of an earlier one, since B responses come in any order and
  later writes join earlier lines (interface specification, section Flush).

Both are patches on B1's patched sources, ``eco/b2/rtl.patch`` and
``eco/b2/tb.patch``, which ``make b2-sources`` applies to copies in
``build/b2/src``. ``rtl/`` and ``tb/`` stay as they are, and the bench's
lock holds.

The tests
---------

The patched bench holds a domain's ports quiet from the cycle before the
third edge after its reset pin falls, also at power-up, and its ``resets``
run adds a core and a ring reset with every valid high and AW, W and an
acknowledgement waiting. Its ``flush_latency`` run adds a flush of a
connection whose only write is durable, behind eight flushes of writers
that go on for 2,600 cycles (eight writers, then one), held to tf+5, and,
with eight writers, a flush of an epoch that a writer opens just ahead,
three flushes of an epoch three back after a wait in the input buffer, and
two waiting flushes that must cost the stream at most one write in eight.

``make b2-bench-b1`` runs the patched bench on B1's RTL, where both runs
fail::

    FAIL  resets         seed 1    1.56 s  build/b2/tb-b1/resets.1.log
    FAIL  flush_latency  seed 1    1.86 s  build/b2/tb-b1/flush_latency.1.log

    BENCH FAIL cycle 340: core in reset, yet rx_ready 1 flush_req_ready 1 awvalid 0 wvalid 0 flush_ack_valid 0 bready 1
    BENCH FAIL cycle 2817: core in reset, yet rx_ready 1 flush_req_ready 1 awvalid 1 wvalid 1 flush_ack_valid 0 bready 1
    BENCH FAIL cycle 5236: flush of a durable connection behind the flushes of 8 writers acknowledged 231 cycles after its handshake, limit 5
    BENCH FAIL cycle 6346: flush 140 not acknowledged within 1000 cycles

The first failure is the first core reset after power-up. At power-up
itself the bench's Verilator model starts every flop at 0, so only a
four-state run can show the old outputs unknown at the third edge; the
four-state reset simulation of B2's netlist finds all eight known in each
cycle that it checks (section Own checks).

On B2's RTL all twelve runs pass (``make b2-bench``)::

    NOTE flush of a durable connection behind the flushes of 8 writers: acknowledged 4 cycles after its handshake
    NOTE flush of a durable connection naming an epoch opened just ahead of it: acknowledged 7 cycles after its handshake
    NOTE flush of an epoch three back by writer 1 behind eight pending flushes: acknowledged 6 cycles after its handshake
    NOTE writes a cycle behind eight pending flushes: 1.000, with two more flushes waiting: 0.910
    NOTE flush of a durable connection behind the flushes of 1 writers: acknowledged 4 cycles after its handshake

The RTL patch was reviewed before layout (design review, section Review of
revision B2). The review's harness showed that the first spare dropped a
flush whose named epoch another connection's write opened in the cycle
before, which then took 26 cycles (V1); the spare's four cycles now count
from the settled epoch. The bench's case of an epoch opened just ahead
passes with and without that fix, so V1 rests on the review's harness.
The three flushes of an epoch three back were added when the epoch
partition's first whole run left the mutant ``buffer_named_open[1]`` stuck
at 1 alive; the new case kills it (``flush 141 not acknowledged within
1000 cycles``).

Epoch partition
---------------

The spare entry adds a ninth entry's control to the pending table, so the
partition is laid out again from B2's synthesis with C0's settings at B0's
figures from the first stage (``flow/b2.tcl``, ``make b2-epoch``). B1's
routed top meets the partition at B0's pins, outline and supply straps, so
the pin placer is replaced by B0's pins read from B0's routed DEF with their
exact shapes. The abstract is B0's to the byte.

Two tries before it did not stand:

- A spare with counts of its own synthesized to 19,993 cells, against
  A0's 18,417, and global routing stopped with 40 tracks of overflow at a
  quarter of the reserve (tightest area 124%). The spare now keeps a
  drained flag per slot and 19,210 cells are synthesized.
- Placed by their centres, two M6 pins of B0 that are one unit wider on
  one side came out 1 nm beyond the outline in the abstract. They are now
  drawn from B0's rectangles.

.. list-table::
   :header-rows: 1

   * - figure
     - B0 (release 1.1)
     - B2
   * - setup at SS
     - +38.0 ps
     - +24.7 ps
   * - hold at FF, both modes
     - +5.1 ps
     - +7.1 ps
   * - placed cells (synthesized)
     - 21,844 (18,417)
     - 24,278 (19,210)
   * - utilization as routed
     - 60.5%
     - 63.7%
   * - SLVT share, hold-buffer share of cell area
     - 4.3%, 0.3%
     - 1.3%, 0.21%
   * - static drop, worst rail
     - 0.52%
     - 0.59%
   * - mutants caught, general and control draws
     - 28 of 30, 20 of 20
     - 27 of 30, 18 of 20

``signoff run signoff/pwc_epoch_b2.toml --record`` gave SIGNOFF PASS (29
passed, the frozen check of ports, pins, pin order and outline against B0's
routed partition among them)::

    PASS  frozen       4 of 4 items passed, 86 s
    PASS  slack        36 of 36 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 352 s
    SIGNOFF PASS pwc_epoch_b2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: img/pwc_epoch_b2_routed.png
   :width: 240

The top
-------

``make b2-eco-pwc`` runs B0's round on a copy of B1's routed top with
``eco/b2/patch.tcl``, which puts an ``AND2x2_ASAP7_75t_SL`` with the
domain's reset before the buffer that drives each of the eight handshake
ports. Each gate takes the reset from the net of the reset's tree whose
driver's arrival at SS, plus 0.6 ps per um of wire on to the gate, is the
least (``build/b2/pwc/reports/eco_gates.rpt``)::

    rx_ready: gate eco_b2_hold_rx_ready before port_buffer27179, reset from b1__11909_ (925.1 ps by estimate)
    flush_ack_valid: gate eco_b2_hold_flush_ack_valid before port_buffer25, reset from b1__11909_ (847.7 ps by estimate)
    ring_in_ready: gate eco_b2_hold_ring_in_ready before rebuffer11962, reset from _21187_ (240.5 ps by estimate)

Three tries before it did not stand, all caught before a whole run or in
its first minutes:

- With the gate after the port buffer the sign-off's electrical check
  failed ``port_buffers`` (logic straight at eight ports).
- The reset taken from the reset flop's output net was of the wrong
  polarity: the kit's scan flops drive QN alone, so that net is the reset
  active high. The patch now follows the tree through buffers and
  inverters and keeps the nets that carry it active low.
- The leaf of that tree nearest each port arrives about 1,170 ps after the
  edge, which meets every register but no output port: setup read
  -150.7 ps on ``rx_ready``. Hence the cost above.

The round adds 32 cells (0.07% of B1's top; the eight gates and 24 buffers
on the new reset branches), resizes and moves none, and removes none.

.. list-table::
   :header-rows: 1

   * - figure
     - B1 (record "Revision B1 and release 1.2")
     - B2
   * - setup at SS, hold at FF
     - +67.9 ps, +2.5 ps
     - +67.9 ps, +2.5 ps
   * - placed cells
     - 48,225
     - 48,257
   * - cells added, resized, moved (goal ``eco_cells_pct`` at most 3%)
     - 903, 0, 0 (1.90% of B0's top)
     - 32, 0, 0 (0.07% of B1's top)
   * - static drop, worst rail
     - 0.92%
     - 0.92%
   * - clock slew at TT
     - 49.4 ps
     - 49.6 ps
   * - mutants caught, general and control draws
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

The worst setup and hold paths are B1's: the gates' own paths have room,
``flush_ack_valid`` the least of them.

``signoff run signoff/pwc_b2.toml --record`` gave SIGNOFF PASS on B0's bank and
B2's epoch partition, each of which had passed its own run on this build::

    PASS  equiv        6 of 6 items passed, 135 s
    PASS  frozen       6 of 6 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 318 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 483 s
    SIGNOFF PASS pwc_b2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. image:: img/pwc_b2_eco.png
   :width: 480

B2's top with the added cells in red, B1's in grey: the gates stand at the
ports (rx on the west edge, AXI and flush on the east and north edges, the
ring on the south), with the buffers of the new reset branches along the
spine.

Own checks
----------

``make own-checks-b2`` passed (exit 0) on B2's top and epoch partition
and B0's bank:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - the epoch partition's 2 chains and the top's 11, every chain shifted
       through on the final netlists
   * - four-state reset
     - the eight handshake outputs known in every cycle (477 of
       ``core_clk``, 36 of ``ring_clk``)
   * - targets
     - epoch outline 60.912 x 122.040 um, utilization 63.7%, SLVT 1.3%,
       hold buffers 0.21%; top SLVT 3.5%, hold buffers 4.09%, widest
       channel 7.33 um; summed static drop 1.516% on VDD and 1.251% on VSS
       (top 0.922% and 0.700%, worst partition 0.594% and 0.551%)
   * - flat timing, both modes
     - setup +33.28 ps at SS, hold +1.56 ps at FF (functional and shift),
       every instance of each partition met

``make handoff-b2 handoff-timing-b2`` wrote the views of both levels and
read back all 24 figures within tolerance, for example::

    PASS setup func slow pwc: 68.32 ps read back, 67.86 ps at sign-off (setup_slack_func_SS_ns), difference +0.46 ps, allowed 1.36 ps
    PASS hold func fast pwc: 2.54 ps read back, 2.54 ps at sign-off (hold_slack_func_FF_ns), difference +0.00 ps, allowed 1.00 ps

Mutants that survive
--------------------

The epoch partition's draw leaves five survivors, the bars (85% and 70%)
met:

- 1 and 26, in ``field_ones`` of the pending counts, where a field is all
  ones: the class argued in the record "Mutants and order checks", a copy
  never comes near those values.
- 20, the retry counter's compare with a bit inverted, which tries a
  dropped flush again after 14 cycles instead of 16, and 97, the spare
  ignoring entry 0's mark, which tries it again as soon as the spare is
  free. Both keep "checked again within 16 cycles" and the cost of at most
  one write in eight (the bench's 0.090 became 0.111 under 97 when run by
  hand). The specification states no earlier bound, so no test that it
  supports can kill them.
- 104, the spare's age with a bit inverted, which drops the spare one
  cycle after its named epoch is settled instead of four. Under the
  conditions of the tf+5 bound the spare is acknowledged in that first
  cycle, so only a flush that meets a low ``flush_ack_ready`` is retried
  later, which the specification does not bound.

The top's draw leaves B1's two bank survivors (record "Two surviving
mutants of the bank") and one in the control draw that B1's draw did not
take: 93, ``check_wait != '0`` stuck at 0 in ``pwc_epoch_flush``, logic that
every revision shares. A flush read after waiting in the input buffer, in
the cycle in which a write ahead of it that may open its named epoch
passes the counter, then waits for one write more, and for ever if none
comes. No bench run reaches that cycle, and no better test was written in
this revision: it stays open.

Continuous integration
----------------------

``make ci`` now also runs the function checks of ``pwc_epoch_b2`` and
``pwc_b2`` (mutants at the top) and ``make b2-bench-b1``. On a clean clone
of commit 87e7dfc with an empty ``HOME`` ``.ci/run`` passed in 22 min 22 s
(B1's, 876 s, record "Revision B1 and release 1.2").

Not done
--------

- The clean ``make signoff`` of A0, B0, B1, B2 and C0 from an empty
  ``build/`` has not been run with B2. B0's bank passed its own whole run
  again on this build (SIGNOFF PASS, 30 passed, the record check against
  release 1.1 among them).
- Two flushes that must wait for a B still fill the input buffer behind
  eight entries of connections that keep writing, and ``flush_req_ready``
  then stays low for as long as they write (review finding V2). No bench
  run shows it.
- A0, B0, B1 and C0 keep both faults.
