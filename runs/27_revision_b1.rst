Revision B1 and release 1.2
===========================

B1 is B0 with the epoch protocol error registers EPOCH_ERRORS (0x20) and
EPOCH_ERROR_LAST (0x24) of the interface specification (section Register
map), made as a functional ECO on B0's routed top. A receive write whose
``rx_epoch`` is neither the newest epoch nor newest + 1 is settled as a
write of the newest epoch, and B1 counts it as it leaves the ingress head.

The change
----------

``eco/b1/rtl.patch`` changes ``pwc_ingress``, ``pwc_regs`` and their wiring
in ``pwc``. The ingress registers each settled protocol error with its
connection, its ``rx_epoch`` and the newest epoch (13 flops), the registers
capture it again at their end of the spine (13 flops), and hold the 32-bit
count (33 flops) and the latest error (13 flops): 72 new flops in all. The
first version took the report into the counter straight from the ingress,
some 400 um away. The review of the patch before layout asked for the
capture stage, which costs one cycle that the ring can't see, and for the
ingress's own copies of the connection and epoch, so that the long way to
the registers loads none of the spine's nets. Both went in before the
patch reached the layout (design review, section Review of revision B1).

``make b1-sources`` copies ``rtl/`` and ``tb/`` to ``build/b1/src``, applies
``eco/b1/rtl.patch`` and ``eco/b1/tb.patch``, and writes a ``design.json``
that names the copies, which ``signoff/pwc_b1.toml`` reads. ``rtl/`` and
``tb/`` stay as A0, B0 and C0 build them, and the bench's lock holds.

The bench
---------

The locked bench fails B1's ``registers`` run: it expects status 2 at 0x20
and 0x24 and gets status 0 on reads and writes at both (8 failures), while
the other eleven runs pass (review finding F1). The patch moves the probes
of unused offsets to 0x28 and 0x3c, counts ten registers in the ring
monitor, starts the random ring traffic's unused offsets at 0x28, and gives
the reference model both registers. Every run checks both registers at its
end. The new cases are in the ``registers`` and ``errors`` runs:

- reset values, and writes of 0xffffffff and 0 ignored with status OK, also
  at a byte address with bits 1:0 set;
- protocol errors of several connections beside ring bursts and beside
  traffic of five connections with B error responses and flushes, with
  reads while it runs;
- an errant write held at the ingress head by a bank without credit, and one
  behind a fifth epoch, each read while it waits and after it leaves;
- a ring reset alone in mid-traffic (values kept, a read in the first ring
  cycle after it), a core reset in mid-traffic (reads during it answer
  status 1, reads in the first ring cycle after it carry 0 if they answer
  OK), and a protocol error as the first write after a core reset
  (EPOCH_ERROR_LAST reads 0x80000244).

A read under traffic is accepted between the errors surely settled when it
was sent and those accepted when it was answered, since the ports don't
show when a write leaves the ingress head. Exact values are checked when
the block is idle. The wrap of EPOCH_ERRORS at 2^32 is not covered: no run
comes near 2^32 errors, the bench does not preload the count, and not even
the carry into the upper half of the counter at 2^16 is reached. The twelve
runs take 14.0 s together in ``make b1-bench`` on a loaded machine, against
the 40 s limit (review finding F2). Ten mutants of the new logic, switched
on by hand in a scratch copy, were each caught (counting at the rx
handshake, counting a write that opens an epoch, counting while the write
waits, each field wrong, the epoch fields swapped, no clear at core reset,
a write that clears either register).

The ECO
-------

The round of B0's top (``make b1-eco-pwc``) starts from a copy of B0's
routed top and its extraction in ``build/b1/pwc``:

1. ``eco/b1/cones.py`` reads A0's synthesized top, from which B0's top was
   laid out, and B1's, resynthesized from the patched RTL under the same
   constraints. It writes the fan-in cones of the 72 new registers and of
   the read registers ``reg_rdata`` and ``reg_status`` (106 register
   inputs, 564 cells) as far as the register outputs, macro pins and ports
   that both netlists share by name.
2. ``eco/b1/patch.tcl`` adds the new flops as scan flops and the cone cells,
   moves the read registers' inputs to the new cones, and removes the 134
   gates of the old read path that are then left driving nothing. Every B0
   cell stays locked where it stands.
3. Each new flop starts amid the registers of its own module that its cone
   reads, and each cone cell at the mean place of the cells that it joins;
   the detailed placer then puts them into free sites. The report is thus
   registered at the ingress and again at the registers.
4. Clock and scan, below. The round then repairs slew, hold (with the scan
   enable free, for the new scan hops) and setup, legalizes the new cells,
   routes the changed nets and the nets that lost a pin, and the flow's own
   fill, final, GDS and view stages run on the folder.

.. list-table:: Cells of the round at commit 268b160 (``reports/eco_cells.rpt``, ``logs/eco.log``)
   :header-rows: 1

   * - kind
     - cells
   * - cone cells copied from B1's synthesized top
     - 564
   * - new flops (scan flops)
     - 72
   * - added clock leaf buffers
     - 2
   * - slew and load buffers (``repair_design``)
     - 145
   * - setup buffers on the path from the ingress to the registers
     - 118
   * - hold buffers
     - 2
   * - added in all
     - 903 of 47,461, 1.90% (goal at most 3%)
   * - resized or moved B0 cells
     - 0
   * - removed dead gates
     - 134

B1 has no spare cells (review finding F4): they would serve no function of
B1, take a third of its ECO share, and their flops would need clock sinks
on frozen leaves.

Clock (review finding F3). Each group of new flops takes the nearest leaf of
``core_clk``'s own tree that drives flops alone, behind no clock gate, if
its sinks stay within the most that a leaf of the same buffer drives today
and the new flops stand within 5 um of the box of its own sinks. Otherwise
one leaf buffer, of the strongest kind that those leaves use
(``BUFx12f_ASAP7_75t_L``), is added on the parent net of the nearest leaf.
The first rounds took the count alone as the leaf's room: the ingress's 13
flops joined ``clknet_leaf_101_core_clk`` (10 sinks before, 24 at most for
its buffer), but they stand spread over the ingress, and the sign-off read
their clock slew at 74.0 ps at TT against the 60 ps limit (check
``clocks``, 7 pins over). With the reach added, both groups take a leaf
buffer of their own:

- the ingress's 13 flops on ``clkbuf_leaf_b1_u_ingress``, on
  ``clknet_12_26__f_core_clk``, the parent of the nearest leaf
  ``clknet_leaf_176_core_clk``;
- the registers' 59 flops on ``clkbuf_leaf_b1_u_regs``, on
  ``clknet_leaf_14_core_clk``, the parent of the nearest leaf
  ``clknet_leaf_220_core_clk``.

.. list-table:: B0's flops under the nets that gained a sink, by the round's figures over SS and FF on the router's extraction (``reports/eco_figures_b0.rpt.clock`` and ``eco_figures_b1.rpt.clock``)
   :header-rows: 1

   * - net
     - B0's flops under its leaves
     - clock slew B0 / B1 (ps)
     - worst hold slack B0 / B1 (ps)
   * - ``clknet_12_26__f_core_clk``
     - 115
     - 30.2 / 30.3
     - +8.2 / +6.3
   * - ``clknet_leaf_14_core_clk``
     - 128
     - 29.5 / 30.9
     - +7.2 / +6.2

Scan. Each group joins the chain of the nearest flop of ``core_clk``, just
ahead of it, in the order of a walk from that flop: the ingress's 13 ahead
of ``u_drain.candidate_q[0][6]`` and the registers' 59 ahead of
``u_regs.u_errors.low_q[6]``. Each new flop takes the scan enable of the
nearest B0 flop.

.. list-table:: B0 and B1 by the round's figures, both under B0's constraints on the router's extraction (``reports/eco_figures.rpt``)
   :header-rows: 1

   * - figure
     - B0
     - B1
   * - setup WNS at SS (ps)
     - +60.0
     - +56.1
   * - hold WNS at FF (ps)
     - +1.7
     - +1.6
   * - worst slew (ps), limit 100
     - 94.96
     - 98.84
   * - standard cells
     - 47,456
     - 48,225
   * - hold buffers, share of cell area
     - 3,505, 4.1%
     - 3,507, 4.1%

.. image:: img/pwc_b1_eco.png
   :width: 480

B1's routed top, with the 903 added cells in red (``make b1-picture``). The
cluster at the west end of the spine is the ingress's report, the one in
the south-east channel the registers beside the ring node, and the
buffers between them the path along the spine.

C0's leakage
------------

Review finding P2 asks what C0's SLVT share costs. We summed the TT
Liberty's leakage of the top's own standard cells (the value without a
state condition, which is the mean of the states), on the routed netlists
of A0 and C0 built at commit 2b04a8d:

.. list-table::
   :header-rows: 1

   * - top's own cells
     - A0 cells
     - A0 leakage (uW)
     - C0 cells
     - C0 leakage (uW)
   * - LVT
     - 4,410
     - 9.9
     - 4,905
     - 11.1
   * - RVT
     - 41,395
     - 7.8
     - 27,553
     - 5.4
   * - SLVT
     - 1,567 (3.3%)
     - 45.2
     - 6,437 (16.5%)
     - 159.7
   * - in all
     - 47,372
     - 62.9
     - 38,895
     - 176.2

C0's top leaks 113.3 uW more at TT, nearly all of it in SLVT, about 2.8
times A0's. OpenSTA's ``report_power`` gives the same ratio at lower values
(38.9 and 102.6 uW), since it weights each state by a duty from default
activity. The partitions' cells and the 57 register files are left out.

Sign-off
--------

The rounds and runs below are on one build, with ``build/`` laid out anew
on this machine: A0's partitions and top, B0's ECO of every level, then B1.
B0's partitions passed their whole runs again on it, with their figures
within 2% of ``runs/signoff.csv`` (``pwc_bank_b0`` 15:45 to 16:12,
``pwc_epoch_b0`` 16:12 to 16:26, each SIGNOFF PASS with 30 checks passed).
B1's whole run at commit 83e4114 (``signoff run signoff/pwc_b1.toml
--record``, 17:43 to 18:03):

::

    SIGNOFF PASS pwc_b1: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 134 changes
            note: clock_tree: frozen.except allows 74 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     lines 99.823 % (1129 of 1131), branches 99.762 % (420 of 421)
    PASS  mutants      28 of 30 caught (1 proved equivalent), control 20 of 20
    PASS  slack        setup/func/SS 0.067922 ns, hold/func/FF 0.002542 ns
    PASS  clocks       slew/func/TT 49.403 ps (at most 60), u_ingress.epoch_error_rx_epoch[0]$_DFF_P_/CLK
    PASS  electrical   slew/func/SS worst rebuffer8115/A 0.09818 ns (at most 0.1)
    PASS  ir           drop/VDD 0.92243 %, drop/VSS 0.69986 % (at most 2)
    PASS  goals        eco_cells_pct 1.9028 (at most 3)

The two mutants that survive are A0's bank survivors (``pwc_bank_line_state.sv``
line 123 and ``pwc_bank_write_pipe.sv`` line 194), the top's two survivors
of every release run, argued in the record "Flush check mutants and the
bench's order checks"; no mutant of B1's new logic survives. The
record check had no B1 row to compare with, so this run wrote B1's 25
figures into ``runs/signoff.csv``.

Two earlier whole runs failed and led to the round above. At commit
f6cf572 the new registers were created with their netlist names' brackets
unescaped, unlike B0's registers, and the sign-off's extraction then named
pins that its timer read as bus bits: 167 nets had no parasitics, and the
power and drop checks could not read the extraction. At commit cb6227a the
ingress's flops sat on ``clknet_leaf_101_core_clk`` and their clock slew
read 74.0 ps at TT against the 60 ps limit.

Own checks on the same build (``make own-checks-b1``, exit 0): the scan
shift through all 11 chains of the B1 netlist, the reset simulation, the
targets (SLVT 3.4%, hold buffers 4.09% of cell area, widest channel
7.33 um, summed drop 1.301% on VDD and 1.222% on VSS), flat timing of the
whole hierarchy (setup +32.33 ps at SS, hold +1.56 ps at FF in both modes),
and the equivalence of B1's routed top with B0's on every output and
register but the read reply at indices 8 and 9 and the new registers
(9,056 register bits paired, exit 0 in 4 s). ``make handoff-b1
handoff-timing-b1`` read B1's hand-off back with 12 of 12 figures within
tolerance.

The release bars on the same build (``signoff run signoff/pwc_b1.toml
--release``, 18:06 to 18:30) passed, the record check against the rows
that the whole run wrote included:

::

    PASS  record       27 of 27 items passed
    SIGNOFF PASS pwc_b1: 31 passed; not applicable: antenna, rebuilt, faults

Not run in this record: the clean ``make signoff`` of release 1.2 from an
empty ``build/``, which signs off A0, B0 and B1 together and records
``runs/signoff.csv`` anew.

Continuous integration, which now adds B1's function checks (lock, design,
bench, coverage and mutants of B1's top) and B1's equivalence with B0 on
the RTL and on its three bad revisions, passed on a clean clone of commit
8217c0b with an empty ``HOME`` in 876 s on this machine, with nothing else
running.
