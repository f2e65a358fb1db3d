Revision B1: report receive writes settled as an epoch protocol error.

A write whose rx_epoch is neither the newest epoch nor newest + 1 is settled
as a write of the newest epoch. The ingress now flags each such write as it
leaves the ingress head, with its connection, its rx_epoch and the newest
epoch, and the registers count it in EPOCH_ERRORS (0x20) and keep the latest
in EPOCH_ERROR_LAST (0x24). The report is registered at both ends of the
spine, so it reaches the registers two cycles after the write leaves the
head. Applied by make to a copy of rtl/ under build/.

--- a/rtl/pwc.sv
+++ b/rtl/pwc.sv
@@ -130,6 +130,12 @@
   logic [1:0]                          reg_status;
   logic [31:0]                         reg_rdata;
 
+  // EPOCH PROTOCOL ERRORS
+  logic                                epoch_error_valid;
+  logic [CONN_W-1:0]                   epoch_error_conn;
+  logic [EPOCH_W-1:0]                  epoch_error_rx_epoch;
+  logic [EPOCH_W-1:0]                  epoch_error_epoch;
+
   // RESET SYNCHRONIZERS
   pwc_reset_sync u_core_reset (
     .clk       (core_clk),
@@ -169,7 +175,11 @@
     .inc_epoch      (inc_epoch),
     .held_valid     (held_valid),
     .held_conn      (held_conn),
-    .write_accepted (write_accepted)
+    .write_accepted (write_accepted),
+    .epoch_error_valid (epoch_error_valid),
+    .epoch_error_conn (epoch_error_conn),
+    .epoch_error_rx_epoch (epoch_error_rx_epoch),
+    .epoch_error_epoch (epoch_error_epoch)
   );
 
   // BANKS
@@ -424,6 +434,10 @@
     .newest_epoch      (newest_epoch),
     .drain_epoch       (drain_epoch),
     .init_busy         (init_busy),
+    .epoch_error_valid (epoch_error_valid),
+    .epoch_error_conn  (epoch_error_conn),
+    .epoch_error_rx_epoch (epoch_error_rx_epoch),
+    .epoch_error_epoch (epoch_error_epoch),
     .error_clear_valid (error_clear_valid),
     .error_clear_conn  (error_clear_conn)
   );

--- a/rtl/pwc_ingress.sv
+++ b/rtl/pwc_ingress.sv
@@ -1,4 +1,4 @@
-// Ingress: receive skid buffer, bank hash, bank credits, epoch check and the write broadcast.
+// Ingress: skid buffer, bank hash, bank credits, epoch check and errors, and the write broadcast.
 module pwc_ingress
   import pwc_pkg::*;
 (
@@ -36,7 +36,11 @@
   output logic [2*CONN_W-1:0]    held_conn,
 
   // STATUS
-  output logic                   write_accepted
+  output logic                   write_accepted,
+  output logic                   epoch_error_valid,
+  output logic [CONN_W-1:0]      epoch_error_conn,
+  output logic [EPOCH_W-1:0]     epoch_error_rx_epoch,
+  output logic [EPOCH_W-1:0]     epoch_error_epoch
 );
 
   localparam int CREDIT_W = $clog2(WR_CREDITS + 1);
@@ -78,6 +82,7 @@
   logic [CREDIT_W-1:0]    credits_q [BANKS];
   logic [BANKS-1:0]       has_credit;
   logic                   send;
+  logic                   epoch_error;
 
   // SPINE INPUTS
   always_ff @(posedge core_clk) begin
@@ -126,6 +131,7 @@
   assign opens_next = head.epoch == newest_plus_one;
   assign four_open = newest_plus_one == drain_epoch_q;
   assign write_epoch = opens_next ? newest_plus_one : newest_q;
+  assign epoch_error = head.epoch != newest_q && !opens_next;
 
   // BANK AND CREDIT
   assign bank = fold(head.line);
@@ -188,4 +194,22 @@
     held_conn <= send ? {next.conn, next.conn} : {next.conn, head.conn};
   end
 
+  // EPOCH PROTOCOL ERRORS
+  // The report has its own copies of the connection and epochs, so that the
+  // long way to the registers loads none of the spine's nets. They load on
+  // every cycle, and epoch_error_valid qualifies them.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      epoch_error_valid <= 1'b0;
+    end else begin
+      epoch_error_valid <= send && epoch_error;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    epoch_error_conn <= head.conn;
+    epoch_error_rx_epoch <= head.epoch;
+    epoch_error_epoch <= newest_q;
+  end
+
 endmodule

--- a/rtl/pwc_regs.sv
+++ b/rtl/pwc_regs.sv
@@ -23,6 +23,10 @@
   input  logic [EPOCH_W-1:0] newest_epoch,
   input  logic [EPOCH_W-1:0] drain_epoch,
   input  logic               init_busy,
+  input  logic               epoch_error_valid,
+  input  logic [CONN_W-1:0]  epoch_error_conn,
+  input  logic [EPOCH_W-1:0] epoch_error_rx_epoch,
+  input  logic [EPOCH_W-1:0] epoch_error_epoch,
 
   // ERROR CLEAR
   output logic               error_clear_valid,
@@ -39,6 +43,8 @@
   localparam logic [5:0] REG_ERRORS = 6'h05;
   localparam logic [5:0] REG_ERROR_CLEAR = 6'h06;
   localparam logic [5:0] REG_SCRATCH = 6'h07;
+  localparam logic [5:0] REG_EPOCH_ERRORS = 6'h08;
+  localparam logic [5:0] REG_EPOCH_ERROR_LAST = 6'h09;
 
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_RESET = 2'd1;
@@ -49,12 +55,22 @@
   logic [EPOCH_W-1:0] newest_epoch_q;
   logic [EPOCH_W-1:0] drain_epoch_q;
   logic               init_busy_q;
+  logic               epoch_error_valid_q;
+  logic [CONN_W-1:0]  epoch_error_conn_q;
+  logic [EPOCH_W-1:0] epoch_error_rx_epoch_q;
+  logic [EPOCH_W-1:0] epoch_error_epoch_q;
 
   logic [31:0]        writes;
   logic [31:0]        lines;
   logic [31:0]        flushes;
   logic [31:0]        errors;
   logic [31:0]        scratch_q;
+  logic [31:0]        epoch_errors;
+  logic [31:0]        epoch_error_last;
+  logic               last_seen_q;
+  logic [CONN_W-1:0]  last_conn_q;
+  logic [EPOCH_W-1:0] last_rx_epoch_q;
+  logic [EPOCH_W-1:0] last_epoch_q;
 
   logic               request_sync;
   logic [1:0]         settle_q;
@@ -80,15 +96,25 @@
       newest_epoch_q <= '0;
       drain_epoch_q <= '0;
       init_busy_q <= 1'b1;
+      epoch_error_valid_q <= 1'b0;
     end else begin
       stat_flush_q <= stat_flush;
       stat_error_q <= stat_error;
       newest_epoch_q <= newest_epoch;
       drain_epoch_q <= drain_epoch;
       init_busy_q <= init_busy;
+      epoch_error_valid_q <= epoch_error_valid;
     end
   end
 
+  // The error's fields load on every cycle, and epoch_error_valid_q
+  // qualifies them.
+  always_ff @(posedge core_clk) begin
+    epoch_error_conn_q <= epoch_error_conn;
+    epoch_error_rx_epoch_q <= epoch_error_rx_epoch;
+    epoch_error_epoch_q <= epoch_error_epoch;
+  end
+
   // EVENT COUNTERS
   pwc_counter u_writes (
     .clk       (core_clk),
@@ -118,6 +144,31 @@
     .value     (errors)
   );
 
+  // EPOCH PROTOCOL ERRORS
+  pwc_counter u_epoch_errors (
+    .clk       (core_clk),
+    .rst_n     (core_rst_n),
+    .increment (epoch_error_valid_q),
+    .value     (epoch_errors)
+  );
+
+  // LATEST ERROR
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      last_seen_q <= 1'b0;
+      last_conn_q <= '0;
+      last_rx_epoch_q <= '0;
+      last_epoch_q <= '0;
+    end else if (epoch_error_valid_q) begin
+      last_seen_q <= 1'b1;
+      last_conn_q <= epoch_error_conn_q;
+      last_rx_epoch_q <= epoch_error_rx_epoch_q;
+      last_epoch_q <= epoch_error_epoch_q;
+    end
+  end
+
+  assign epoch_error_last = {last_seen_q, 19'd0, last_epoch_q, last_rx_epoch_q, last_conn_q};
+
   // REQUEST CAPTURE
   // The synchronizer shows 0 for two cycles after reset whatever the ring
   // holds, so settle_q waits that out before a low request clears fresh_q.
@@ -170,15 +221,17 @@
     known = 1'b1;
     read_value = '0;
     case (request_index_q)
-      REG_ID:          read_value = ID_VALUE;
-      REG_EPOCH:       read_value = {15'd0, init_busy_q, 6'd0, drain_epoch_q, 6'd0, newest_epoch_q};
-      REG_WRITES:      read_value = writes;
-      REG_LINES:       read_value = lines;
-      REG_FLUSHES:     read_value = flushes;
-      REG_ERRORS:      read_value = errors;
-      REG_ERROR_CLEAR: read_value = '0;
-      REG_SCRATCH:     read_value = scratch_q;
-      default:     known = 1'b0;
+      REG_ID:               read_value = ID_VALUE;
+      REG_EPOCH:            read_value = {15'd0, init_busy_q, 6'd0, drain_epoch_q, 6'd0, newest_epoch_q};
+      REG_WRITES:           read_value = writes;
+      REG_LINES:            read_value = lines;
+      REG_FLUSHES:          read_value = flushes;
+      REG_ERRORS:           read_value = errors;
+      REG_ERROR_CLEAR:      read_value = '0;
+      REG_SCRATCH:          read_value = scratch_q;
+      REG_EPOCH_ERRORS:     read_value = epoch_errors;
+      REG_EPOCH_ERROR_LAST: read_value = epoch_error_last;
+      default:              known = 1'b0;
     endcase
   end
 
