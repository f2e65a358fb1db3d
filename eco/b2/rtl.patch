Revision B2: two functional faults mended on B1.

Transfers at the third edge after a reset pin falls. The synchronized reset
is asserted at the second edge, but every handshake output is a register
that this reset clears, so it changed one edge later and a transfer could
complete at the third edge while the logic behind the port was in reset.
rx_ready and ring_in_ready (pwc_skid_buffer), m_axi_awvalid, m_axi_wvalid
and ring_out_valid (pwc_out_buffer) are now ANDed with the domain's reset,
itself a flop, so each stays registered and falls from the first cycle of
reset. The epoch partition's flush_req_ready, flush_ack_valid and
m_axi_bready are gated the same way in the top, so that the partition's
ports stay registered.

A flush held without bound by other connections' flushes. A pending entry
covers the writes of its connection accepted while it waits, so an entry of
a connection that keeps writing is never released, and with all eight taken
no further flush was read at all. A flush that finds no room now goes to a
spare entry, which keeps no counts: it is acknowledged there if it waits
for no B, and otherwise dropped from the spare four cycles after its named
epoch is settled and left in the input buffer, to be tried again within 16
cycles or as soon as an entry is free. The spare takes either entry of the
input buffer, so a flush that must wait does not hold back one behind it.
What a flush covers does not change: the counts cannot tell a later write's
B from an earlier one's. Two flushes that must wait for a B still fill the
input buffer behind eight such entries, and flush_req_ready then stays low
until one of them is acknowledged.

Applied by make to a copy of B1's patched rtl/ under build/.

diff --git a/rtl/pwc.sv b/rtl/pwc.sv
index 50f88bd..3aad814 100644
--- a/rtl/pwc.sv
+++ b/rtl/pwc.sv
@@ -136,6 +136,11 @@ module pwc
   logic [EPOCH_W-1:0]                  epoch_error_rx_epoch;
   logic [EPOCH_W-1:0]                  epoch_error_epoch;
 
+  // EPOCH HANDSHAKES BEFORE THE RESET GATE
+  logic                                epoch_flush_req_ready;
+  logic                                epoch_flush_ack_valid;
+  logic                                epoch_bready;
+
   // RESET SYNCHRONIZERS
   pwc_reset_sync u_core_reset (
     .clk       (core_clk),
@@ -323,7 +328,14 @@ module pwc
 
   // EPOCH PARTITION
   // Flush and B ports are wired straight through, since the partition's
-  // port registers are the only registers allowed on them.
+  // port registers are the only registers allowed on them. Its three
+  // handshake outputs are held low here by the core's reset flop from the
+  // first cycle of a reset, because the registers behind them clear one
+  // edge later and the partition's ports stay registered.
+  assign flush_req_ready = epoch_flush_req_ready && core_reset_n;
+  assign flush_ack_valid = epoch_flush_ack_valid && core_reset_n;
+  assign m_axi_bready = epoch_bready && core_reset_n;
+
   pwc_epoch u_epoch (
     .core_clk          (core_clk),
     .core_rst_n        (core_reset_n),
@@ -331,16 +343,16 @@ module pwc
     .scan_in           (scan_in[2*BANKS+1:2*BANKS]),
     .scan_out          (scan_out[2*BANKS+1:2*BANKS]),
     .flush_req_valid   (flush_req_valid),
-    .flush_req_ready   (flush_req_ready),
+    .flush_req_ready   (epoch_flush_req_ready),
     .flush_req_conn    (flush_req_conn),
     .flush_req_epoch   (flush_req_epoch),
-    .flush_ack_valid   (flush_ack_valid),
+    .flush_ack_valid   (epoch_flush_ack_valid),
     .flush_ack_ready   (flush_ack_ready),
     .flush_ack_conn    (flush_ack_conn),
     .flush_ack_epoch   (flush_ack_epoch),
     .flush_ack_error   (flush_ack_error),
     .m_axi_bvalid      (m_axi_bvalid),
-    .m_axi_bready      (m_axi_bready),
+    .m_axi_bready      (epoch_bready),
     .m_axi_bid         (m_axi_bid),
     .m_axi_bresp       (m_axi_bresp),
     .inc_valid         (inc_valid),
diff --git a/rtl/pwc_epoch.sv b/rtl/pwc_epoch.sv
index e764ed3..fd15cfc 100644
--- a/rtl/pwc_epoch.sv
+++ b/rtl/pwc_epoch.sv
@@ -127,11 +127,12 @@ module pwc_epoch
 
   // FLUSH SIDE
   logic                        request_valid;
-  logic [CONN_W-1:0]           request_conn;
-  logic [EPOCH_W-1:0]          request_epoch;
   logic                        request_taken;
+  logic                        request_tail_taken;
   logic [1:0][FLUSH_W-1:0]     request_entries;
+  logic [1:0][CONN_W-1:0]      request_entry_conn;
   logic [1:0][EPOCH_W-1:0]     request_entry_epoch;
+  logic [1:0]                  request_full;
   logic                        request_head;
   logic [1:0]                  request_loaded;
   logic                        flush_read;
@@ -141,6 +142,10 @@ module pwc_epoch
   logic                        check_closed;
   logic [$clog2(PENDING+1)-1:0] free_count;
   logic                        enter_valid;
+  logic                        enter_spare;
+  logic                        spare_free;
+  logic                        spare_release;
+  logic                        spare_void;
   logic [CONN_W-1:0]           enter_conn;
   logic [EPOCH_W-1:0]          enter_epoch;
   logic                        enter_named_open;
@@ -387,15 +392,17 @@ module pwc_epoch
     .in_ready     (flush_req_ready),
     .in_data      ({flush_req_conn, flush_req_epoch}),
     .out_valid    (request_valid),
-    .out_data     ({request_conn, request_epoch}),
     .out_pop      (request_taken),
+    .tail_pop     (request_tail_taken),
     .entry_data   (request_entries),
     .out_pointer  (request_head),
+    .entry_full   (request_full),
     .entry_loaded (request_loaded)
   );
 
   always_comb begin
     for (int i = 0; i < 2; i++) begin
+      request_entry_conn[i] = request_entries[i][FLUSH_W-1 -: CONN_W];
       request_entry_epoch[i] = request_entries[i][EPOCH_W-1:0];
     end
   end
@@ -408,13 +415,17 @@ module pwc_epoch
     .clk               (core_clk),
     .rst_n             (core_rst_n),
     .request_valid     (request_valid),
-    .request_conn      (request_conn),
-    .request_epoch     (request_epoch),
     .request_taken     (request_taken),
+    .request_tail_taken (request_tail_taken),
+    .buffer_conn       (request_entry_conn),
     .buffer_epoch      (request_entry_epoch),
+    .buffer_full       (request_full),
     .buffer_head       (request_head),
     .buffer_loaded     (request_loaded),
     .free_count        (free_count),
+    .spare_free        (spare_free),
+    .spare_release     (spare_release),
+    .spare_void        (spare_void),
     .flush_read        (flush_read),
     .flush_conn        (flush_conn),
     .accepted          (accepted_count),
@@ -434,6 +445,7 @@ module pwc_epoch
     .close_valid       (close_valid),
     .close_slot        (close_slot),
     .enter_valid       (enter_valid),
+    .enter_spare       (enter_spare),
     .enter_conn        (enter_conn),
     .enter_epoch       (enter_epoch),
     .enter_named_open  (enter_named_open),
@@ -475,6 +487,7 @@ module pwc_epoch
     .held_conn         (held_conn_q),
     .free_count        (free_count),
     .enter_valid       (enter_valid),
+    .enter_spare       (enter_spare),
     .enter_conn        (enter_conn),
     .enter_epoch       (enter_epoch),
     .enter_named_open  (enter_named_open),
@@ -484,6 +497,9 @@ module pwc_epoch
     .enter_drained     (enter_drained),
     .enter_sticky      (enter_sticky),
     .enter_closed      (enter_closed),
+    .spare_free        (spare_free),
+    .spare_release     (spare_release),
+    .spare_void        (spare_void),
     .ack_space         (ack_space),
     .ack_valid         (ack_valid),
     .ack_conn          (ack_conn),
diff --git a/rtl/pwc_epoch_flush.sv b/rtl/pwc_epoch_flush.sv
index eb7b662..c10a52f 100644
--- a/rtl/pwc_epoch_flush.sv
+++ b/rtl/pwc_epoch_flush.sv
@@ -11,14 +11,20 @@ module pwc_epoch_flush
 
   // REQUEST
   input  logic                                request_valid,
-  input  logic [CONN_W-1:0]                   request_conn,
-  input  logic [EPOCH_W-1:0]                  request_epoch,
   output logic                                request_taken,
-  input  logic [1:0][EPOCH_W-1:0]             buffer_epoch,  // both entries of the request buffer
+  output logic                                request_tail_taken,
+  input  logic [1:0][CONN_W-1:0]              buffer_conn,   // both entries of the request buffer
+  input  logic [1:0][EPOCH_W-1:0]             buffer_epoch,
+  input  logic [1:0]                          buffer_full,
   input  logic                                buffer_head,
   input  logic [1:0]                          buffer_loaded, // loaded in the previous cycle
   input  logic [$clog2(PENDING+1)-1:0]        free_count,
 
+  // SPARE ENTRY
+  input  logic                                spare_free,
+  input  logic                                spare_release, // acknowledged now
+  input  logic                                spare_void,    // dropped now
+
   // COUNT READ
   output logic                                flush_read,
   output logic [CONN_W-1:0]                   flush_conn,
@@ -49,6 +55,7 @@ module pwc_epoch_flush
 
   // NEW PENDING ENTRY
   output logic                                enter_valid,
+  output logic                                enter_spare,
   output logic [CONN_W-1:0]                   enter_conn,
   output logic [EPOCH_W-1:0]                  enter_epoch,
   output logic                                enter_named_open,
@@ -65,6 +72,18 @@ module pwc_epoch_flush
   localparam int AHEAD = QUEUE_DEPTH + 1;       // queued increments and the arriving one
   localparam int ITEMS = AHEAD + 2;             // and the held writes, in order
 
+  logic                   room;
+  logic                   spare_busy;
+  logic                   normal_read;
+  logic                   spare_read;
+  logic                   read_index;
+  logic                   check_spare;
+  logic                   check_index;
+  logic                   spare_index;       // buffer entry held by the spare entry
+  logic [1:0]             tried;             // voided by the spare entry, not read by it again
+  logic [3:0]             retry;
+  logic [1:0]             popped;
+
   logic                   check_valid;
   logic [EPOCH_W-1:0]     check_epoch;
   logic                   check_settled;     // named epoch settled while buffered
@@ -102,21 +121,64 @@ module pwc_epoch_flush
   logic [3:0][FIELDS-1:0][FIELD_W:0]   field_difference;
 
   // COUNT READ
-  // Every flush is filed, so the table needs room for this one and for the one filed now.
-  assign flush_read = request_valid && (free_count > 1 || (free_count == 1 && !check_valid));
-  assign flush_conn = request_conn;
-  assign request_taken = flush_read;
+  // A flush filed in the table needs room for itself and for the one filed now. With no room a
+  // flush is filed in the spare entry, which acknowledges it if it waits for no B and otherwise
+  // drops it after a few cycles, leaving it in the buffer, so that a flush that waits for no B
+  // is not held back by entries of connections that keep writing. The spare takes either buffer
+  // entry, and a dropped one is tried again within 16 cycles, since each try costs a count read
+  // slot.
+  assign room = free_count > 1 || (free_count == 1 && !check_valid);
+  assign spare_busy = !spare_free || (check_valid && check_spare);
+  assign read_index = tried[buffer_head] ? !buffer_head : buffer_head;
+  assign normal_read = request_valid && !tried[buffer_head] && room && !spare_busy;
+  assign spare_read = buffer_full[read_index] && !tried[read_index] && !room && !spare_busy;
+
+  assign flush_read = normal_read || spare_read;
+  assign flush_conn = buffer_conn[read_index];
+  assign request_taken = normal_read || (spare_release && spare_index == buffer_head);
+  assign request_tail_taken = spare_release && spare_index != buffer_head;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       check_valid <= 1'b0;
+      check_spare <= 1'b0;
       buffer_due <= '0;
     end else begin
       check_valid <= flush_read;
+      check_spare <= spare_read;
       buffer_due <= buffer_loaded;
     end
   end
 
+  // SPARE TRIES
+  always_comb begin
+    for (int i = 0; i < 2; i++) begin
+      popped[i] = (request_taken && buffer_head == 1'(i)) || (request_tail_taken && buffer_head != 1'(i));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (check_valid && check_spare) begin
+      spare_index <= check_index;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tried <= '0;
+      retry <= '0;
+    end else begin
+      retry <= |tried ? retry + 1'b1 : '0;
+      for (int i = 0; i < 2; i++) begin
+        if (popped[i] || retry == '1 || room) begin
+          tried[i] <= 1'b0;
+        end else if (spare_void && spare_index == 1'(i)) begin
+          tried[i] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // NAMED EPOCH
   // Two cycles after its handshake a flush sees exactly the writes accepted before it, so its
   // named epoch is settled then, from the buffer entry even if the table has no room. The
@@ -210,15 +272,17 @@ module pwc_epoch_flush
   // CHECK STAGE
   // A flush read in the cycle after its handshake is settled in the check stage itself.
   always_ff @(posedge clk) begin
-    check_conn <= request_conn;
-    check_epoch <= request_epoch;
-    check_settled <= !buffer_loaded[buffer_head];
-    check_named_open <= buffer_named_open_next[buffer_head];
-    check_wait <= buffer_wait_next[buffer_head];
+    check_index <= read_index;
+    check_conn <= buffer_conn[read_index];
+    check_epoch <= buffer_epoch[read_index];
+    check_settled <= !buffer_loaded[read_index];
+    check_named_open <= buffer_named_open_next[read_index];
+    check_wait <= buffer_wait_next[read_index];
   end
 
   // NEW ENTRY
   assign enter_valid = check_valid;
+  assign enter_spare = check_spare;
   assign enter_conn = check_conn;
   assign enter_epoch = check_epoch;
   assign enter_sticky = sticky;
diff --git a/rtl/pwc_epoch_pending.sv b/rtl/pwc_epoch_pending.sv
index aa4cd22..d9a58d7 100644
--- a/rtl/pwc_epoch_pending.sv
+++ b/rtl/pwc_epoch_pending.sv
@@ -40,6 +40,7 @@ module pwc_epoch_pending
   // NEW ENTRY
   output logic [$clog2(PENDING+1)-1:0]      free_count,
   input  logic                              enter_valid,
+  input  logic                              enter_spare,
   input  logic [CONN_W-1:0]                 enter_conn,
   input  logic [EPOCH_W-1:0]                enter_epoch,
   input  logic                              enter_named_open,
@@ -50,6 +51,11 @@ module pwc_epoch_pending
   input  logic [3:0]                        enter_sticky,
   input  logic                              enter_closed,
 
+  // SPARE ENTRY
+  output logic                              spare_free,
+  output logic                              spare_release,
+  output logic                              spare_void,
+
   // ACKNOWLEDGEMENT
   input  logic                              ack_space,
   output logic                              ack_valid,
@@ -59,38 +65,40 @@ module pwc_epoch_pending
 );
 
   localparam int SLOTS = 1 << EPOCH_W;
+  localparam int ENTRIES = PENDING + 1;           // and the spare, for flushes that find no room
+  localparam int SPARE = PENDING;
   localparam int INDEX_W = $clog2(PENDING);
   localparam int FREE_W = $clog2(PENDING + 1);
   localparam int LOW_W = MERGE_W;                 // a step carries out of these bits by one at most
   localparam int FIELD_W = (COUNT_W - LOW_W) / FIELDS;
 
-  logic [PENDING-1:0]                         valid;
-  logic [PENDING-1:0][CONN_W-1:0]             conn;
-  logic [PENDING-1:0][EPOCH_W-1:0]            epoch;
-  logic [PENDING-1:0]                         named_open;   // the epoch the flush names is open
-  logic [PENDING-1:0][WAIT_W-1:0]             wait_count;   // increments still to pass the counter
+  logic [ENTRIES-1:0]                         valid;
+  logic [ENTRIES-1:0][CONN_W-1:0]             conn;
+  logic [ENTRIES-1:0][EPOCH_W-1:0]            epoch;
+  logic [ENTRIES-1:0]                         named_open;   // the epoch the flush names is open
+  logic [ENTRIES-1:0][WAIT_W-1:0]             wait_count;   // increments still to pass the counter
   logic [PENDING-1:0][SLOTS-1:0][COUNT_W-1:0] outstanding;  // accepted minus durable per slot, with
   logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  carry_up;     // carries still to add into the fields
   logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  carry_down;   // and borrows still to take from them
-  logic [PENDING-1:0][SLOTS-1:0]              drained;
-  logic [PENDING-1:0][SLOTS-1:0]              sticky;
-  logic [PENDING-1:0]                         closed;
-  logic [PENDING-1:0][SLOTS-1:0]              covered;
-  logic [PENDING-1:0][SLOTS-1:0]              increment_hit;  // the increment applied now
-  logic [PENDING-1:0][SLOTS-1:0]              durable_hit;
-
-  logic [PENDING-1:0]                         entering;
-  logic [PENDING-1:0][CONN_W-1:0]             conn_next;
-  logic [PENDING-1:0][EPOCH_W-1:0]            epoch_next;
-  logic [PENDING-1:0]                         named_open_next;
-  logic [PENDING-1:0][WAIT_W-1:0]             wait_next;
+  logic [ENTRIES-1:0][SLOTS-1:0]              drained;
+  logic [ENTRIES-1:0][SLOTS-1:0]              sticky;
+  logic [ENTRIES-1:0]                         closed;
+  logic [ENTRIES-1:0][SLOTS-1:0]              covered;
+  logic [ENTRIES-1:0][SLOTS-1:0]              increment_hit;  // the increment applied now
+  logic [ENTRIES-1:0][SLOTS-1:0]              durable_hit;
+
+  logic [ENTRIES-1:0]                         entering;
+  logic [ENTRIES-1:0][CONN_W-1:0]             conn_next;
+  logic [ENTRIES-1:0][EPOCH_W-1:0]            epoch_next;
+  logic [ENTRIES-1:0]                         named_open_next;
+  logic [ENTRIES-1:0][WAIT_W-1:0]             wait_next;
   logic [PENDING-1:0][SLOTS-1:0][COUNT_W-1:0] outstanding_next;
   logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  carry_up_next;
   logic [PENDING-1:0][SLOTS-1:0][FIELDS-1:0]  carry_down_next;
-  logic [PENDING-1:0][SLOTS-1:0]              drained_next;
-  logic [PENDING-1:0][SLOTS-1:0]              error_hit;
-  logic [PENDING-1:0][SLOTS-1:0]              sticky_next;
-  logic [PENDING-1:0]                         closed_next;
+  logic [ENTRIES-1:0][SLOTS-1:0]              drained_next;
+  logic [ENTRIES-1:0][SLOTS-1:0]              error_hit;
+  logic [ENTRIES-1:0][SLOTS-1:0]              sticky_next;
+  logic [ENTRIES-1:0]                         closed_next;
 
   logic [LOW_W-1:0]                           amount;          // merge count of the durable update
   logic [LOW_W-1:0]                           amount_less;     // amount - 1
@@ -112,13 +120,14 @@ module pwc_epoch_pending
   logic [PENDING-1:0][SLOTS-1:0][LOW_W-1:0]   target_low;
   logic [PENDING-1:0][SLOTS-1:0]              target_ones;
 
-  logic [PENDING-1:0]                         blocked;
-  logic [PENDING-1:0]                         done;
+  logic [ENTRIES-1:0]                         blocked;
+  logic [ENTRIES-1:0]                         done;
   logic [SLOTS-1:0]                           close_mask;
   logic [INDEX_W-1:0]                         enter_index;
   logic [INDEX_W-1:0]                         turn;
   logic [INDEX_W-1:0]                         pick;
   logic                                       pick_found;
+  logic [1:0]                                 spare_age;      // cycles with its named epoch settled
 
   // Slots from the oldest open epoch up to the flushed one.
   function automatic logic [SLOTS-1:0] coverage(
@@ -187,8 +196,12 @@ module pwc_epoch_pending
   end
 
   always_comb begin
-    for (int i = 0; i < PENDING; i++) begin
-      entering[i] = enter_valid && enter_index == INDEX_W'(i);
+    for (int i = 0; i < ENTRIES; i++) begin
+      if (i == SPARE) begin
+        entering[i] = enter_valid && enter_spare;
+      end else begin
+        entering[i] = enter_valid && !enter_spare && enter_index == INDEX_W'(i);
+      end
       conn_next[i] = entering[i] ? enter_conn : conn[i];
       epoch_next[i] = entering[i] ? enter_epoch : epoch[i];
     end
@@ -199,7 +212,7 @@ module pwc_epoch_pending
   // carries the flushed value opens it, or a fifth epoch of that value, and the slot's close ends
   // it. Writes after the flush come after the wait count has run out, so they never open it.
   always_comb begin
-    for (int i = 0; i < PENDING; i++) begin
+    for (int i = 0; i < ENTRIES; i++) begin
       if (entering[i]) begin
         named_open_next[i] = enter_named_open;
       end else begin
@@ -217,7 +230,7 @@ module pwc_epoch_pending
       increment_hit <= '0;
       durable_hit <= '0;
     end else begin
-      for (int i = 0; i < PENDING; i++) begin
+      for (int i = 0; i < ENTRIES; i++) begin
         for (int s = 0; s < SLOTS; s++) begin
           increment_hit[i][s] <= increment_taken && increment_conn == conn_next[i] && increment_slot == EPOCH_W'(s);
           durable_hit[i][s] <= durable_taken && durable_conn == conn_next[i] && durable_slot == EPOCH_W'(s);
@@ -227,7 +240,7 @@ module pwc_epoch_pending
   end
 
   always_ff @(posedge clk) begin
-    for (int i = 0; i < PENDING; i++) begin
+    for (int i = 0; i < ENTRIES; i++) begin
       covered[i] <= named_open_next[i] ? coverage(epoch_next[i], oldest_next) : '0;
     end
   end
@@ -299,6 +312,13 @@ module pwc_epoch_pending
         drained_next[i][s] = outstanding[i][s][LOW_W-1:0] == target_low[i][s]
                            && (target_ones[i][s] ? upper_ones[i][s][0] : upper_zero[i][s][0]);
       end
+    end
+
+    // The spare keeps no counts: a slot that takes an increment is no longer drained, and the
+    // spare is then dropped.
+    drained_next[SPARE] = drained[SPARE] & ~increment_hit[SPARE];
+
+    for (int i = 0; i < ENTRIES; i++) begin
       error_hit[i] = durable_error ? durable_hit[i] : '0;
       sticky_next[i] = (sticky[i] | error_hit[i]) & ~close_mask;
       closed_next[i] = |((sticky[i] | error_hit[i]) & close_mask) || (closed[i] && !(clear_valid && clear_conn == conn[i]));
@@ -307,23 +327,17 @@ module pwc_epoch_pending
   end
 
   always_ff @(posedge clk) begin
-    for (int i = 0; i < PENDING; i++) begin
+    for (int i = 0; i < ENTRIES; i++) begin
       conn[i] <= conn_next[i];
       epoch[i] <= epoch_next[i];
       named_open[i] <= named_open_next[i];
       if (entering[i]) begin
         wait_count[i] <= enter_wait;
-        outstanding[i] <= enter_outstanding;
-        carry_up[i] <= '0;
-        carry_down[i] <= enter_borrow;
         drained[i] <= enter_drained;
         sticky[i] <= enter_sticky & ~close_mask;
         closed[i] <= |(enter_sticky & close_mask) || (enter_closed && !(clear_valid && clear_conn == enter_conn));
       end else begin
         wait_count[i] <= wait_next[i];
-        outstanding[i] <= outstanding_next[i];
-        carry_up[i] <= carry_up_next[i];
-        carry_down[i] <= carry_down_next[i];
         drained[i] <= drained_next[i];
         sticky[i] <= sticky_next[i];
         closed[i] <= closed_next[i];
@@ -331,12 +345,26 @@ module pwc_epoch_pending
     end
   end
 
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < PENDING; i++) begin
+      if (entering[i]) begin
+        outstanding[i] <= enter_outstanding;
+        carry_up[i] <= '0;
+        carry_down[i] <= enter_borrow;
+      end else begin
+        outstanding[i] <= outstanding_next[i];
+        carry_up[i] <= carry_up_next[i];
+        carry_down[i] <= carry_down_next[i];
+      end
+    end
+  end
+
   // RELEASE CHECK
   // A write of the entry's connection to a covered slot that has reached the ports but not the
   // copy holds the release back, as does a held write of that connection. A write accepted four
   // cycles before the acknowledgement rises is then always covered, also after a wait for room.
   always_comb begin
-    for (int i = 0; i < PENDING; i++) begin
+    for (int i = 0; i < ENTRIES; i++) begin
       blocked[i] = |(increment_hit[i] & covered[i]);
       for (int k = 0; k < UNCOUNTED; k++) begin
         if (uncounted_valid[k] && uncounted_conn[k] == conn[i] && covered[i][uncounted_slot[k]]) begin
@@ -363,10 +391,26 @@ module pwc_epoch_pending
     end
   end
 
-  assign ack_valid = pick_found && ack_space;
-  assign ack_conn = conn[pick];
-  assign ack_epoch = epoch[pick];
-  assign ack_error = closed[pick] || |(sticky[pick] & covered[pick]);
+  // The spare goes first, since it is dropped unless acknowledged within four cycles of its
+  // named epoch being settled.
+  assign ack_valid = (done[SPARE] || pick_found) && ack_space;
+  assign ack_conn = done[SPARE] ? conn[SPARE] : conn[pick];
+  assign ack_epoch = done[SPARE] ? epoch[SPARE] : epoch[pick];
+  assign ack_error = done[SPARE] ? closed[SPARE] || |(sticky[SPARE] & covered[SPARE])
+                                 : closed[pick] || |(sticky[pick] & covered[pick]);
+
+  // SPARE ENTRY
+  assign spare_free = !valid[SPARE];
+  assign spare_release = done[SPARE] && ack_space;
+  assign spare_void = valid[SPARE] && spare_age == '1 && !spare_release;
+
+  always_ff @(posedge clk) begin
+    if (entering[SPARE] || wait_count[SPARE] != '0) begin
+      spare_age <= '0;
+    end else if (valid[SPARE]) begin
+      spare_age <= spare_age + 1'b1;
+    end
+  end
 
   // ENTRY STATE
   always_ff @(posedge clk) begin
@@ -377,11 +421,16 @@ module pwc_epoch_pending
       for (int i = 0; i < PENDING; i++) begin
         if (entering[i]) begin
           valid[i] <= 1'b1;
-        end else if (ack_valid && pick == INDEX_W'(i)) begin
+        end else if (ack_valid && !done[SPARE] && pick == INDEX_W'(i)) begin
           valid[i] <= 1'b0;
         end
       end
-      if (ack_valid) begin
+      if (entering[SPARE]) begin
+        valid[SPARE] <= 1'b1;
+      end else if (spare_release || spare_void) begin
+        valid[SPARE] <= 1'b0;
+      end
+      if (ack_valid && !done[SPARE]) begin
         turn <= pick + 1'b1;
       end
     end
diff --git a/rtl/pwc_epoch_skid.sv b/rtl/pwc_epoch_skid.sv
index 7d2a0d7..c71f104 100644
--- a/rtl/pwc_epoch_skid.sv
+++ b/rtl/pwc_epoch_skid.sv
@@ -11,11 +11,12 @@ module pwc_epoch_skid #(
   input  logic [WIDTH-1:0]      in_data,
 
   output logic                  out_valid,
-  output logic [WIDTH-1:0]      out_data,
   input  logic                  out_pop,
+  input  logic                  tail_pop,        // drops the entry behind the head
 
   output logic [1:0][WIDTH-1:0] entry_data,
   output logic                  out_pointer,     // entry at the head
+  output logic [1:0]            entry_full,
   output logic [1:0]            entry_loaded     // loaded in the previous cycle
 );
 
@@ -28,9 +29,9 @@ module pwc_epoch_skid #(
 
   assign push = in_valid && in_ready;
   assign out_valid = full[read_pointer];
-  assign out_data = entry[read_pointer];
   assign entry_data = entry;
   assign out_pointer = read_pointer;
+  assign entry_full = full;
 
   // ENTRIES
   // An empty entry loads the pins every cycle, so its enable comes from registers only.
@@ -48,6 +49,10 @@ module pwc_epoch_skid #(
     if (out_pop) begin
       full_next[read_pointer] = 1'b0;
     end
+    // A tail pop comes only with both entries full, so no push meets it.
+    if (tail_pop) begin
+      full_next[!read_pointer] = 1'b0;
+    end
     if (push) begin
       full_next[write_pointer] = 1'b1;
     end
@@ -63,7 +68,7 @@ module pwc_epoch_skid #(
     end else begin
       full <= full_next;
       read_pointer <= read_pointer ^ out_pop;
-      write_pointer <= write_pointer ^ push;
+      write_pointer <= write_pointer ^ push ^ tail_pop;
       in_ready <= enable && !(&full_next);
       for (int i = 0; i < 2; i++) begin
         entry_loaded[i] <= push && write_pointer == 1'(i);
diff --git a/rtl/pwc_out_buffer.sv b/rtl/pwc_out_buffer.sv
index a39014e..2abee7f 100644
--- a/rtl/pwc_out_buffer.sv
+++ b/rtl/pwc_out_buffer.sv
@@ -23,6 +23,10 @@ module pwc_out_buffer #(
   logic [COPIES-1:0] read_pointer;      // one copy per output slice
   logic              write_pointer;
   logic              handshake;
+  logic              valid;
+
+  // Held low from the first cycle of reset, as the skid buffer's ready.
+  assign out_valid = valid && rst_n;
 
   assign handshake = out_valid && out_ready;
   assign room = !count[1];
@@ -70,12 +74,12 @@ module pwc_out_buffer #(
       count <= '0;
       read_pointer <= '0;
       write_pointer <= 1'b0;
-      out_valid <= 1'b0;
+      valid <= 1'b0;
     end else begin
       count <= handshake ? count_leave : count_stay;
       read_pointer <= handshake ? ~read_pointer : read_pointer;
       write_pointer <= write_pointer ^ in_valid;
-      out_valid <= handshake ? count_leave != 2'd0 : count_stay != 2'd0;
+      valid <= handshake ? count_leave != 2'd0 : count_stay != 2'd0;
     end
   end
 
diff --git a/rtl/pwc_skid_buffer.sv b/rtl/pwc_skid_buffer.sv
index 6c2ef57..9ea7333 100644
--- a/rtl/pwc_skid_buffer.sv
+++ b/rtl/pwc_skid_buffer.sv
@@ -25,6 +25,11 @@ module pwc_skid_buffer #(
   logic              write_pointer;
   logic              push;
   logic              pop;
+  logic              ready;
+
+  // The reset is itself a flop, so the port stays registered and falls in the
+  // first cycle of reset rather than one edge later.
+  assign in_ready = ready && rst_n;
 
   assign push = in_valid && in_ready;
   assign pop = out_valid && out_ready;
@@ -78,12 +83,12 @@ module pwc_skid_buffer #(
       valid <= '0;
       read_pointer <= '0;
       write_pointer <= 1'b0;
-      in_ready <= 1'b0;
+      ready <= 1'b0;
     end else begin
       valid <= valid_next;
       read_pointer <= read_pointer ^ {COPIES{pop}};
       write_pointer <= write_pointer ^ push;
-      in_ready <= enable && !(&valid_next);
+      ready <= enable && !(&valid_next);
     end
   end
 
