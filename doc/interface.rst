=====================================
Guanaco-PWC interface specification
=====================================

The cache takes 64-byte writes from the receive pipeline, combines them into
lines and writes the lines to persistent host memory over an AXI4 write
master, one epoch after another. The host asks for durability with flush
requests, and the block's registers are reached over a register ring. This
document gives what verification needs at the top's ports. The structure
behind it is in the Guanaco-PWC design plan.

Ports
=====

Every port is timed on the rising edge of its clock. ``core_clk`` runs at
1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to it.

.. list-table:: Clocks, resets and scan (south edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - content
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.0 GHz in functional use, 100 MHz in scan shift
   * - ``ring_clk``
     - in
     - 1
     - 
     - 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - active low, see Resets
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - active low, see Resets
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional use, 1 in scan shift
   * - ``scan_in``
     - in
     - 11
     - bits 9:0 ``core_clk``, bit 10 ``ring_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 11
     - bits 9:0 ``core_clk``, bit 10 ``ring_clk``
     - chain outputs

.. list-table:: Receive pipeline (``core_clk``, west edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``rx_valid``
     - in
     - 1
     - a write is offered
   * - ``rx_ready``
     - out
     - 1
     - registered
   * - ``rx_data``
     - in
     - 512
     - byte i is ``rx_data[8i+7:8i]``
   * - ``rx_byte_en``
     - in
     - 64
     - bit i enables byte i
   * - ``rx_addr``
     - in
     - 46
     - byte address, bits 5:0 are ignored
   * - ``rx_conn``
     - in
     - 8
     - connection
   * - ``rx_epoch``
     - in
     - 2
     - persistence epoch, see Epochs

.. list-table:: AXI4 write master (``core_clk``, east edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``m_axi_awid``
     - out
     - 7
     - ID of the line, unique among outstanding lines
   * - ``m_axi_awaddr``
     - out
     - 46
     - line address, bits 5:0 zero
   * - ``m_axi_awlen``
     - out
     - 8
     - 0
   * - ``m_axi_awsize``
     - out
     - 3
     - 3'b110 (64 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - 2'b01 (INCR)
   * - ``m_axi_awcache``
     - out
     - 4
     - 4'b0010 (non-bufferable, modifiable)
   * - ``m_axi_awprot``
     - out
     - 3
     - 3'b000
   * - ``m_axi_awvalid``
     - out
     - 1
     - 
   * - ``m_axi_awready``
     - in
     - 1
     - 
   * - ``m_axi_wdata``
     - out
     - 512
     - line data
   * - ``m_axi_wstrb``
     - out
     - 64
     - the line's byte-valid word
   * - ``m_axi_wlast``
     - out
     - 1
     - 1
   * - ``m_axi_wvalid``
     - out
     - 1
     - 
   * - ``m_axi_wready``
     - in
     - 1
     - 
   * - ``m_axi_bid``
     - in
     - 7
     - 
   * - ``m_axi_bresp``
     - in
     - 2
     - OKAY and EXOKAY succeed, SLVERR and DECERR are errors
   * - ``m_axi_bvalid``
     - in
     - 1
     - 
   * - ``m_axi_bready``
     - out
     - 1
     - registered

.. list-table:: Flush (``core_clk``, north edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``flush_req_valid``
     - in
     - 1
     - 
   * - ``flush_req_ready``
     - out
     - 1
     - registered
   * - ``flush_req_conn``
     - in
     - 8
     - connection
   * - ``flush_req_epoch``
     - in
     - 2
     - epoch
   * - ``flush_ack_valid``
     - out
     - 1
     - 
   * - ``flush_ack_ready``
     - in
     - 1
     - 
   * - ``flush_ack_conn``
     - out
     - 8
     - connection of the request
   * - ``flush_ack_epoch``
     - out
     - 2
     - epoch of the request
   * - ``flush_ack_error``
     - out
     - 1
     - see Errors

.. list-table:: Register ring (``ring_clk``, south edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``ring_in_valid``
     - in
     - 1
     - 
   * - ``ring_in_ready``
     - out
     - 1
     - registered
   * - ``ring_in_data``
     - in
     - 32
     - packet word
   * - ``ring_out_valid``
     - out
     - 1
     - 
   * - ``ring_out_ready``
     - in
     - 1
     - 
   * - ``ring_out_data``
     - out
     - 32
     - packet word

Handshakes
----------

* A transfer takes place in every cycle in which valid and ready are both
  high.
* ``rx_ready``, ``flush_req_ready``, ``ring_in_ready`` and ``m_axi_bready``
  are registered and never depend on the valid of the same cycle. The block
  takes the payload only in the handshake cycle, so the sender may lower its
  valid without a transfer.
* ``m_axi_awvalid``, ``m_axi_wvalid``, ``flush_ack_valid`` and
  ``ring_out_valid`` stay high with a stable payload until their handshake.
  None of them waits for its ready before rising.
* ``flush_ack_ready`` must not wait for ``rx_ready`` or
  ``flush_req_ready``. While a flush waits for one of the eight pending
  entries, ``flush_req_ready`` stays low until the acknowledgements ahead of
  it have been taken, and so does ``rx_ready`` once a write that a pending
  flush covers has come meanwhile (see Flush).
* The AW and W of one line enter the block's output buffers in the same
  cycle and may be accepted in different cycles, in either order. The block
  needs neither to be accepted first. Neither channel runs more than two lines
  ahead of the other, so at any time the counts of AW and W handshakes since
  reset differ by at most two.

Register ring
=============

A packet is two 32-bit words, a header followed by a data word. After a ring
reset the first word is a header, and the words of one packet may be separated
by idle cycles.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - content
   * - 31:30
     - kind
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 29:28
     - status
     - ignored in requests. In responses 0 OK, 1 core in reset, 2 no such
       register.
   * - 27:20
     - node
     - ring node address, ``8'h21`` for this block
   * - 19:8
     - tag
     - carried unchanged
   * - 7:0
     - address
     - byte address of a 32-bit register, bits 1:0 ignored

The data word of a write request is the write data. A read response carries
the register value (0 when the status is not OK), and a read request and a
write response carry the data word as received.

A request for node ``8'h21`` is served and replaced by its response, with the
same node, tag and address, kind plus 2, the status and the data word. Every
other packet, including a response that carries node ``8'h21``, is forwarded
unchanged. Packets leave in the order they arrived. With ``ring_out_ready``
high, the response header of a served request leaves no later than 8
``ring_clk`` cycles after the request's data word was accepted, provided there
is no earlier packet in the node when the data word is accepted (one whose
last word leaves in that cycle counts), or 9 cycles for a request whose
header is accepted in the first cycle of ``ring_in_ready`` after a ring
reset. A write takes effect before its response leaves.

Register map
============

The registers are in the ``core_clk`` domain and reset by a core reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x50574331
     - constant
   * - 0x04
     - EPOCH
     - RO
     - 0x00010000
     - [1:0] newest epoch, [9:8] drain epoch (oldest open), [16] count
       macros being zeroed, other bits 0. An epoch shows in [1:0] only once
       its first write has left the ingress and been counted.
   * - 0x08
     - WRITES
     - RO
     - 0
     - rx handshakes, wraps at 2^32
   * - 0x0C
     - LINES
     - RO
     - 0
     - AW handshakes, wraps at 2^32
   * - 0x10
     - FLUSHES
     - RO
     - 0
     - flush acknowledge handshakes, wraps at 2^32
   * - 0x14
     - ERRORS
     - RO
     - 0
     - B handshakes with an error response and an outstanding ID, wraps at
       2^32
   * - 0x18
     - ERROR_CLEAR
     - WO, reads 0
     - 
     - a write clears the closed-epoch error flop of connection data[7:0]
   * - 0x1C
     - SCRATCH
     - RW
     - 0
     - 32 bits

A write to a read-only register is ignored and answered with status OK. Any
other offset answers status 2 with read data 0.

Epochs
======

Epoch values are two bits and advance modulo 4. We number the epochs in the
order they open, which is how the testbench tracks them. After a core reset
epoch 0 is open and is both the newest and the oldest open epoch. At most four
epochs are open, and lines are drained only from the oldest, the drain epoch.
For the rules below an epoch counts as opened at the rx handshake of its first
write, except epoch 0 after a core reset, which the reset opens. The epoch is
opened even if that write then waits in the ingress.

Each accepted write is settled into an epoch in the order of the rx
handshakes, from its ``rx_epoch`` and the newest epoch left by the writes
before it.

.. list-table::
   :header-rows: 1

   * - ``rx_epoch``
     - outcome
   * - newest
     - A write of the newest epoch.
   * - newest + 1, fewer than four open
     - Opens that epoch, which becomes the newest.
   * - newest + 1, four open
     - A fifth epoch. The write is accepted but waits in the ingress until
       the oldest epoch closes, and every later write waits behind it.
       ``rx_ready`` falls once two writes wait.
   * - any other value
     - Protocol error. The write is handled in every respect as a write of the
       newest epoch. No register counts the error.

The oldest open epoch closes when a newer epoch is open and every write of it
is durable. A write is durable once the line holding it has had its B
handshake, whatever the response. Closing is internal, and the EPOCH register
shows the drain epoch.

Writes, lines and AXI order
===========================

A line holds 1 to 63 writes of one connection and one epoch to one 64-byte
address. Its ``m_axi_wstrb`` is the OR of their byte enables, and each
enabled byte carries the data of the last of them that enabled it. Whether two
writes share a line depends on timing and is free, within the rules below. A
write with no byte enabled is handled like any other and may produce a line
with ``m_axi_wstrb = 0``.

The host memory result is fixed. Once every line is durable, each byte holds
the data of the last write accepted on rx that enabled that byte, unless the
line carrying that write had an error response.

.. list-table:: Where requests meet
   :header-rows: 1

   * - case
     - outcome
   * - writes to one address, any connections and epochs
     - A write combines only into the youngest line of its address, and only
       if that line has the same connection and epoch, holds fewer than 63
       writes and has not been picked for drain. Otherwise it goes to a new
       line behind the youngest. Lines of one address are offered on AXI in
       the order of their writes, and the later line's AW and W are offered
       only in a cycle after the earlier line's B handshake.
   * - writes of two connections to one address, the first line still open
       (for example 0x11 by connection 1, 0x22 by connection 2, 0x33 by
       connection 1)
     - Three lines in that order. The host ends with 0x33. The third write
       does not combine into the first line because a line of another
       connection waits behind it.
   * - a write against the drain pick of its line
     - Free. The write either lands in the line before it is read for drain,
       or goes to a new line behind it. Its bytes are never lost and the
       host result above holds.
   * - a write to an address whose line is in flight (AW sent, B not yet
       returned), or whose B arrives in the same cycle
     - The write goes to a new line, which is offered on AXI only after that
       B handshake. The new line is not picked for drain before then, so
       further writes of its connection and epoch combine into it while it
       is the youngest line of its address, up to 63 writes.
   * - B responses of different IDs
     - Any order. Each B makes its own line durable.
   * - lines of consecutive epochs
     - No AW or W of a line of epoch e+1 is offered before the B handshake of
       every line of epoch e and older.

Each line is one beat. ``m_axi_awid`` is one of 128 IDs, unique among lines
whose B has not returned, so at most 128 lines are outstanding. An ID is
outstanding from the issue of its line, no later than the cycle in which its
AW is first offered, until its B handshake. The host must return exactly one B
for each line. A B whose ID is not outstanding is accepted and ignored.

Order at the ports
==================

The orders that the design guarantees are given where they arise: writes are
settled in the order of their rx handshakes (Epochs), lines of one address
and lines of consecutive epochs leave in the order given under Writes, lines
and AXI order, a flush is acknowledged only after the B handshakes of the
writes it covers (Flush), and ring packets leave in the order they arrived
(Register ring). W beats follow the order of their AW, as AXI4 requires.

Every other order is free and may change with the implementation, so the
testbench must accept any of them.

.. list-table:: Free orders
   :header-rows: 1

   * - events
     - what is free
   * - lines of one epoch to different addresses
     - Any AW order, across banks and within a bank. A bank's choice among
       the lines that wait for drain is not specified.
   * - AW and W of one line
     - Either may be accepted first (see Handshakes).
   * - flush acknowledgements
     - Any order relative to the requests and to each other, also for two
       flushes of the same connection and epoch, which the acknowledgement
       cannot tell apart.
   * - AXI IDs
     - Any ID that is not outstanding may be given to a line.
   * - combining
     - Whether writes share a line, within the rules under Writes, lines and
       AXI order.

Flush
=====

A flush (c, e) names the latest epoch of value e that was opened before the
flush handshake, by a write accepted before it or by a core reset. A write
that still waits in the ingress counts (see Epochs). The flush covers the
writes of connection c in that epoch and in every older epoch:

* every such write whose rx handshake was in a cycle before the flush
  handshake, and
* every such write accepted while the flush is pending. With
  ``flush_ack_valid`` rising in cycle ta, a write of c to a covered epoch
  whose rx handshake was in ta-4 or earlier is always covered, and one
  accepted in ta-3 or later may be. An acknowledgement presented in the cycle
  after the handshake of another takes as ta the cycle in which that other
  one was first presented. A connection that keeps writing to a flushed epoch
  therefore delays its own flush. The block cannot tell the B responses of
  writes accepted before the flush from those of later ones, because B
  responses return in any order and a later write may join an earlier line.

For example, with epochs 0 to 3 open and the first write of a fifth epoch
(value 0) waiting in the ingress, a flush (c, 0) accepted after that write
names the fifth epoch and covers the writes of c in all five.

A write to an epoch newer than the named one is not covered. It may still
delay the acknowledgement while it waits in the ingress.

The acknowledgement carries the request's connection and epoch and rises only
after every covered write is durable. If the named epoch has closed, or no
epoch of value e was opened before the flush handshake, the flush covers no
write and waits for no B. It may still wait until the writes accepted
before its handshake have left the ingress, because one of them may open the
named epoch, but it never waits for a write accepted after its handshake to
settle this. Flushing an epoch that was never opened is a host error, and its
acknowledgement guarantees nothing.

Every accepted flush gets exactly one acknowledgement, and two flushes of the
same connection and epoch are acknowledged separately.

Up to eight flushes can wait for durable writes, and flushes are checked in
the order they were accepted. A further flush waits in the block's
two-entry input buffer until one of the eight is acknowledged, and
``flush_req_ready`` falls when that buffer is full.

While a flush waits there, the block accepts no further flush:
``flush_req_ready`` is low from the second cycle after the flush at the
head of the input buffer finds every entry taken. Writes of other
connections go on, since only writes of the pending flushes' connections
can keep an entry from completing. Once a write that a pending flush
covers (a write of its connection to an epoch that it covers) reaches the
epoch partition while the flush waits, the block accepts no write either:
``rx_ready`` is low from the third cycle after that, which is the sixth
cycle after the write's rx handshake when it leaves the ingress at once.
Writes of any connection may be accepted in between (five when that write
leaves the ingress at once), and the writes behind them wait. Both stay low until that flush has been filed
and every acknowledgement that became ready meanwhile has been presented.
The eight then complete on the writes accepted up to then, so a flush
waits for room at most until those writes have their B and the
acknowledgements ahead of it have been taken, however long the pending
flushes' connections would go on writing. A flush is read from the counts
once, when it is filed, and is not checked again while it waits.

Latency and throughput
======================

.. list-table::
   :header-rows: 1

   * - figure
     - bound
   * - flush with nothing pending, handshake in cycle tf
     - ``flush_ack_valid`` high by cycle tf+5
   * - flush released by a B handshake in cycle tb
     - ``flush_ack_valid`` high by cycle tb+6
   * - writes accepted
     - one 64-byte write a cycle, 64 GB/s
   * - lines drained
     - one line a cycle, 64 GB/s

The two flush bounds hold without contention. For checking, the testbench
applies them when the cache holds no other write. For tf+5 every accepted
write has had its B handshake by tf-4. For tb+6 the B in tb is the last one
outstanding in the cache. In both cases no other flush is pending, no write
is accepted and no other flush is accepted or acknowledged from 5 cycles
before tf or tb until the acknowledgement, and ``flush_ack_ready`` is high.

A flush that names a closed epoch is held to tf+5 also when up to four
writes of the newest epoch, of any connection, were accepted from tf-5 to tf,
and when one other such flush was accepted in the cycle before or after it.
Such writes cannot open the named epoch, so the flush does not wait for them
to be counted. The conditions above still apply to every other write and
flush.

The rates are measured by the testbench's workload run, which prints
``FIGURE ingress_gbps`` (64 bytes per rx handshake) and
``FIGURE drain_gbps`` (64 bytes per W handshake) over its timed window. The
goal is 63.4 GB/s for each. A flush that waits for one of the eight
pending entries costs the writes nothing until a write that a pending
flush covers comes (see Flush). The workload scatters its addresses over the
banks, keeps ``m_axi_awready`` and ``m_axi_wready`` high, and answers every
line 120 cycles after its W handshake. Because lines of the next epoch wait
for every B of older epochs, each change of the drain epoch leaves AXI idle
for the B latency plus about 10 cycles. The workload therefore keeps epoch
changes out of its timed window, and epochs must be about 13,700 lines long at
120 cycles for the changes to cost under 1%. Short epochs run well below full
rate. The testbench's short_epochs run measures the rate with an epoch change
every 16 writes and a B latency of 2 to 4 cycles, and holds it to no bound.

The write rate holds also when every write goes to one bank. The Guanaco-PWC
statement of work (section Function) asks for one write accepted per cycle
and sets no condition on the addresses, and the design plan (section Round
trips and queue depths) sizes the write credits of a bank for one write a
cycle into that bank. The bank and set of an address are given in the
design plan, sections Top units and Write pipeline. A burst of writes to new
lines of one bank is taken one write a cycle as long as:

* each write finds a free way in its set,
* no write goes to the set of either of the two writes to that bank just
  ahead of it,
* the bank reads no line for drain, and
* no flush is accepted.

The last three conditions leave out the cases in which the plan lets a bank
lose a cycle. A set with one free way takes a write only every other cycle
(section Findings), a drain read that has waited a cycle holds the bank's
next write for that cycle (section Drain pick and candidates), and a flush
that takes a read slot of the counts holds the ingress for a cycle (section
Counts).

The ordering run checks the rule at its end, with a line of the drain epoch
held in flight and two newer epochs open, so that the banks it writes hold
no line they may drain. It writes two bursts of new lines of the newest epoch:

* 128 lines that fill one bank, in four rounds that each write one line to
  every set in turn, and
* 32 lines that take the last free way of every set of another bank, after
  the first three ways were filled with one write every four cycles, and
* 64 lines that take the last two free ways of every set of a third bank,
  after the first two ways were filled with one write every four cycles:
  one round over the sets in turn, then one over the even sets and then the
  odd ones.

The rx handshakes of each burst must fall in consecutive cycles.
