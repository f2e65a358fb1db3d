=========================
Guanaco-PWC design review
=========================

The plan was reviewed before any design work, by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults they could
show, each with its failing case. The plan was then fixed, and no requirement
was eased. Each finding is covered by a testbench run, a model or a flow
script, named below with what it leaves unchecked. The testbench's reference
model and its AXI, flush and ring monitors check the host memory result,
flush coverage, the order of lines and epochs on AXI and every handshake in
every run, so a run is named below for the directed case it contains.

First review
============

Three reviewers each looked for one kind of failure: ordinary operation,
limits with errors and mode changes, and the budgets. Eleven findings remain
after merging those found twice.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 37 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A flush of (c, e) records A = 42 with D = 40. A later write of (c, e)
       goes to a new line whose B returns first, since AXI orders nothing
       between IDs. D reaches 42 and the flush is acknowledged while an
       earlier write is still in a bank.
     - high
     - Pending entries keep A minus D of their slots, which every later
       increment of their connection and slots raises and every B lowers,
       and are released at zero. A flush therefore also waits for later
       writes to its epochs.
     - message model, ``ordering`` (B responses out of order with a write
       after the flush, and a flush that also waits for a write made while
       it is pending)
   * - R2
     - A write in W2 hits open line L while the drain picks L. It lands in W3
       after the candidate read, so its bytes are lost but counted durable. A
       write in W2 that waits behind an in-flight entry whose B is applied in
       the same cycle is never released.
     - high
     - The drain pick leaves out the whole set of the write in W2. A write
       in W1 sees the pick in the line flops, and a combine in W3 lands
       before the picked line is read. The release is forwarded, so it masks
       its entry's match in W1 and W2 and clears the wait of a new line in
       W3.
     - pipeline model, ``ordering`` (a second write to a line 1 to 16 cycles
       after the first, with and without other traffic, and a write 6 cycles
       before to 10 cycles after the B of its line). This covers the finding
       only partly, because the run sweeps the gaps but does not confirm
       that a write met the pick or the B in the same cycle.
   * - R3
     - With ``awready`` and ``wready`` held high and registered, the output
       registers see the acceptance a cycle late and offer line 0 again. The
       host writes it twice and the second B frees a later line early. Flush
       acknowledge and ring words fail alike.
     - high
     - Each sending channel leaves a two-entry output buffer whose ready
       input loads only the read pointer, with a 2:1 mux to the pin.
     - ``handshake`` (every ready toggled each cycle, held low for long and
       random), with the monitors' checks that no valid falls and no payload
       changes before its handshake
   * - R4
     - Through the top pin register, the partition port register, the macro
       read, the registered counts and the output registers, a flush with
       nothing pending is acknowledged in cycle 6 (limit 5) and a release in
       cycle 7 (limit 6). A stream of writes and B responses on one parity
       keeps both count read ports busy, so a flush never gets a read.
     - high
     - The epoch partition abuts the north and east edges and its port
       registers are the only registers on flush and B. A flush with nothing
       pending is acknowledged in 4 cycles. A release takes 6, at its limit,
       because the ID table output is registered before it addresses the D
       macro. The named epoch is settled two cycles after the handshake, and
       writes of the connection still queued, arriving or held hold the
       release back. Queues of 5 and 4 entries in front of the count
       pipelines give the flush a read slot, at the cost of one
       ``inc_stall`` cycle or one cycle of ``m_axi_bready`` low per slot.
     - ``flush_latency`` (checks of 5 and 6 cycles without contention, a
       write 0 to 6 cycles before its flush, and a flush during a
       one-connection stream, acknowledged within 64 cycles of its last B)
   * - R5
     - After a core reset alone, IDs freed by the reset are reissued while
       their old B responses are still owed, so an old B frees a new line
       before its data is durable. A W owed after an accepted AW is dropped.
       The count macros keep their old differences (random at power-up), so
       the first flush never acknowledges.
     - high
     - ``core_rst_n`` is the reset of the AXI link and the host's slave port
       is reset with it. After every core reset the count macros are zeroed
       over 128 cycles with ``rx_ready`` and ``flush_req_ready`` low.
     - ``resets`` (core reset in mid-traffic with all IDs outstanding, a
       write and a flush presented from the first cycle after reset, EPOCH
       bit 16 during the zeroing). The four-state simulator runs the same
       runs from unknown register and macro contents. No gate-level
       simulation is run.
   * - R6
     - One connection writes one line every cycle. Every write combines and
       W1 wins the tag port every cycle, so no line of that bank is picked and
       the drain epoch stops. The merge count wraps, and after 65,536 writes
       A minus D aliases to zero and a flush is acknowledged early.
     - high
     - The merge count stops at 63 and the next write takes a new way behind
       the full line. A drain read that has waited one cycle takes the tag
       port from W1. Outstanding writes per slot then stay below 2^16.
     - ``hammer`` (one line written every cycle across an epoch change with
       a neighbour in the same bank and two flushes, then 400 writes to one
       line with AXI stalled, to full merge counts and a full set). This
       covers the finding only partly. About 1,400 writes cannot wrap the
       16-bit counts, so the bound on outstanding writes rests on the
       Guanaco-PWC design plan, section Count width.
   * - R7
     - SLVERR for the only write of (c, e) arrives at cycle 120 and counts as
       durable. A flush of (c, e) at cycle 200 finds A equal to D and is
       acknowledged without error.
     - high
     - A sticky error flop per connection and slot, set by an error B, sets
       ``flush_ack_error`` on every flush that covers the slot, immediate
       acknowledgements included. The second review's case 5 extends it
       past the close of the slot.
     - ``errors`` (error B before the flush, during a pending flush, and in
       the older of two covered epochs)
   * - R8
     - Grant, the grant's return and the next read take four cycles per bank
       with one candidate register, so four banks give at most one line a
       cycle with no slack. Lost tag reads bring it to about 0.92 lines a
       cycle, and a retiming stage on the west banks to 0.8.
     - medium
     - A candidate queue in each bank, read ahead, with the drain counting
       candidates so that one bank can be granted in consecutive cycles. Two
       entries left some seeds below the goal at a 120-cycle B latency, so
       the queue has four.
     - ``workload`` (``drain_gbps``). The run prints the figure and fails on
       no rate. The sign-off goal holds it to 63.4 GB/s.
   * - R9
     - At 120 cycles of B latency about 130 lines hold ways. 2.1% of
       scattered writes find a full set and stall the in-order ingress for
       about 26 cycles, which gives about 0.8 writes a cycle (about 0.6 at
       ``LINES = 64``).
     - medium
     - The way is freed at grant and the address moves to a per-bank
       in-flight list compared in W2, which keeps same-address writes in
       order. A full list stops the bank's candidates. ``LINES`` below 128 is
       taken only if the scattered workload keeps full rate. At 64 it fell
       to 62.6 GB/s, so ``LINES`` stays 128.
     - ``workload`` (``ingress_gbps``, scattered addresses at a 120-cycle B
       latency). As for R8, the sign-off goal holds the figure to 63.4
       GB/s, not the run.
   * - R10
     - An FF register drives a macro input in about 41 ps against 50 ps of
       hold plus uncertainty. Every input of about 1,700 in a bank then takes
       one or two buffers, about 11% of the bank's cell area with the scan
       hold fixes, over the 10% cap.
     - medium
     - The macros' clock pins hang early in the clock tree (about 40 ps at
       FF), so their inputs meet hold with few buffers. Closing A0 to the B0
       figures in advance was not adopted, because A0 is closed to its own
       targets and the tighter figures are met by the ECO.
     - ``make check-targets-LEVEL`` (the hold-buffer share of each routed
       level against 10% of its cell area) and ``make flat-timing`` (hold at
       FF with every level's parasitics). On the routed A0 layouts the banks'
       register files are clocked 37 ps ahead of their registers at FF, and
       hold buffers take 6.1% of the bank's cell area and 0.6% of the epoch
       partition's. The top's take 14.8%, over the cap (record "Top routed
       and its first whole sign-off"). B0 is not built yet.
   * - R11
     - The drain epoch moves only after the last line's issue reaches the
       epoch partition and the new epoch reaches the banks, so each change
       leaves AXI idle for five cycles, and 16-line epochs run at 0.76 lines
       a cycle.
     - medium
     - A bank with no line of the drain epoch left loads a candidate of the
       next open epoch, marked as such. Since the second review's case 4 that
       candidate is granted only after every B of older epochs, so a change
       costs the B latency plus about 10 cycles, and the prefetch only keeps
       it from costing more. The fix is therefore limited by that rule. With
       an epoch change every 16 writes and a B latency of 2 to 4 cycles the
       drain runs at 31.4 GB/s, about half a line a cycle, and that rate is a
       consequence of the rule, not of the drain.
     - ``short_epochs`` (measures the 31.4 GB/s and holds it to no bound).
       The workload's timed window holds no epoch change.

The reviewers also checked and found sound the split of the A and D macros
across the two count pipelines, the ID table's one write and one read a cycle,
the rx skid buffer against its registered ready, fifth-epoch detection with
epochs in order, scan chains separated by clock, the outlines, the wires
through the spine and the pins on the bank's spine edge, the top's west and
east pin counts, the W2 cycle at about 690 of 920 ps, and a partition's IR
share with stock straps.

Second review
=============

A second review read the plan and the requirements and worked six cases
through them, without running anything. Each case held for the plan as it
then stood, and each is settled in the current plan and the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - case
     - failing case
     - severity
     - outcome
     - covered by
   * - 1
     - With AXI stalled, connection 1 writes 0x11 to X (line L1), connection
       2 writes 0x22 to X (line L2, behind L1), and connection 1 writes 0x33
       to X, which combines into L1. L1 drains first and the host keeps 0x22,
       although 0x33 was accepted last.
     - high
     - Fixed in the plan. A write combines only into the youngest line of its
       address, which nothing waits behind. Otherwise it takes a new way
       behind the youngest line or in-flight entry.
     - message model, ``ordering`` (the three writes with AXI stalled, with
       full and partial byte enables)
   * - 2
     - Connection 7 has nothing outstanding and bank 0 has no credit. Its
       write waits in the ingress skid buffer from cycle 0, and its flush in
       cycle 2 finds A equal to D and is acknowledged with the data not yet
       in a bank. Counting at the rx handshake instead makes a write held for
       a fifth epoch count in the oldest slot, which then never closes.
     - high
     - Fixed in the plan. The increment is sent when a write leaves the skid
       buffer, the ingress shows waiting writes on ``held_valid`` and
       ``held_conn``, and the epoch partition treats those of the flush's
       connection as outstanding. A flush of an epoch that a waiting write
       may open waits only until the writes waiting at its check have been
       counted.
     - ``ordering`` (a write held for a bank credit, then a flush of its
       connection two cycles later), ``epochs`` (flushes of an unopened
       epoch while writes of the connection wait in the ingress, and while
       the pending table is full, which must not wait for a write that
       opens the epoch after them)
   * - 3
     - Epochs 0 and 1 are open and connection 1 has an open epoch 1 line at
       X. Connection 2 writes X in epoch 0, and the new line waits behind the
       epoch 1 line, which cannot drain before epoch 0 is empty. With epochs 0
       to 3 open, a write marked 0 is either late or the first of a fifth
       epoch.
     - high
     - Fixed in the plan. ``rx_epoch`` must be the newest epoch or the next
       one. The next one waits while four are open, and any other value is a
       protocol error handled as the newest.
     - message model, ``epochs`` (epoch values that are neither newest nor
       next, a fifth epoch that waits in the ingress, and a flush that names
       the fifth epoch)
   * - 4
     - Line P is the last of epoch 0 (ID 5) and Q the first of epoch 1 (ID
       6), granted in the next cycle. The host makes Q durable first and
       power fails before P is, so memory holds epoch 1 data without the
       epoch 0 data it depends on.
     - high
     - Fixed in the plan. A line of the next epoch is granted only after
       every B of older epochs has returned, its candidates stay prefetched,
       and the rate is measured with epoch changes included.
     - The reference model's check that no AW or W of epoch e+1 is offered
       before the last B of older epochs, judged against B rather than AW
       order, in every run that changes epoch, most often in
       ``short_epochs``. The rate with epoch changes is measured by
       ``short_epochs`` only, and no run holds it to a bound.
   * - 5
     - Connection 7 writes a line in epoch 0, which returns SLVERR, and one in
       epoch 1, which succeeds. Epoch 0 closes. A flush of epoch 1 reads only
       slot 1 and returns no error, and the flop of slot 0 is cleared when the
       slot reopens.
     - high
     - Fixed in the plan. When an epoch closes, its error flops are ORed into
       a closed-epoch error flop per connection, which every later
       acknowledgement of that connection returns. Only a core reset or
       ERROR_CLEAR clears it.
     - ``errors`` (error in a closed epoch, then a flush of a newer one, and
       ERROR_CLEAR)
   * - 6
     - Epoch 0 has closed and connection 7 writes steadily to epoch 1. A flush
       of epoch 0 covers slots 1, 2, 3 and 0 and follows every new write, so
       it is not acknowledged while the traffic lasts. A pending flush of
       epoch 1 keeps slot 0 after it closes and reopens, and new writes there
       hold it back.
     - high
     - Fixed in the plan. A flush of an epoch outside the open range waits
       for no B, though it may wait for writes still in the ingress, one of
       which may open the named epoch. Flushing an unopened epoch is a host
       error, and a slot is dropped from every pending flush when its epoch
       closes.
     - ``flush_latency`` (flushes of closed and unopened epochs within 5
       cycles, with nothing else in the cache), ``epochs`` (the same under
       traffic of the connection, which must not wait for the traffic to
       end, and a pending flush across the close and reopening of a covered
       slot)

Review of the top port buffers
==============================

After the first full layout, one reviewer who had no part in it checked the
change that gives the 36 ``flush_req_``, ``flush_ack_`` and ``m_axi_b*``
ports their own port buffers and routed wires to the epoch partition's pins.
Until then the partition abutted the north and east edges and these ports
lay on its pins, with no top cell or wire between. The reviewer read the
requirements, the plan and the measured figures. The change held on setup at
SS, on flush latency (no register is added), on pin counts against the edge
lengths and on room within the outline goal.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The rx input registers stand behind clock gates and are clocked about
       60 ps after the mean at FF, while the minimum input delay is 0 at the
       mean. Each of about 630 inputs then carries about 60 ps of hold
       delay, 14.8% of the top's cell area at A0. B0 adds 5 ps to each and
       its ECO may not touch the clock tree, so the share only rises against
       the same 10% cap. The epoch partition's port registers follow the
       same rule.
     - high
     - Measured, every level's port registers were already within 9 ps of
       the mean. The 60 ps is the hold window of a top input: derates on
       about 360 ps of latency at FF with no common-path credit between the
       budget's reference register and the capturing one. Most of the top's
       hold buffers were the repair's padding of ends that already met its
       margin, and scan hops between gated branches. The skid entries now
       load under an enable on the ungated clock, and hold repair pads only
       ends under a 10 ps margin: the top's share is 8.1% in the A0
       candidate, and its B0 ECO adds no hold buffer.
     - records "Port registers and the top's hold buffers", "A0 candidate"
       and "B0 hold and transition ECO, trial on the A0 candidate"
       (``check-targets-pwc`` on A0 and B0)
   * - L2
     - Hold at the epoch partition's flush and B inputs in B0 rests on the
       new port buffers' own delay. Without a top buffer these inputs read
       -3.1 ps flat at the 10 ps uncertainty of B0, so a faster cell swapped
       in by the ECO breaks them.
     - medium
     - The partition's minimum input delay on these ports is the least
       delay of the top's ``BUFx4_ASAP7_75t_R`` at FF, 15 ps. The top's port
       buffers are marked dont_touch in its database, which the repairs
       respect, and the B0 ECO must leave them as they are.
     - ``make flat-timing`` (hold at FF with every level's parasitics) and
       record "Port buffers on the flush and B ports". The 10 ps case was
       not run on this layout.
   * - L3
     - Growing the die by one channel in both directions breaks the outline
       goal. 4.32 um more height and width at 1.6:1 gives 429.6 x 268.5 um
       = 115,360 um2, over the 115,000 um2 goal.
     - medium
     - The epoch partition slides 4.6 um south and stands 7.3 um clear of
       the north edge. The die widens by one channel only, to 427.248 x
       267.030 um = 114,088 um2.
     - ``make check-floorplan-pwc`` (outline and channels), the sign-off's
       ``die_area_um2`` goal and record "Port buffers on the flush and B
       ports"

Review of stepping C0
=====================

Stepping C0 lays the released design out again at B0's figures from the
first stage, to remove the cells that the layout adds. One reviewer who had
no part in the plan read the requirements, the plan and the release's
records and figures, and worked the cases through. The findings were checked
against the release build's netlists and the plan was fixed before any C0
layout was made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - With C0's settings in the shared flow scripts, a clean checkout's
       ``make signoff`` would build only C0, while the ECO rule keeps the
       frozen design's scripts so that make rebuilds its database.
     - high
     - A0's RTL, constraints and flow stay as they are. C0's differences are
       its own settings file (``flow/c0.tcl``), read only when
       ``STEPPING=c0``, with their own build folder (``build/c0``). Every
       setting defaults to A0's behaviour. ``make signoff`` signs off A0, B0
       and C0.
     - the bank rebuilt with the new scripts equals the release build's DEF
       at every stage through global route; the record check of
       ``make signoff`` on A0's and B0's figures against release 1.0's
       ``runs/signoff.csv``
   * - C2
     - Rebuilding release 1.0 from its commit in a worktree fails its own
       record check: that commit's ``runs/signoff.csv`` predates the release
       run, and a worktree under ``build/`` finds no locked limits.
     - high
     - Dropped: main itself rebuilds A0 and B0 (C1).
     - as C1
   * - C3
     - Goals at A0's exact figures fail at B0's tighter figures: the epoch
       partition's 21,831 cells and 44.69 mW are A0's, and B0's figures
       alone cost 13 cells.
     - medium
     - Epoch cells at most 22,000; power is recorded by group as a goal
       without bounds and compared with B0's in the run record.
     - C0's goals in ``signoff/pwc_epoch_c0.toml``; record "Stepping C0"
   * - C4
     - The scan stitching gain was quoted from a trial that predates padding
       to the margin only (4,718 to 247 hop buffers).
     - medium
     - Targets set from the release netlists' own counts: 894 of the top's
       and 2,843 of a bank's hold buffers sit on scan hops; top and bank at
       most 38,000 cells each.
     - ``make cell-kinds-LEVEL`` on A0 and C0; record "Stepping C0"
   * - C5
     - A central clock entry does not help the paths it was aimed at: the
       216 ps trunk lies on the common part of every path between the top's
       registers and the partitions', which the timer credits back.
     - medium
     - The clock pin stays where it is.
     - none needed
   * - C6
     - "Long buses on the upper layers" names layers the top can't use: M6
       is the top's highest horizontal signal layer, M7 the highest of all,
       and the spine's wires already run on M4 and M6.
     - low
     - The repeater work reads the wire model that the repair prices (the
       platform's mean signal value) against the layers that global routing
       assigns, within the present spine and outline.
     - record "Stepping C0" (repair trees before and after, congestion at
       global route)

Release review
==============

After release 1.0, one reviewer who had no part in the hand-off or the
layouts read the requirements, the hand-off folder and the release's
records, and worked the cases below through.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - Each hand-off SDC sources the sign-off command's SDC procedures from
       the machine's installation (``source /opt/signoff/sdc.tcl``), so an
       integrator's timer can't read it.
     - high
     - The hand-off SDC of every level, mode, corner and stepping is
       written from the routed level with the sign-off's extraction, with
       that corner alone loaded: every port budget is resolved against the
       register nearest that corner's mean clock arrival, and the file
       sources nothing (``flow/handoff_sdc.tcl``). One file served all
       corners up to commit a17c5fc, and C0's read back then missed 3 of
       36 figures. The committed constraints of A0 and B0
       stay as they are.
     - ``make handoff-timing-STEPPING``: a fresh OpenSTA session reads only
       the hand-off folder and the kit's Liberty, times every level and
       mode at SS, TT and FF, and compares worst setup and hold with the
       sign-off's within 2% or 1 ps; ``make handoff-timing-bad`` fails a
       sourced SDC, ideal clocks, missing parasitics and a slack 5 ps off;
       record "Standalone hand-off constraints and their read back"
   * - H2
     - The hand-off views were never read back by another flow.
     - medium
     - The same read back times the top through the partitions' hand-off
       LEF and Liberty, with the top's hand-off netlist, SPEF and SDC, and
       first checks that each partition's LEF pins equal its Liberty pins.
       The hand-off's SPEF is the sign-off's own extraction, since the
       router's read a bank's setup 8.9 ps low.
     - ``make handoff-timing-STEPPING`` on ``pwc``, in every
       ``make signoff``; record "Standalone hand-off constraints and their
       read back"
   * - H3
     - The scan chains are stitched by place alone, so a hop often crosses
       from one gated clock branch to another and needs hold buffers: 2,843
       of a bank's 4,465 hold buffers and 894 of the top's 3,505 sit on
       scan hops.
     - medium
     - C0 orders every chain by clock gate, at every level, with the
       partitions' chains still of equal length. A0 and B0 keep their
       chains, since their scan order is part of the frozen design.
     - ``make cell-kinds-LEVEL`` on A0 and C0, and the scan shift
       simulation of every C0 chain; record "Stepping C0"
   * - H4
     - The top's repairs build chains of INVx1 about 18 um apart: 17,305
       setup repair cells in A0, 6,933 of them INVx1.
     - medium
     - The chains were the placer's buffering passes, kept from places far
       from final, and then the setup repair's pass over every buffer
       tree. C0's top keeps none of the placer's buffers, prices its long
       wires by M4 and M5 in the placement repairs, and repairs setup on
       failing paths alone.
     - ``make cell-kinds-pwc`` on A0 and C0; record "Stepping C0"

Review of revision B1
=====================

The plan for revision B1, which adds EPOCH_ERRORS and EPOCH_ERROR_LAST as an
ECO on B0's routed top, was reviewed before work began. Its four findings,
with what B1 does about each:

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The bench still expects status 2 at 0x20 and 0x24. On B1's RTL the
       locked bench fails its ``registers`` run (8 failures, reads and
       writes at both offsets), and with it the mutant and gate-level
       checks.
     - high
     - ``eco/b1/tb.patch`` moves the unused-offset probes to 0x28 and 0x3c,
       counts ten registers in the ring monitor, starts the random traffic's
       unused offsets at 0x28, gives the model both registers, and checks
       both registers' reads and their OK write status.
     - B1's bench, gate-level and mutant checks in ``signoff/pwc_b1.toml``;
       record "Revision B1 and release 1.2"
   * - F2
     - A thirteenth bench run would break the sign-off's limit of twelve,
       and runs around resets add to the 40 s that all runs must stay
       under.
     - medium
     - The new cases went into the patched ``registers`` and ``errors``
       runs. The twelve runs take 14.0 s together.
     - B1's design and bench checks; ``make b1-bench``
   * - F3
     - The new flops sit in two groups some 400 um apart, and one frozen
       clock leaf reaches both only through a long branch, where B0's top
       hold is +2.8 ps.
     - medium
     - Each group takes the nearest leaf of ``core_clk``'s own tree with
       room within what a leaf of its buffer drives today, or one leaf
       buffer added on the parent net of the nearest leaf, listed as a
       clock-tree exception. A leaf that the new flops would spread beyond
       its own sinks has no room: the ingress's 13 flops on a leaf with room
       by count had read 74 ps of clock slew against the 60 ps limit. Both
       groups took an added leaf buffer. The record gives the clock slew
       and hold of the 243 old flops under the two parent nets, before and
       after.
     - B1's slack and electrical checks and flat hold at FF; record
       "Revision B1 and release 1.2", section The ECO
   * - F4
     - About 474 spare cells would count as added cells against 1,421
       allowed, and spare flops need clock sinks on frozen leaves.
     - medium
     - No spare cells in B1. Spares belong to a stepping laid out from the
       floorplan, placed after global placement.
     - none needed

The RTL patch was read twice before it went into the layout, each time by a
reviewer who had no part in it. The first reading found the logic correct
in every case that it simulated, but the report unregistered at the
registers' end of the spine, where it fed the enables of 46 flops some
300 to 430 um from its source. The capture stage at the registers, the
ingress's own copies of the report's fields and the style points went in.
The second reading found the patch fit for layout, with three cosmetic
points, which went in without changing the resynthesized netlist. It also
noted that a read sees an error exactly three core cycles after the write
leaves the head, with no cycle to spare against the interface
specification's wording, and that the report's data registers toggle with
every write, which costs power but no function.

Review of release 1.1
=====================

The review of release 1.1 gave three findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - C0's top pins keep their edges but not their places along them,
       since the pin placer runs on C0's own netlist (``core_clk`` at
       x = 410.2 um against A0's 412.1 um).
     - medium
     - No fix while C0 is not released for tape-out. A stepping taken to
       tape-out takes A0's pin places from a table written from A0's
       floorplan. The integration notes, section What differs in C0, tell
       integration to take every pin from C0's own LEF.
     - none needed while C0 stays open
   * - P2
     - C0's top is 16.5% SLVT against A0's 3.3%, from setup repair by
       sizing alone.
     - low
     - Within the 25% cap, so no fix. At TT its own cells leak 176.2 uW
       against A0's 62.9 uW, 113.3 uW more, nearly all of it in SLVT.
     - record "Revision B1 and release 1.2", section C0's leakage
   * - P3
     - The README is long for a short README.
     - low
     - The README keeps the design, the picture, the targets table, what is
       closed and open, how to build and test, and the tools. The release
       verdict tables moved to their run records, and each release keeps a
       few lines.
     - the README

Review of revision B2
=====================

B2 mends two faults that A0, B0, B1 and C0 share: handshake outputs that
fell only at the third edge after a reset pin falls, and a flush that waited
for no B held without bound behind eight pending flushes of connections that
keep writing (record "Revision B2"). Before its layout the RTL patch
``eco/b2/rtl.patch`` was read by a reviewer with no part in it, who also ran
a harness of the epoch partition with nine random seeds (about 2,900 spare
drops, 160 tail pops and 230 spare releases, with no duplicate or missing
acknowledgement and none before a covered B). Its findings, with what B2
does about each:

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The spare dropped its flush four cycles after filing it, whatever
       its count of writes still to pass the counter. A flush whose named
       epoch a write of another connection opens in the cycle before it
       was dropped, tried again 16 cycles later and acknowledged after 26
       cycles, against 6 or 7 with room in the table.
     - risk
     - The spare's four cycles count from the cycle its named epoch is
       settled. The interface specification, section Flush, gives the
       tf+5 bound with its conditions (``flush_ack_ready`` high, no other
       flush in the input buffer, no held write of its own connection) and
       says that writes of other connections delay it only while they may
       open the epoch it names.
     - the reviewer's harness only; the bench's case of an epoch opened
       just ahead of the flush checks that it is not held by the stream,
       and passes both with and without the fix
   * - V2
     - After the eight entries, two flushes that must wait for a B fill
       the input buffer, and ``flush_req_ready`` then stays low until one
       of them is acknowledged. A flush of a connection with no writes was
       offered from cycle 175 and taken at cycle 4,169.
     - risk
     - No fix. Any further store can be filled in the same way by flushes
       that must wait, and a flush cannot tell which of its connection's B
       responses belong to writes before it. The interface specification,
       section Flush, says so, and the README lists it as open.
     - not covered by the bench
   * - V3
     - The two entries of the input buffer share one retry counter, so the
       second flush to be dropped is tried again after 1 to 15 cycles, not
       16, and two waiting flushes take about one count read in ten.
     - cosmetic
     - The specification says "within 16 cycles" and gives the cost as up
       to one cycle in eight.
     - ``flush_latency``: two waiting flushes cost the stream 0.090 of its
       writes
   * - V4
     - The design plan and the top's comment still said that the
       partition's port registers are the only registers on the flush and
       B ports.
     - cosmetic
     - Both now name the AND with the top's core reset flop.
     - the design plan, section Spine channels
   * - V5
     - Lint and style: the skid buffer's unused ``out_data``, declarations
       in the top's body, a stale comment on the flush read, a comment
       wrapped short, and the three-bit pick indexing the nine-entry arrays.
     - cosmetic
     - Fixed, but for the pick, which never selects the spare: the spare
       is acknowledged through its own terms.
     - the sign-off's rtl and structure checks

Review of the mend in A0
========================

Commit cf1dc89 mends two faults in A0's RTL, and so in B0's: handshake
outputs that fell only at the third edge after a reset pin falls, and
flushes held behind eight pending entries of connections that keep writing
(record "Handshakes at reset and flushes behind the pending entries").
Before the layout that was signed off, the RTL change was read by a
reviewer with no part in it, who ran the locked bench, the bench with the
extra tests, lint, and five probe runs of a copy of the bench that read
``inc_hold`` and the acknowledgement timing. Its findings, with what was
done about each:

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - An acknowledgement loaded behind one that the host stalls is first
       presented long after its entry was released. Flush (10, 0),
       handshake in cycle 315, completes at once and waits behind
       connection 200's stalled acknowledgement; connection 10 writes from
       cycle 330 and the acknowledgement is first presented at 406. The
       locked bench's rule (ta is the cycle in which this acknowledgement
       is first presented) reports the writes from 330 as covered and
       without a B. The RTL before the mend does the same.
     - risk
     - No fix. The interface specification, section Flush, takes as ta the
       cycle in which the acknowledgement ahead was first presented, and
       the block meets that. The hold keeps the case out of the runs where
       the table fills, because it lasts until every entry completed
       meanwhile has its acknowledgement at the head of the buffer.
     - the reviewer's probe only; the locked bench's runs do not reach it
   * - M2
     - The hold lasted while flushes of a durable connection, filed behind
       it, completed one a cycle: ``inc_hold`` was high 599 of 600 cycles.
     - risk
     - The flush input buffer accepts nothing while the hold lasts
       (commit dbfff04). The probe reads 40 cycles of hold.
     - the reviewer's probe; the stream costs the ingress a cycle for each
       flush's count read either way, so the bench's rates do not tell
   * - M3
     - Once a flush waits for room, ``rx_ready`` waits on
       ``flush_ack_ready``: with acknowledgements stalled for 2,000 cycles
       no write was accepted.
     - risk
     - The interface specification, section Handshakes, says that
       ``flush_ack_ready`` must not wait for ``rx_ready`` or
       ``flush_req_ready``.
     - the reviewer's probe
   * - M4
     - With the ninth flush one cycle behind the eighth, ``rx_ready`` fell
       at handshake + 5, against the + 4 that the specification gave,
       because the hold began on a full table rather than on the flush
       check's own condition.
     - cosmetic
     - The hold begins on ``request_valid && !flush_read`` (commit
       dbfff04); the probe reads + 4 with the ninth flush one and twenty
       cycles behind. The specification counts from the cycle in which the
       flush finds no room.
     - the reviewer's probe
   * - M5
     - The hold fell for a cycle between two waiting flushes.
     - cosmetic
     - Mostly removed with M4. One fall remains where the ninth flush is
       filed and the tenth then finds the table full again; a write may be
       taken in that cycle, which the entries then cover.
     - the reviewer's probe
   * - M6
     - The three handshake outputs of the epoch partition gain an AND in
       the top beyond the partition's output budget, and the reset net
       reaches six ports through a gate.
     - risk
     - The top's sign-off times these paths in full and meets them; the
       top's part of ``flush_ack_valid``, ``flush_req_ready`` and
       ``m_axi_bready`` is given in the integration notes, section Port
       budgets.
     - the top's sign-off, check ``slack``
   * - M7
     - Deadlock of the hold: none found. A pending entry waits only on
       writes already accepted, a held write behind a fifth epoch leaves
       when the oldest epoch closes, and the drain needs no new write.
     -
     -
     - the reviewer's reading; the extra bench's runs
   * - M8
     - Lint: no new warning on the changed modules.
     -
     -
     - ``verilator --lint-only -Wall`` on both RTL trees

Write hold after a covered write
================================

The write hold of the mend above stopped every write while a flush waited
for one of the eight pending entries, for about the B latency of the writes
ahead of it, whoever wrote them. A case in the workload's conditions, with
twelve connections that each write once and then flush in rounds of 3,000
cycles, read 61.62 GB/s both ways against the 63.4 GB/s goal (the extra
bench of commit 9fb79e9; record "Write hold after a covered write"). Commit
9fb79e9 raises ``inc_hold`` only once a write that a pending entry covers
arrives while a flush waits for room, and keeps the flush input buffer
closed on its own hold (record "Write hold after a covered write").

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - Writes of connections that no flush covers stop while a flush waits
       for room: rates 61.62 / 61.62 GB/s, ``rx_ready`` low in 782 of
       21,000 cycles.
     - fault
     - The hold waits for a covered write (commit 9fb79e9): 63.91 / 63.91
       GB/s, ``rx_ready`` low in 31 cycles, the count reads.
     - ``make bench-extra`` (rate test with flushes of idle connections
       waiting for room), which ``make bench-extra-full-hold`` requires to
       fail on the RTL of commit dbfff04
   * - N2
     - The rate test with ten writers' flushes opens its window after the
       one pause that those flushes cause, so it does not time a pause.
     - risk
     - Left as it is; the new rate test puts seven rounds of waiting
       flushes inside its window.
     - ``make bench-extra``
   * - N3
     - With ``inc_hold`` tied low in the mended RTL, the eight- and
       ten-writer tests fail again, so the hold still bounds the wait.
     -
     -
     - a probe run of the extra bench on a copy of the RTL
   * - N4
     - Findings M1, M3 and M5 stand, now only where a covered write has
       started the hold: ``rx_ready`` then waits on ``flush_ack_ready``
       (M3), and the hold may fall for a cycle between two waiting flushes
       and rises again at the next covered write (M5).
     - risk
     - No change.
     - as above
   * - N5
     - Lint: no new warning on the changed modules.
     -
     -
     - ``verilator --lint-only -Wall`` on both RTL trees (21 warnings
       each, as before)
   * - N6
     - Mutants that survive the sign-off's draws on commit 9fb79e9's RTL:
       epoch partition 1, 15, 25, 94 and 106, top 1, 2, 21 and 103.
     - risk
     - A bench test for 15 (a flush of a closed epoch that waits for room
       in the second entry of the input buffer while its connection's B
       is held). The extra bench fails each of 15, 21, 94, 103 and 106
       applied by hand to a copy of the RTL. 1 and 25 (count fields) and
       the top's 1 and 2 stand as argued in the record "Mutants".
     - ``make bench-extra``; the record "Write hold after a covered write"
