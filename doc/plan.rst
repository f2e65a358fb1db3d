=======================
Guanaco-PWC design plan
=======================

The persistent write cache (PWC) sits between the NIC's receive pipeline and
its host interface. It accepts one 64-byte RDMA write per cycle, combines
writes to the same line, and drains lines to persistent host memory over a
512-bit AXI4 write master, oldest persistence epoch first. A flush of a
connection and epoch is acknowledged once every write it covers has a durable
B response.

We close the block in ASAP7 at 1.0 GHz. Setup is timed at SS (0.63 V, 100 C),
hold at FF, power and IR drop at TT. What the block shows at its pins,
including every ordering rule that verification checks, is specified in the
Guanaco-PWC interface specification. Clock, reset and hookup details for the
chip are in the Guanaco-PWC integration notes.

Data flow
=========

A write passes through these steps:

#. The receive pipeline hands it over on ``rx_``. It lands in a two-entry skid
   buffer in ``pwc_ingress``.
#. When it leaves the skid buffer, the ingress settles its epoch, hashes its
   line address onto one of four banks and spends a credit of that bank. In
   the same cycle it sends the write to the bank and an increment for
   (connection, epoch) to the epoch partition.
#. The bank runs the write through W0 to W3. It either combines into an open
   line of the same address, connection and epoch, or takes a new way.
#. The bank picks lines of the drain epoch and reads them into its candidate
   queue. ``pwc_drain`` grants the banks round-robin and queues each granted
   line. The line takes an AXI ID from the epoch partition as it moves into
   the AW and W output buffers.
#. The B response goes to the epoch partition. It frees the ID, adds the
   line's merge count to the durable count, and releases the line's entry in
   the bank's in-flight list.

A flush compares, per connection and epoch slot, the count of accepted writes
(A) with the count of durable writes (D).

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - module and instances
     - own cells, planned
     - own cells, measured
     - SRAM macros in each
   * - top
     - ``pwc``
     - 11,000
     - 16,738
     - none
   * - bank partition
     - ``pwc_bank``, ``u_bank0`` to ``u_bank3``
     - 21,000
     - 30,121
     - 4 ``fakeregfile_32x46`` (tags, one per way), 8 ``fakeregfile_128x64``
       (line data, 64 bits of each line in each), 1 ``fakeregfile_128x64``
       (byte valid)
   * - epoch partition
     - ``pwc_epoch``, ``u_epoch``
     - 19,000
     - 15,434
     - 4 ``fakeregfile_128x64`` (counts), 1 ``fakeregfile_128x64`` (ID table)

That is 152,700 cells against the 114,000 planned, and 57 macros. The
measured counts and the runs that gave them are in section Cell counts. Both
partitions are hardened blocks with their own sign-off configuration. All
sizes come from ``pwc_pkg``, and the partitions take no parameter override.
``LINES`` (lines per bank) stays 128, because at 64 the scattered workload at
a 120-cycle B latency fell below full rate. It changes the per-line flops and
the drain pick, not the macro count.

SRAMs, clock gates and synchronizers are used only through ``pwc_ram_128x64``,
``pwc_ram_32x46``, ``pwc_clock_gate``, ``pwc_sync`` and ``pwc_reset_sync``.
The macros have a registered read (address in cycle t, data in t+1). A read of
the row being written in the same cycle returns the old word, so every reader
that can meet a write of its row forwards the new value itself.

Top units
=========

``pwc_ingress``
   Takes ``rx_`` into a two-entry skid buffer with a registered ready. When a
   write leaves the buffer it applies the epoch rules (below), computes the
   bank and sends the write if it holds a credit for that bank and
   ``inc_stall`` is low. The line address is ``la = addr[45:6]``, the bank is
   the XOR fold of ``la`` in 2-bit pieces, and the bank receives
   ``wr_line = la[39:2]``. Consecutive lines therefore go to different banks.
   The ingress shows writes that wait in its buffer on ``held_valid`` and
   ``held_conn`` (entry 0 is the older), driven from registers in the same
   cycle as ``inc_*``, so that at the epoch partition every accepted write is
   held, in the increment arriving now, queued in front of the A count, or
   counted.

``pwc_drain``
   Counts the candidates of each bank, with their epochs in a small FIFO per
   bank, and grants round-robin. A bank is granted when its oldest candidate
   belongs to ``drain_epoch`` and the drain's line FIFO has a free place. The
   FIFO holds four lines for AW and W together, ahead of the two-entry AW and
   W output buffers. A grant takes a place, and a line that moves on into the
   output buffers gives its place back, to a grant in the same cycle if need
   be. The drain takes the payload three cycles after the grant, muxed in two
   stages (west pair, then east pair), and passes it straight through the
   FIFO while the FIFO is empty.

   A line moves into both output buffers in the same cycle, once both have
   room and an ID token is at hand. It takes its AXI ID in that move, from
   the token port register in the cycle a token arrives, or else from the
   token FIFO. ``issue_*`` is registered from the move, so the issue reaches
   the epoch partition's pin no later than the cycle in which the AW is at
   the AXI pins. Because a line enters both buffers together, W can be at
   most two lines ahead of its AW at the pins, and AW at most two ahead of
   its W. The drain rebuilds ``la[1:0]`` as the bank number XOR the 2-bit
   fold of ``la[39:2]`` and sends ``awaddr = {la, 6'b0}``.

``pwc_ring_node`` and ``pwc_regs``
   The ring node runs on ``ring_clk``. It forwards ring packets and serves
   those for its node address from ``pwc_regs``, which runs on ``core_clk``.
   The crossing is a request and acknowledge handshake on ``pwc_sync``
   synchronizers with the request data held stable. The ring node also
   synchronizes the core reset state, so that a request meeting a core in
   reset completes with status 1.

Every channel that the top sends with valid and ready (AW, W, flush
acknowledge, ring out) leaves a two-entry output buffer whose ready input
loads only the read pointer, and the data reaches the pin through a 2:1 mux of
the two entries. Every input with a valid (rx, flush request, ring in) is
captured by a two-entry skid buffer with a registered ready.

Bank
====

Write pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - W0
     - Head of the input queue (``WR_CREDITS`` entries). The bank pulses
       ``wr_credit`` each time an entry leaves. A write that arrives at an
       empty queue goes from its port register straight to W1, and is stored
       in its slot all the same.
   * - W1
     - Free-way check and tag read of the set, in the tag macros of the ways
       in use. The way reserved by W2 and the way that W3 allocates count as
       taken, and W1 reserves the way that the write will allocate. The
       in-flight list compare starts here, from flops, and a grant in this
       cycle counts as a match.
   * - W2
     - Address and connection compare against the four tags, with the tag
       writes of W3 and of the cycle before forwarded. Hit, wait target and
       way select. A grant in this cycle turns the youngest line of the
       address into its in-flight entry.
   * - W3
     - Masked write of the eight data macros and the byte-valid macro, from
       the write's input queue slot, tag write on allocation, line state
       update.

Inside the bank ``set = wr_line[SET_W-1:0]`` and
``tag = wr_line[BANK_LINE_W-1:SET_W]`` (33 bits at ``LINES = 128``). The tag
word holds ``{conn, tag}`` and spare bits. Validity, state (``INVALID``,
``OPEN``, ``CANDIDATE``), epoch, merge count (1 to 63) and wait link are in
flops, one set per line.

An allocation writes the byte enables whole into the byte-valid macro and the
data under the enables. A combine writes ones under the enables and the data
under the enables, so each byte keeps the last write that enabled it.

Combining and waiting
---------------------

A write combines into a line only if the line is ``OPEN``, has the same
address, connection and epoch, holds fewer than 63 writes, and is the youngest
line of that address (nothing waits behind it). In every other case where the
write meets its address, in a line of any state or in the in-flight list, it
takes a new way that waits behind the youngest line or entry of the address.
The chain of lines and entries of one address therefore follows the order in
which the writes were accepted, whatever their connections and epochs.

A set is full when W1 finds no free way in it. The write then stays at the
head of the input queue, so the bank's credits stop and the ingress stops
behind it.

Drain pick and candidates
-------------------------

The pick chooses an ``OPEN`` line of ``drain_epoch`` that waits behind
nothing. It leaves out the whole set of the write in W2, because W2 may still
combine into any line of that set. A write in W1 sees the pick in the line
flops, and a combine in W3 lands before the picked line is read in the next
cycle, so the pick is not forwarded into W2. The pick reserves a candidate
slot and an in-flight entry and marks the line ``CANDIDATE``. The line's tag,
data and byte-valid word are then read into the candidate queue
(``CAND_DEPTH`` entries), and ``cand_push`` is pulsed once the entry is
complete. W1 reads only the tag macros of the ways in use in its set, so a
drain read of another way goes in the same cycle. When both need one tag
macro, W1 goes first, but a drain read that has waited one cycle takes the
port and holds W1 for that cycle.

Only when the bank holds no line and no queued or in-pipeline write of
``drain_epoch``, and ``next_open`` is 1, may it push a candidate of
``drain_epoch + 1``. Such a candidate waits in the queue until the epoch
advances.

Grant and release are forwarded into the write pipeline. A release masks its
entry's match in W1 and W2, and a release of the entry that a new line in W3
waits behind clears that wait.

In-flight list
--------------

The pick reserves an entry of the in-flight list (``INFLIGHT`` entries). At
the grant the bank frees the way and the line address moves to the entry,
which W2 compares like a tag, so that later writes to that address wait
behind it. ``rel_valid`` with ``rel_entry`` frees the entry and releases
its waiter. A full list stops the bank's candidates.

Epoch partition
===============

Counts
------

A and D are 16-bit modular counts per connection and epoch slot. The four
count macros are A even, A odd, D even and D odd. ``conn[0]`` selects the
macro, ``conn[7:1]`` the row, and the row holds slots 0 to 3 at 16 bits each,
written one slot at a time under the mask. A counts writes (+1 each), D adds
the merge count of each line made durable. Each slot also keeps in flops the
total outstanding count over all connections (sum of A minus D, 20 bits),
which closes the slot.

The A pipeline applies one increment a cycle and the D pipeline one B a cycle.
They never share a read port. Each has a queue in front of it, 5 entries for
A and 4 for D. A flush reads both macros of its connection's parity at once,
and so takes a read slot from an increment or a B of that parity. A flowing
queue keeps one entry, and every read slot taken costs one cycle of
back-pressure, which is a one-cycle ``inc_stall`` pulse on the A side and one
cycle of ``m_axi_bready`` low on the D side. A read that follows a write of
the same row within the macro latency takes the forwarded value.

An increment updates ``newest``, the slot totals and the pending entries as
it leaves the A queue into the count pipeline. All three must come from the
same point of the increment stream, otherwise the oldest epoch can close
while one of its increments is still queued. ``newest_epoch`` therefore moves
only after the increment that opens an epoch has passed the A queue, and the
flush check accounts for the writes that are held, arriving or queued.

After every core reset the four count macros are written to zero, all 128
rows, one row per cycle in all four at once, while ``init_busy`` is high (128
cycles). ``flush_req_ready`` and ``m_axi_bready`` rise in the cycle after
``init_busy`` falls, and no ID token is pushed while it is high.

Flush check and pending table
-----------------------------

A flush reads the A and D rows of its connection c in the cycle after its
handshake and is filed in one of the ``PENDING`` entries, which needs room
for it and for a flush filed in the same cycle. When all eight entries are in
use the next flush waits at the head of the flush input buffer, and
``flush_req_ready`` falls once that buffer is full.

While a flush waits at the head of the input buffer for an entry (the
flush check's own condition, ``request_valid`` without ``flush_read``), the
partition's ``room_wait`` closes the flush input buffer. An entry covers the
later writes of its connection (below), so eight entries of connections
that keep writing to the epochs that they flushed would keep every further
flush out for as long as they write. The pending table therefore flags a
write that an entry covers (its connection and a covered slot) as it
arrives from the ingress, the last of the uncounted writes, and if one
arrives while a flush waits for an entry, the partition raises
``inc_hold``. The ingress registers it and takes it into the enable of its
skid buffer's registered ready, so ``rx_ready`` is low from the third cycle
after the write arrived, the sixth after its rx handshake when it left the
ingress at once. Writes already in the skid buffer still leave it, and the
entries complete on the writes accepted up to then. Writes of other
connections, which no entry waits for, pass while no such write comes.
Both holds stay high until no completed entry waits for the
acknowledgement buffer and that buffer holds no acknowledgement behind
another; since the flush input buffer accepts nothing for as long, flushes
of durable connections filed behind the waiting one cannot stretch them. A
flush is read from the counts once, when it is filed.

The named epoch of a flush is settled two cycles after its handshake. That is
the first cycle in which the partition sees exactly the writes accepted before
the flush, each of them held, arriving, queued or counted. The epoch is
settled then also when the flush waits in the input buffer for room in the
table, and until it is filed it follows the count like a pending entry.

If the named epoch e is open, the entry covers slots oldest to e of c. It
keeps A minus D of each slot of c, taken from the registered rows with the
count pipelines' own writes forwarded. Every later increment of c to a
covered slot adds one, every D update of c subtracts the line's merge count,
and a slot is dropped from every entry when its epoch closes. An entry is
released when every remaining covered slot is at zero, or when none is left.
The release is held back while a write of c to a covered slot is queued in
front of the A count, arriving or being applied, and while any write of c is
held in the ingress. What an acknowledgement covers is fixed when it is
loaded into the output buffer, and the interface specification, section
Flush, gives the resulting bound on late writes.

If the named epoch is not open, a write ahead of the flush may still open it,
because a held write shows no epoch and may open one epoch beyond those
opened by the writes ahead of it. The entry then waits only until the held,
arriving and queued writes present at its check that could open an epoch of
that value have passed the count. If one of them opens it, the entry covers
it from then on. A write that arrives after the check never opens the named
epoch for this entry, and a flush whose epoch stays unopened is acknowledged
with the connection's closed-epoch error flop. With four epochs open, a flush
of the oldest epoch's value likewise waits for held writes that may open a
fifth epoch of that value, and then covers that epoch.

ID unit
-------

The 128 free IDs are kept in flops. The unit pushes free IDs to the drain as
tokens (``id_push``, ``id_value``), at most ``ID_TOKENS`` not yet returned
by an issue. A B response frees its ID in the cycle after its port register
captured it, and the ID goes straight out as the next token when there is
room. ``id_push`` carries it 2 cycles after the B handshake, and the ID can
be on the AXI pins again with a new AW 4 cycles after that handshake. At
issue the unit writes (bank, entry, conn, epoch, merge) into the ID table row
of the ID. The issue reaches the partition no later than the AW reaches the
pins, so the row is written before the earliest B of the line. At B the unit
reads the row back and registers it into the D queue before it addresses the
D macro. ``rel_valid`` leaves the partition 3 cycles after the B handshake.

A B response with an ID that is not outstanding is ignored. ``bresp[1] = 1``
(SLVERR, DECERR) sets the sticky error flop of (connection, slot), 1,024 flops
in all. When a slot closes, its error flops are ORed into the closed-epoch
error flop of each connection (256 flops) and cleared. The closed-epoch flop
is cleared only by core reset or by ERROR_CLEAR.

Epoch order
-----------

The partition keeps ``newest`` and ``oldest``. ``oldest`` is the drain epoch.
It advances when ``oldest != newest`` and the total outstanding count of its
slot is zero, in the cycle the last B of the slot is applied, so
``drain_epoch`` moves at the partition's pin 5 cycles after the last B
handshake of its epoch. ``next_open = (newest != oldest)``. ``drain_epoch``,
``next_open`` and ``newest_epoch`` are registers. ``drain_epoch`` goes to the
ingress, the drain and the registers, and through one top register to the
banks, which take ``next_open`` the same way. ``newest_epoch`` goes to the
registers alone.

The ingress keeps its own ``newest`` and decides each write's epoch when the
write leaves the skid buffer, using the ``drain_epoch`` it receives. A late
``drain_epoch`` only makes a fifth-epoch write wait longer. The rules at the
pins are in the Guanaco-PWC interface specification, section Epochs.

Spine channels
==============

If a register drives a spine signal in cycle t, the receiving port register
captures it at the end of t, and the receiving logic sees it in t+1. A signal
from logic in one unit to logic in another thus takes two cycles, and three
from the epoch partition to the banks, which pass one top register. Every
partition port is registered next to its pin (each input captured before any
logic uses it, each output driven straight from a register), and the top's own
ends of the spine are registered too. ``flush_req_*``, ``flush_ack_*`` and
``m_axi_b*`` pass the top through a port buffer and a routed wire each, and
the epoch partition's port registers are the only registers on them. The
three handshake outputs among them also pass an AND with the top's core
reset flop, so that they are low from the first cycle of a reset; every
other handshake output is ANDed with its domain's reset flop inside its
buffer. All pulses are one cycle per event.

.. list-table::
   :header-rows: 1

   * - channel
     - signals (width)
     - from, to
     - protocol
   * - write
     - ``wr_valid`` (1 per bank), ``wr_line`` (38), ``wr_conn`` (8),
       ``wr_epoch`` (2), ``wr_byte_en`` (64), ``wr_data`` (512)
     - ingress, banks
     - Payload broadcast to all four banks. Sent only with a credit.
       ``wr_epoch`` is the settled epoch.
   * - write credit
     - ``wr_credit`` (1)
     - bank, ingress
     - Pulse per entry leaving the bank's input queue. The ingress starts
       with ``WR_CREDITS`` per bank after reset.
   * - increment
     - ``inc_valid`` (1), ``inc_conn`` (8), ``inc_epoch`` (2)
     - ingress, epoch
     - One per write, in the cycle the write is sent to its bank.
   * - increment stall
     - ``inc_stall`` (1)
     - epoch, ingress
     - While the ingress sees it high, it sends no write and no increment. One
       cycle for each A read slot that a flush takes.
   * - write hold
     - ``inc_hold`` (1)
     - epoch, ingress
     - While the ingress sees it high, its skid buffer's ready stays low. High
       while a flush waits for a pending entry once a write that an entry
       covers has arrived meanwhile (section Flush check and pending table).
   * - held writes
     - ``held_valid`` (2), ``held_conn`` (16)
     - ingress, epoch
     - Writes waiting in the skid buffer, entry 0 the older.
   * - epoch order
     - ``drain_epoch`` (2), ``next_open`` (1), ``newest_epoch`` (2),
       ``init_busy`` (1)
     - epoch, banks and top
     - Levels. The banks take ``drain_epoch`` and ``next_open`` through one
       top register, and ``newest_epoch`` goes to the registers alone.
       ``init_busy`` is high from reset until the count macros are zeroed,
       and ``rx_ready`` stays low meanwhile.
   * - candidate push
     - ``cand_push`` (1), ``cand_push_epoch`` (2)
     - bank, drain
     - Pulse per complete candidate entry.
   * - candidate grant
     - ``cand_grant`` (1 per bank)
     - drain, bank
     - Grant in cycle t. The bank pops its head and its ``cand_valid`` and
       payload registers carry it in t+2. The drain captures the payload at
       the end of t+2 and uses it in t+3.
   * - candidate payload
     - ``cand_valid`` (1), ``cand_line`` (38), ``cand_data`` (512),
       ``cand_strb`` (64), ``cand_conn`` (8), ``cand_epoch`` (2),
       ``cand_merge`` (6), ``cand_entry`` (``ENTRY_W``)
     - bank, drain
     - ``cand_valid`` is high exactly in t+2. ``cand_merge`` is 1 to 63.
   * - ID tokens
     - ``id_push`` (1), ``id_value`` (7)
     - epoch, drain
     - At most ``ID_TOKENS`` pushed and not yet issued. The drain can use a
       token in the cycle its port register captures it.
   * - issue
     - ``issue_valid`` (1), ``issue_id`` (7), ``issue_bank`` (2),
       ``issue_entry`` (``ENTRY_W``), ``issue_conn`` (8), ``issue_epoch`` (2),
       ``issue_merge`` (6)
     - drain, epoch
     - Registered from the move of a line into the AW and W output buffers,
       so it is at the epoch partition's pin no later than the AW is at the
       AXI pins.
   * - release
     - ``rel_valid`` (1 per bank), ``rel_entry`` (``ENTRY_W``)
     - epoch, banks
     - Pulse per B response with an outstanding ID, 3 cycles after the B
       handshake, through one top register.
   * - status
     - ``stat_flush`` (1), ``stat_error`` (1)
     - epoch, registers
     - Pulse per flush acknowledge handshake, and per error B.
   * - error clear
     - ``error_clear_valid`` (1), ``error_clear_conn`` (8)
     - registers, epoch
     - Clears the closed-epoch error flop of that connection.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - logic
     - func
     - shift
   * - ``core_clk``
     - everything but the ring node, both partitions
     - 1.0 GHz
     - 100 MHz
   * - ``ring_clk``
     - ``pwc_ring_node`` and its synchronizers
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz

* Every register is clocked on the rising edge.
* Modes are ``func`` (``scan_en = 0``) and ``shift`` (``scan_en = 1``), each
  with its own SDC. In ``shift`` the tester drives both clock ports at 10 ns.
* Setup uncertainty is 30 ps and hold uncertainty 5 ps (10 ps in B0). Maximum
  transition is 130 ps (100 ps in B0). Derates are 5% early and late, and 10%
  on the macros, whose Liberty is a typical view only.
* The only crossings are the ring node's request and acknowledge, the core
  reset state into the ring domain, and the two reset pins. Each crossing data
  path is bounded by one core period, so the held request data has settled
  before the synchronized request is acted on. The ring node's wait after a
  request dropped by a core reset also needs ``core_clk`` to run at least 2.5
  times as fast as ``ring_clk``, as given in the Guanaco-PWC integration
  notes, section Clocks.
* ``core_rst_n`` and ``ring_rst_n`` are synchronized in their own domains by
  ``pwc_reset_sync`` and then used synchronously, because the kit's scan flops
  have no asynchronous reset. The partitions take the synchronized core reset
  on their ``core_rst_n`` pin. Only control state is reset, and wide data
  registers are left without reset.
* Full scan with muxed scan flops, and chains never mix the two clocks. Clock
  gates are ICG cells with SE on ``scan_en``, used on wide registers that load
  on an event (queue, candidate and pending entries).
* Each partition builds its own clock tree from its ``core_clk`` pin. The top
  tree balances the top's spine registers against the partitions' port
  registers, allowing for the insertion delay that the partitions' views give.
  The macros' clock pins hang early in each tree (about 40 ps at FF), which
  meets hold at their inputs with few buffers and gives W2 the same 40 ps.

Resets of each domain alone, and what they do at the pins, are specified in
the Guanaco-PWC interface specification, section Resets.

Floorplan
=========

Partitions
----------

Both partitions are sized at 56% utilization with a 1:2 outline. We count an
average cell at about 0.14 um2 (a scan flop is 0.36 um2, a two-input gate
0.06 um2, and about one cell in six is a flop). The macros are 8.36 x 33.6 um
(128x64, 280.9 um2) and 6.08 x 16.8 um (32x46, 102.1 um2). The outlines below
rest on the planned cell counts and are estimates. The floorplan sizes each
partition from its synthesized area instead, and the bank has come out 43%
over its planned count.

.. list-table::
   :header-rows: 1

   * - partition
     - cells
     - macros
     - core area at 56%
     - outline
   * - bank
     - 21,000 x 0.14 = 2,940 um2
     - 9 x 280.9 + 4 x 102.1 = 2,936 um2
     - 5,876 / 0.56 = 10,490 um2
     - 146 x 73 um, landscape
   * - epoch
     - 19,000 x 0.14 = 2,660 um2
     - 5 x 280.9 = 1,404 um2
     - 4,064 / 0.56 = 7,260 um2
     - 60 x 120 um, upright

In a bank the pin edge is the long edge facing the spine. All 1,278 pins sit
on it on M5 (48 nm pitch, 3,040 tracks on 146 um, so a pin every second track
uses 84% of them). The macros stand upright in one row along the opposite
edge, away from the spine. Their pins are on one edge on M4, so the west half
of the row faces east and the east half west, and each pin edge keeps a
channel for the pin wires and the hold buffers that the macro inputs need
(about 1,700 inputs a bank). The logic fills the 39 um between the macro row
and the spine edge.

The epoch partition has the flush pins on its north edge and the B pins on its
east edge, both on the die edge. Its spine pins take the lower part of its
west edge and its south edge, towards the drain. The five macros stand in one
row along the north edge, away from the spine, with the ID table at the east
end next to the B pins.

Top
---

The banks form a 2 by 2 array with a horizontal spine between the rows. Bank k
sits in column k mod 2 and row k / 2 (``u_bank0`` south-west, ``u_bank3``
north-east). The north row is mirrored so that every bank's pin edge faces the
spine. The epoch partition stands upright in the north-east corner, 7.3 um below
the north edge and 4.32 um in from the east edge, which leaves room for the
top's port buffers and wires of the flush and B ports.

::

   +------------+--+------------+--+---------+
   | u_bank2    |  | u_bank3    |  |         |
   | (mirrored) |  | (mirrored) |  | u_epoch |
   +------------+--+------------+--+         |
   |                               |         |
   | ingress ===== spine =======>  +---------+
   |                                   drain |
   +------------+--+------------+--+         |
   | u_bank0    |  | u_bank1    |  ring node |
   |            |  |            |            |
   +------------+--+------------+------------+

The flush pins are on the north edge above ``u_epoch``, the B pins on the east
edge beside it, and the AW and W pins on the east edge below it. The ``rx_``
pins are on the west edge at the spine.

* The width is two banks, the epoch partition and two plain channels of 8 um
  (146 + 8 + 146 + 8 + 60 = 368 um). At 1.6:1 the height is 230 um, and the
  spine gets 230 - 2 x 73 = 84 um. These were the first estimates: the
  outline was 422.9 x 264.3 um at the RTL freeze and is 427.2 x 267.0 um
  with the port buffers of the flush and B ports.
* About 1,300 wires cross the middle of the spine: the ingress broadcast to
  the east banks (630), the west pair's drain payload (640) and about 40
  others. M4 and M6 give 20.8 + 15.6 = 36.4 tracks per um, of which we count
  on 70% (25 per um), so the wires need about 52 um. The remaining 32 um holds
  the ingress, the drain's capture registers and the repeaters.
* ``pwc_ingress`` sits at the west end of the spine next to the 634 ``rx_``
  pins. ``pwc_drain``, its line FIFO and the AW and W buffers sit at the east
  end below the epoch partition, next to the 654 AW and W pins on the 110 um
  of the east edge below it.
* The clock and reset pins, the ring node's pins and the scan ports are on the
  south edge east of ``u_bank1``, apart from four chains' scan ports in the
  channel mouth between the south banks. The pin placer sets them; in the
  layout of record "A0 candidate" ``core_clk`` enters 15 um from the
  south-east corner.
* Plain channels between partitions are at most 8 um wide. The spine is top
  logic, not a plain channel.

Layers and power
----------------

Partitions route M1 to M6, with pins on M4 to M6 and their grid up to M6. The
top routes M1 to M7, its grid uses M8 and M9, and it reaches the partitions'
M6 straps through M7. The static IR limit of 3% is shared as 1% inside a
partition and 2% at the top, since their drops add (7 mV and 14 mV at the TT
supply of 0.7 V). For IR analysis each 128x64 macro is modelled at 2 mW and
each 32x46 macro at 0.8 mW, which gives 21.2 mW of macro power in a bank and
10 mW in the epoch partition.

Sizes and margins
=================

Cycle budget
------------

A core cycle at SS has 1,000 - 30 = 970 ps after setup uncertainty. The 5%
late derate on the data path and early derate on the capture clock leave
about 920 ps for clock-to-output, logic and setup. A scan flop's
clock-to-output is about 75 ps and its setup about 30 ps at SS, and a gate
level with its local wire about 35 ps, so a register-to-register path holds
about 20 gate levels. We plan for 12 to 15 to keep room for placement.

The macros have a typical view only (218 ps clock-to-output, 50 ps setup and
50 ps hold, the same at every corner). We derate it by 10% at SS, which gives
240 ps and 55 ps. Every figure below that rests on it is an estimate, and the
first synthesis and placement replace them. SLVT (at most 25% of cells) goes
first to the W2 compare and the count update.

.. list-table:: W2 cycle (estimate)
   :header-rows: 1

   * - step
     - ps
   * - tag macro clock-to-output, derated
     - 240
   * - forwarding mux (tag writes of W3 and of the cycle before)
     - 35
   * - 41-bit compare (tag 33, connection 8), XNOR and a three-level AND tree
     - 140
   * - hit qualified by line state (state, epoch, merge count, youngest)
     - 35
   * - way select (hit, else free way, and wait target)
     - 105
   * - next-state mux into the W3 registers
     - 70
   * - setup and local wire
     - 65
   * - total, of 920
     - 690

The in-flight list compare (``INFLIGHT`` entries of 38 bits) starts in W1
from flops and only its result joins the way select.

.. list-table:: Count update cycle (estimate)
   :header-rows: 1

   * - step
     - ps
   * - count register clock-to-output
     - 75
   * - forwarding mux (three sources)
     - 70
   * - 16-bit add of 1 or the merge count
     - 175
   * - compare with the pending copies, four slots of 16 bits
     - 140
   * - combine over covered slots and entry
     - 70
   * - pick of the released entry, load into the acknowledge buffer
     - 105
   * - setup and local wire
     - 65
   * - total, of 920
     - 700

Hold into a macro needs 50 ps plus the hold uncertainty. An FF register drives
a macro input in about 41 ps, so without help every input would take one or
two buffers. Hanging the macro clock pins about 40 ps early gives
40 + 41 = 81 ps against 55 ps (60 ps in B0). Hold buffers must stay under 10%
of cell area at every level.

Count width
-----------

A line holds at most 63 writes. The writes of one connection and slot that
can be outstanding sit in the 512 lines of the four banks, in at most 132
lines granted and not yet answered (128 with an ID and 4 in the drain's line
FIFO), in the bank input queues (4 x ``WR_CREDITS`` = 16) and in W0 to W3
(16). That is at most 644 x 63 + 32 = 40,604 writes, below 2^16 = 65,536, so
the 16-bit modular counts never alias. The same bound holds for the sum over
all connections, so the 20-bit slot totals have room to spare.

Round trips and queue depths
----------------------------

Each loop below is counted with the spine convention (two cycles per
crossing, three from the epoch partition to the banks). L is the B latency,
from the AW and W handshake of a line to its B handshake.

.. list-table::
   :header-rows: 1

   * - loop
     - cycles
     - what it sets
   * - write credit: decision, ``wr_valid``, bank port register, leaves the
       queue, ``wr_credit``, top port register, next decision
     - 4
     - ``WR_CREDITS = 4`` gives one write a cycle into one bank because the
       bank passes an arriving write straight to W1 while its queue is empty.
       Each extra cycle in the loop needs one more credit. The loop must not
       fall below 3 cycles, because W3 reads a write's data from its queue
       slot two cycles after the slot's credit leaves.
   * - candidate: grant decision, ``cand_grant``, pop and pick in the bank,
       macro read, ``cand_push``, drain count, next grant decision
     - 6
     - ``CAND_DEPTH = 4`` gives a bank 4 lines in 6 cycles (0.67 a cycle).
       With 2 a bank offered at most 2 lines per loop, so a burst into one
       bank left its lines open and filled its sets.
   * - drain room: grant decision takes a place, payload in the drain and
       moved into the output buffers, place free for a grant in that cycle
     - 4
     - The four-place line FIFO gives one grant a cycle while the output
       buffers take one line a cycle.
   * - ID token: ``id_push``, drain uses it, ``issue_valid``, epoch
       partition returns it, next push
     - 4
     - ``ID_TOKENS = 8``, twice what one line a cycle needs. 4 would now do.
   * - ID: taken as the line moves into the output buffers, AW at the pin
       (1), B (L), token back at the drain and used (3)
     - L + 4
     - 128 IDs give one line a cycle up to L = 124.
   * - in-flight entry: pick, grant decision (4), AW at the pin (5), B (L),
       release seen by the bank (5)
     - L + 14
     - At a quarter of a line a cycle per bank, (L + 14) / 4 = 33.5 entries
       at L = 120, and 32 would cap the drain at 4 x 32 / 134 = 0.96 lines a
       cycle. Lines spread over the banks with a standard deviation of about
       5 in such a window, so ``INFLIGHT = 48``.
   * - increment stall: ``inc_stall`` loaded at s, the ingress stops at s+2,
       increments sent at s-1 to s+1 still arrive, at s+1 to s+3
     - 3 in flight
     - A queue of 5 entries: the flowing entry, the one left by the read
       slot that the flush took, and 3 in flight.
   * - B back-pressure: ``m_axi_bready`` loaded low at s, low at the pin in
       s+1, B handshakes of s-1 and s still arrive, at s+1 and s+2
     - 2 in flight
     - D queue of 4 entries: the flowing entry, the one left by the read slot
       that the flush took, and 2 in flight.

The workload run writes scattered addresses at a B latency of 120 cycles. With
these values it gives the following rates over its timed window (run record
Workload rate: ID loop and candidate queue depth), against the goal of
63.4 GB/s each way.

.. list-table::
   :header-rows: 1

   * - seed
     - ``ingress_gbps``
     - ``drain_gbps``
   * - 1
     - 63.87
     - 63.97
   * - 2
     - 63.87
     - 64.00
   * - 3
     - 63.99
     - 64.00

Epoch changes on AXI
--------------------

A line of the next epoch is granted only after every B of older epochs has
returned. After the last B of epoch e (handshake in cycle tb) the ID table row
is registered into the D queue in tb+2, the merge count is applied and the
slot closes in tb+4, and ``drain_epoch`` moves at the partition's pin in
tb+5. The drain sees it in tb+6 and grants a prefetched candidate, and that
line's AW is at the pin in tb+11. Each change of drain epoch therefore leaves
AW idle for L + 10 cycles (about 130 at L = 120). With N lines per epoch the
drain runs at N / (N + L + 10), so the 63.4 GB/s goal (99.06% of a line a
cycle) needs epochs of about 13,700 lines or more at L = 120, or no epoch
change in the timed window.

The testbench's short_epochs run changes epoch every 16 writes at a B latency
of 2 to 4 cycles and gives 31.4 GB/s, about half a line a cycle. Each change
costs about the B round trip above, because lines of the next epoch wait for
every B of older epochs, and the prefetch cannot hide it.

Flush latencies
---------------

Nothing pending, flush handshake in cycle tf:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - tf
     - Flush handshake. The epoch partition's input buffer captures it.
   * - tf+1
     - The flush takes the A and D read slots. Row ``conn[7:1]`` is addressed
       in the macros of ``conn[0]``.
   * - tf+2
     - The rows are registered. The named epoch is settled, since from this
       cycle on every write whose rx handshake was in tf-1 or earlier is held,
       arriving, queued or counted. The flush is filed in a pending entry with
       A minus D of each slot and the connection's error flops.
   * - tf+3
     - Release check over the covered slots, with the connection's queued,
       arriving and held writes holding it back. The acknowledge is loaded
       into the output buffer.
   * - tf+4
     - ``flush_ack_valid`` at the pin, one cycle inside the limit of tf+5.

Release, last B handshake in cycle tb:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - tb
     - B handshake. The epoch partition's port register captures it.
   * - tb+1
     - The ID is checked as outstanding and freed. ID table read at ``bid``.
   * - tb+2
     - The table row is registered into the D queue. The freed ID is on
       ``id_push``.
   * - tb+3
     - The D row of the connection is addressed, and the pending entries of
       the connection are matched. ``rel_valid`` is at the partition's pin.
   * - tb+4
     - The merge count is subtracted in the matching entries, and D plus the
       merge count is formed for the write back. The slot total drops, and
       the slot closes if this was its last B.
   * - tb+5
     - The released entry is picked and loaded into the output buffer.
       ``drain_epoch`` moves at the pin if the slot closed.
   * - tb+6
     - ``flush_ack_valid`` at the pin, at the limit of tb+6.

The immediate acknowledgement keeps one spare cycle. The release has none,
because the ID table output is registered before it addresses the D macro. A
flush meets contention when its read slot is taken, when another
acknowledge waits in the output buffer, or when a write of its connection
waits in the ingress.

Port budgets
------------

The top's outside budgets are given in the Guanaco-PWC integration notes,
section Port budgets. Each top port has its register next to the pin, so the
inside share needs only a buffer and a clock-to-output or setup.

.. list-table::
   :header-rows: 1

   * - interface
     - outside (ps)
     - inside after 30 ps (ps)
     - inside need (ps, estimate)
   * - ``rx_`` inputs and ``rx_ready``
     - 400
     - 570
     - 120
   * - AW and W outputs (register, 2:1 mux, pin)
     - 550
     - 420
     - 170
   * - ``awready``, ``wready`` (read pointer only)
     - 550
     - 420
     - 110
   * - ``m_axi_b*`` into the epoch partition
     - 500
     - 470
     - 110
   * - ``m_axi_bready`` from the epoch partition
     - 550
     - 420
     - 130
   * - flush into and out of the epoch partition
     - 450
     - 520
     - 130

We give every spine port 350 ps inside its partition and 650 ps to the top. A
port register needs about 150 ps on an output (clock-to-output, buffer, skew
to the mean arrival) and 110 ps on an input (buffer, setup, skew). On the
epoch partition the flush and B ports take the top's budget plus what the
top's port buffer and wire take at SS (550 ps for flush in, 520 ps for flush
out, 630 ps for B in, 610 ps for ``m_axi_bready``), and their inputs keep
the buffer's least delay at FF, 15 ps, as a minimum (record "Flush and B
ports with top port buffers").

Every spine path runs between a partition and a top register, because
``drain_epoch``, ``next_open`` and ``rel_*`` pass one register at the top on
their way to the banks. That leaves 650 - 75 - 30 = 545 ps for the wire at the
top, over a longest route of about 300 um (estimate). Flat timing across the
hierarchy checks these paths.

Cell counts
-----------

The statement of work gives 11,000 + 4 x 21,000 + 19,000 = 114,000 cells.
Synthesis at SS counts each level's own cells, with the register files as
macros and the top built with both partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - measured
     - from
   * - top (own logic)
     - 11,000
     - 16,738
     - synthesis after the last run record, with no run record of its own
       (run record Clock gating of the wide registers gave 16,676)
   * - bank
     - 21,000
     - 30,121
     - run record Workload rate: ID loop and candidate queue depth, at
       ``LINES = 128`` and ``CAND_DEPTH = 4``
   * - epoch partition
     - 19,000
     - 15,434
     - synthesis after the last run record, with no run record of its own
       (run record First synthesis of every level gave 15,263)
   * - all levels, four banks
     - 114,000
     - 152,700
     - the three above

The bank is 43% over its plan and the top 52%, and the epoch partition is 19%
under. Shortening the carry chains of the pending table has since grown the
epoch partition to about 17,600 cells, which no run record holds yet either. At the first synthesis (run record First synthesis of every level) the
bank had 35,802 cells and the top 25,377, and about 7,900 and 5,600 of them
were multiplexers that held wide registers under an enable. Those registers
now load through ``pwc_clock_gate``, 55 gates in each bank and 40 in the top,
which brought the bank to 27,550 cells and the top to 16,676 (run record
Clock gating of the wide registers). The two added candidate entries cost
about 2,600 cells per bank.

``LINES`` sets the per-line flops and the drain pick. At 64 the bank has
22,459 cells, but the workload fell to 62.6 GB/s, below the goal, because
scattered writes found their four-way sets full (run record Lines per bank,
taken with ``CAND_DEPTH = 2``). ``LINES`` therefore stays 128.

The wide registers alone give an estimate of the flops, set here beside the
registers that the first synthesis counted.

.. list-table::
   :header-rows: 1

   * - level
     - wide registers
     - flops, estimate
     - registers, first synthesis
   * - bank
     - port registers (1,271), input queue (4 x 625), W1 to W3 (3 x 625),
       candidate queue (4 x 636), line state (128 x 18), in-flight list
       (48 x 40)
     - 12,400
     - 9,205, with two candidate entries
   * - top
     - rx skid buffer (2 x 632), write register (628), candidate capture
       (4 x 636), line FIFO (4 x 640), AW and W buffers (2 x 623), ring node
       and registers (400)
     - 8,600
     - 8,970
   * - epoch
     - port registers (131), pending table (8 x 80), free and outstanding
       IDs (256), error flops (1,280), count pipelines and totals (500)
     - 2,800
     - 2,900

Package values
--------------

.. list-table::
   :header-rows: 1

   * - ``pwc_pkg``
     - value
     - reason
   * - ``LINES``
     - 128
     - at 64 the workload fell below 63.4 GB/s
   * - ``WR_CREDITS``
     - 4
     - write credit loop of 4 cycles
   * - ``CAND_DEPTH``
     - 4
     - candidate loop, 4 lines in 6 cycles per bank
   * - ``INFLIGHT``
     - 48 (``ENTRY_W = 6``)
     - in-flight loop at L = 120
   * - ``AXI_IDS``
     - 128
     - ID loop, one line a cycle up to L = 124
   * - ``ID_TOKENS``
     - 8
     - token loop of 4 cycles, where 4 would now do
   * - ``PENDING``
     - 8
     - pending flushes before ``flush_req_ready`` falls
   * - ``COUNT_W``
     - 16
     - count width

Protocol models
===============

Two small Murphi models run with ``make model``, outside CI. They are built at
the smallest size at which requests collide, and a message that a state does
not expect is an error.

* The message model covers writes, combining, drain, B responses in any
  order, error responses, flush and core reset, at two connections, two
  addresses and two epochs. It checks ownership (only the youngest line of an
  address takes a combine), data (host memory ends with the last accepted
  data of each byte, and an acknowledged flush has every covered write
  durable), order (lines of one address and epochs at AXI) and deadlock.
* The pipeline model runs cycle by cycle, with all its tables and only the
  stalls and bypasses stated in this plan. It covers the bank's W1 to W3 with
  the drain pick and the B release, and the count update with its forwarding
  and the pending table.

A model that runs past five minutes is cut down, and what it leaves out is
listed below with its results. The models follow this plan and the
interface specification, not the RTL.

Results
-------

Each model is generated with ``--deadlock-detection stuttering`` and compiled
with ``-O2 -mcx16``. The runs use two threads, and the fault runs use one so
that the counterexample is the same each time. ``make model-faults``
switches each design rule off in turn (a constant that is true in the
design) and expects the matching counterexample. Times were taken on the
shared machine at a load average of about 11.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - messages
     - 2,354,415
     - 14,751,321
     - 138 s
     - no error
   * - pipeline, bank
     - 317,066
     - 4,417,085
     - 101 s
     - no error
   * - pipeline, counts
     - 266,279
     - 2,109,069
     - 182 s
     - no error
   * - ``make model-faults``, 27 runs
     -
     -
     - 10 min 15 s
     - every run reports its error

The message model checks ownership (only the youngest line of an address
takes a combine, one AXI ID is held by one in-flight line), data (an idle
address holds the newest accepted write in host memory), flushes (at each
acknowledgement every covered write is durable and ``flush_ack_error`` is
right), order (lines of one address land in acceptance order, no line lands
while a write of an older epoch is live, each write is counted in the epoch
that the order of rx gives it), progress (a pending flush waits only on the
epochs it covers, no line waits behind a line of a newer epoch) and deadlock
by the stuttering check.

The pipeline model checks that no write lands in a line after its candidate
read, that wait links name an older write of the same address, that no count
value is stale in an update or a flush check, and that a flush is never
acknowledged before a covered write is counted and durable while a pending
flush is released once D equals its copy.

Rumur's liveness pass was tried and is too slow at these sizes (30 s at
30,000 states, unfinished after 15 minutes at 1.2 million). The runs rely on
the deadlock check and on the invariants above.

What the models leave out
-------------------------

- Message model: two connections, two addresses, epoch values modulo 2, one
  set of three ways, an input queue of one, a candidate queue of one, two
  in-flight entries and two IDs; a line holds at most two writes, at most
  three accepted writes are not yet durable, one flush is in flight at a
  time, one core reset per path. A skid buffer of one entry, so a held write
  opens at most one epoch and the newest + 2 case is not covered. Whole-line
  writes. No credits, tokens or cycle latencies, so the 5 and 6 cycle limits
  are not checked there. The host writes a line and returns its B in one
  step. The ring and the registers are left out, apart from ERROR_CLEAR.
- Pipeline model, bank part: one set of three ways, two addresses, two
  connections, two in-flight entries, a candidate queue of one. Whether a
  line may be picked, the grant and the B are free inputs each cycle. Lines
  keep a version number instead of data. The in-flight compare is modelled
  in W2 with the release forwarded.
- Pipeline model, count part: two connections and two slots with no epoch
  close, a skid buffer of two, an A queue of two, a D queue of one and one
  pending entry, counts modulo 4. ``inc_stall`` has no latency. The ID table,
  the error flops, the flush input buffer and the write hold are left out.

What had to be decided
----------------------

- The increment is applied in the step in which the write leaves the skid
  buffer. ``drain_epoch``, ``next_open`` and ``newest`` are read without
  delay, since a late copy only delays a prefetch, a grant or a fifth-epoch
  write.
- The input queue head leaves only when its set has a free way, even if it
  would combine, because the head cannot know yet. Case 1 of the second
  review therefore needs three ways.
- A write that meets a ``CANDIDATE`` line waits behind it, and at the grant
  that wait moves to the line's in-flight entry.
- A flush names the latest epoch of its value opened by a write accepted
  before it or by a core reset. It is checked only after the writes held
  when it was accepted have been counted, and before any later write is
  counted. A pending flush is blocked while any write of its connection is
  held. A flush of an epoch that is not open at its check is acknowledged at
  once.
- W2 takes forwarded tags from the W3 tag write of the current cycle and of
  the cycle before, because the W1 read in that cycle returned the old word.
  A count is read in cycle t, added in t+1 and written in t+2, with the slot
  written now and the one written a cycle ago forwarded.

Findings
--------

- The plan's first hold-back rule for a flush of newest + 1 or newest + 2
  ("checked only in a cycle in which no write is held") was wrong: a write
  accepted after the flush could keep it waiting and open an epoch of the
  flushed value, so the flush covered that new epoch. The counterexample
  ``FLUSH_HELD_ONLY_BY_EARLIER_WRITES`` shows it. The RTL settles the named
  epoch two cycles after the handshake from the writes accepted before it,
  which is what the model checks, and the bench run ``epochs`` covers it.
- The queue-head rule costs throughput: a set with a single free way takes a
  write only every other cycle, even when that write would combine.
- The fifth-epoch flush fix is reproduced by ``FLUSH_WAITS_FOR_OPENING_WRITE``.

Counterexamples
---------------

With the rule named switched off, each run reports the error given. M is the
message model, B the bank part and C the count part of the pipeline model.

.. list-table::
   :header-rows: 1

   * - rule off
     - error reported
   * - M ``COMBINE_YOUNGEST_ONLY`` (second review case 1)
     - write combined into a line that another line waits behind
   * - M ``COUNT_HELD_WRITES`` (case 2)
     - flush acknowledged before a covered write is durable
   * - M ``RX_EPOCH_NEWEST_ONLY`` (case 3)
     - write counted in another epoch than the order of rx gives
   * - M ``GRANT_AFTER_OLDER_B`` (case 4)
     - line made durable before an older epoch
   * - M ``CLOSED_EPOCH_ERROR`` (case 5)
     - flush acknowledgement reports the wrong error flag
   * - M ``FLUSH_OPEN_EPOCHS_ONLY`` (case 6)
     - a pending flush waits only on the epochs it covers
   * - M ``COPY_FOLLOWS_INCREMENTS`` (R1)
     - flush acknowledged before a covered write is durable
   * - M ``CANDIDATE_TAKES_NO_WRITES`` (R2)
     - host memory holds the newest write of an idle address
   * - M ``INFLIGHT_COMPARED`` (R9)
     - same-address writes reach host memory out of order
   * - M ``PREFETCH_AFTER_DRAIN_EPOCH`` (R11)
     - deadlock
   * - M ``AXI_RESET_WITH_CORE`` (R5)
     - B for an ID that is not outstanding
   * - M ``FLUSH_WAITS_FOR_OPENING_WRITE``
     - flush acknowledged before a covered write is durable
   * - M ``FLUSH_HELD_ONLY_BY_EARLIER_WRITES``
     - a pending flush waits only on the epochs it covers
   * - B ``PICK_SKIPS_W3_TARGET`` (R2)
     - write lands in a line after its candidate read
   * - B ``PICK_FORWARDED_TO_W2`` (R2)
     - write lands in a line after its candidate read
   * - B ``RELEASE_FORWARDED`` (R2)
     - a line waits only behind an older write of its address
   * - B ``LAST_TAG_WRITE_FORWARDED``
     - two youngest lines for one address
   * - B ``COMBINE_YOUNGEST_ONLY`` (case 1)
     - a line waits only behind an older write of its address
   * - B ``INFLIGHT_COMPARED``
     - a line that waits on nothing holds the oldest write of its address
   * - B ``WAITED_DRAIN_TAKES_PORT`` (R6)
     - drain lost the tag port two cycles running
   * - B ``QUEUE_HEAD_RESERVES_WAY``
     - write reached W2 with its set full
   * - C ``A_COUNT_FORWARDED``
     - stale A count used
   * - C ``D_COUNT_FORWARDED``
     - stale D count used
   * - C ``QUEUED_INCREMENTS_FORWARDED`` (R4)
     - stale A count in the flush check
   * - C ``HELD_WRITES_OUTSTANDING`` (case 2)
     - flush acknowledged before a write it covers was counted
   * - C ``COPY_FOLLOWS_INCREMENTS`` (R1)
     - flush acknowledged before a covered write is durable
   * - C ``ARRIVAL_BLOCKS_RELEASE``
     - flush acknowledged before a write it covers was counted
   * - C ``RELEASE_CHECKED_EVERY_CYCLE``
     - a pending flush is released once D equals A

Some checks were never seen failing with any rule switched off: in the
message model "a line waits only behind an older write of its address", "a
line never waits behind a line of a newer epoch", "each AXI ID belongs to one
in-flight line" and "AXI ID issued while its B is still owed"; in the bank
part "same-address lines reach host memory out of order" and "allocation
into a way that holds a line"; in the count part "stale D count in the flush
check" and "increment queue overflow". They stand as unproven against a bad
input.


RTL freeze
==========

The RTL is frozen at the commit that declares it in the README. Every level
has been laid out to GDS from it and judged by a whole sign-off run (records
"Partitions routed and their first whole sign-off" and "Top routed and its
first whole sign-off"). From here on an RTL change needs a reason from a
report, a review finding or a failing test, and the commit message names it.
Test changes that answer surviving mutants or raise coverage touch the bench
alone and need no such reason. Later changes asked for as an ECO leave the
RTL and the scripts of the frozen design as they are and come as a patch in
``eco/`` with a sign-off configuration of their own.
