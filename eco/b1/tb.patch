Revision B1: the bench for the epoch protocol error registers.

B1 answers at offsets 0x20 (EPOCH_ERRORS) and 0x24 (EPOCH_ERROR_LAST), where
A0, B0 and C0 answer status 2, so the bench's probes of unused offsets move
above 0x24. The reference model settles each protocol error into both
registers, and the ring monitor bounds a read under traffic between the
errors surely settled when it was sent and those accepted when it was
answered. The registers and errors runs check the registers at rest, under
traffic of several connections, behind a fifth epoch and a bank without
credit, across a ring reset and a core reset, and with an error as the first
write after a core reset. Every run checks both registers at its end.

The wrap of EPOCH_ERRORS at 2^32 is not covered: no run comes near 2^32
protocol errors, and the bench does not preload the count. It compares the
count modulo 2^32.

Applied by make to a copy of tb/ under build/.

--- a/tb/pwc_ref_model.sv
+++ b/tb/pwc_ref_model.sv
@@ -143,9 +143,22 @@
     longint resets;
     longint count_flushes;
     longint count_errors;
-    longint protocol_epochs;
+    longint count_epoch_errors;
+    bit [31:0] epoch_error_last;
     bit [31:0] scratch;
 
+    // Epoch protocol errors since the last core reset, in rx order, with the
+    // EPOCH_ERROR_LAST value each leaves. The registers count a write only
+    // once it leaves the ingress, which the ports do not show, so a read
+    // under traffic is held between the errors surely settled when it was
+    // sent and those accepted when it was answered. Every write up to the
+    // newest one seen on AXI has left the ingress, which keeps writes in rx
+    // order.
+    int        epoch_error_writes [$];
+    bit [31:0] epoch_error_values [$];
+    int        issued_upto;
+    int        epoch_errors_settled;
+
     function new();
       newest = 0;
       lowest = 0;
@@ -155,6 +168,7 @@
         clear_cycle[c] = -1;
       scratch = '0;
       resets = 0;
+      issued_upto = -1;
       clear_counters();
       epoch_open_writes[0] = 0;
     endfunction
@@ -165,7 +179,11 @@
       count_aw = 0;
       count_flushes = 0;
       count_errors = 0;
-      protocol_epochs = 0;
+      count_epoch_errors = 0;
+      epoch_error_last = '0;
+      epoch_error_writes.delete();
+      epoch_error_values.delete();
+      epoch_errors_settled = 0;
     endfunction
 
     function line_record line_of(bit [39:0] line);
@@ -219,6 +237,23 @@
       return newest;
     endfunction
 
+    // EPOCH PROTOCOL ERRORS
+    // A write of connection conn whose label is neither the newest epoch nor
+    // the next, settled as a write of the newest epoch
+    function void settle_epoch_error(int number, int conn, int label);
+      count_epoch_errors++;
+      epoch_error_last = {1'b1, 19'd0, 2'(newest % 4), 2'(label), 8'(conn)};
+      epoch_error_writes.push_back(number);
+      epoch_error_values.push_back(epoch_error_last);
+    endfunction
+
+    // EPOCH_ERROR_LAST after the first count errors since the core reset
+    function bit [31:0] epoch_error_last_after(longint count);
+      if (count <= 0)
+        return '0;
+      return epoch_error_values[count - 1];
+    endfunction
+
     // INGRESS
     function bit [511:0] write_data(bit [39:0] line, bit [63:0] byte_en, bit [511:0] filler);
       line_record record;
@@ -240,7 +275,7 @@
 
       epoch = effective_epoch(label);
       if (label != newest % 4 && label != (newest + 1) % 4)
-        protocol_epochs++;
+        settle_epoch_error(writes.size(), conn, label);
       if (epoch > newest) begin
         newest = epoch;
         newest_cycle = cycle;
@@ -326,6 +361,8 @@
         if (q + 1 - p > issued.writes)
           issued.writes = q + 1 - p;
         number = record.history[b][q];
+        if (number > issued_upto)
+          issued_upto = number;
         if (first < 0) begin
           first = number;
           issued.conn = writes[number].conn;
@@ -340,6 +377,9 @@
       if (issued.epoch > lowest_then)
         fail($sformatf("line %h of epoch %0d reached AW while epoch %0d still waited for a B",
                        line, issued.epoch % 4, lowest_then % 4));
+      while (epoch_errors_settled < epoch_error_writes.size()
+             && epoch_error_writes[epoch_errors_settled] <= issued_upto)
+        epoch_errors_settled++;
       count_lines++;
       return issued;
     endfunction
--- a/tb/pwc_tb_ring.sv
+++ b/tb/pwc_tb_ring.sv
@@ -24,6 +24,9 @@
   localparam bit [7:0] REG_ERRORS = 8'h14;
   localparam bit [7:0] REG_ERROR_CLEAR = 8'h18;
   localparam bit [7:0] REG_SCRATCH = 8'h1c;
+  localparam bit [7:0] REG_EPOCH_ERRORS = 8'h20;
+  localparam bit [7:0] REG_EPOCH_ERROR_LAST = 8'h24;
+  localparam bit [5:0] REGISTERS = 6'd10;
 
   // A request within three ring cycles of a core reset edge may see either side.
   localparam realtime RESET_EDGE_NS = 30.0;
@@ -38,6 +41,7 @@
     longint    sent_cycle;
     bit        alone;                    // nothing ahead of it in the node when sent
     longint    counts [4];               // WRITES, LINES, FLUSHES, ERRORS when sent
+    longint    epoch_errors_settled;     // when sent
     longint    resets;
   } ring_packet_t;
 
@@ -122,6 +126,7 @@
       packet.sent_cycle = 0;
       packet.alone = 0;
       packet.resets = 0;
+      packet.epoch_errors_settled = 0;
       foreach (packet.counts[i])
         packet.counts[i] = 0;
       send_queue.push_back(packet);
@@ -157,11 +162,15 @@
       bit [7:0]  low;
       bit [7:0]  other;
       bit [7:0]  counter_offset;
+      bit [7:0]  read_only;
       bit [31:0] data;
       choice = random.range(0, 9);
       low = 8'(random.range(0, 3));
-      other = 8'(random.range(8, 63) * 4);
-      counter_offset = 8'(random.range(1, 5) * 4);
+      other = 8'(random.range(int'(REGISTERS), 63) * 4);
+      counter_offset = 8'(random.range(1, 7) * 4);
+      if (counter_offset > REG_ERRORS)
+        counter_offset += 8'h08;
+      read_only = low == 8'd1 ? REG_EPOCH_ERRORS : low == 8'd2 ? REG_EPOCH_ERROR_LAST : REG_ID;
       data = 32'(random.next());
       case (choice)
         0, 1: return request(KIND_READ, REG_ID | low, data);
@@ -171,7 +180,7 @@
         6: return request(KIND_READ, counter_offset, data);
         7: return request(background_writes ? KIND_WRITE : KIND_READ, REG_SCRATCH, data);
         8: return request(KIND_WRITE, other, data);
-        default: return request(KIND_WRITE, REG_ID, data);
+        default: return request(KIND_WRITE, read_only, data);
       endcase
     endfunction
 
@@ -213,7 +222,7 @@
       kind = request_packet.header[31:30];
       status = header[29:28];
       offset = request_packet.header[7:2];
-      exists = offset < 6'd8;
+      exists = offset < REGISTERS;
       own_answers++;
 
       if (header[31:30] != kind + 2'd2 || header[27:0] != request_packet.header[27:0])
@@ -253,6 +262,9 @@
           fail($sformatf("register %h reads %0d, outside the %0d to %0d counted while it was served",
                          {offset, 2'b00}, data, low, high));
       end
+      if (({offset, 2'b00} == REG_EPOCH_ERRORS || {offset, 2'b00} == REG_EPOCH_ERROR_LAST)
+          && request_packet.resets == model.resets)
+        check_epoch_errors({offset, 2'b00}, data, request_packet.epoch_errors_settled, model.count_epoch_errors);
       case ({offset, 2'b00})
         REG_ID:
           if (data != ID_VALUE)
@@ -267,6 +279,23 @@
       endcase
     endfunction
 
+    // A read under traffic may see any error settled while it was served.
+    function void check_epoch_errors(bit [7:0] address, bit [31:0] data, longint low, longint high);
+      bit seen;
+      if (address == REG_EPOCH_ERRORS) begin
+        if (64'(data) < low || 64'(data) > high)
+          fail($sformatf("EPOCH_ERRORS reads %0d, outside the %0d to %0d settled while it was served",
+                         data, low, high));
+        return;
+      end
+      seen = 0;
+      for (longint count = low; count <= high; count++)
+        seen |= data == model.epoch_error_last_after(count);
+      if (!seen)
+        fail($sformatf("EPOCH_ERROR_LAST reads %h, expected %h or one of the %0d errors settled while it was served",
+                       data, model.epoch_error_last_after(low), high - low));
+    endfunction
+
     function longint counter(int index);
       case (index)
         0: return model.count_writes;
@@ -313,6 +342,7 @@
           expected[expected.size() - 1].resets = model.resets;
           for (int i = 0; i < 4; i++)
             expected[expected.size() - 1].counts[i] = counter(i);
+          expected[expected.size() - 1].epoch_errors_settled = model.epoch_errors_settled;
           sending = 0;
         end
       end
--- a/tb/pwc_tb.sv
+++ b/tb/pwc_tb.sv
@@ -729,6 +729,49 @@
       fail($sformatf("%s register reads %h status %0d, expected %h", name, data, status, expected & mask));
   endtask
 
+  // EPOCH PROTOCOL ERRORS
+  // Both registers as the first count protocol errors since the core reset
+  // leave them
+  task automatic expect_epoch_errors(longint count, string when);
+    expect_register(REG_EPOCH_ERRORS, 32'(count), {"EPOCH_ERRORS ", when});
+    expect_register(REG_EPOCH_ERROR_LAST, model.epoch_error_last_after(count), {"EPOCH_ERROR_LAST ", when});
+  endtask
+
+  task automatic write_epoch_errors(bit [31:0] value, string when);
+    bit [1:0]  status;
+    bit [31:0] data;
+    ring_access(KIND_WRITE, REG_EPOCH_ERRORS, value, status, data);
+    if (status != STATUS_OK)
+      fail($sformatf("write to EPOCH_ERRORS %s answered status %0d", when, status));
+    ring_access(KIND_WRITE, REG_EPOCH_ERROR_LAST, value, status, data);
+    if (status != STATUS_OK)
+      fail($sformatf("write to EPOCH_ERROR_LAST %s answered status %0d", when, status));
+    expect_epoch_errors(model.count_epoch_errors, {"after a write ", when});
+  endtask
+
+  // Reads of both registers, sent as soon as the ring takes them
+  task automatic read_epoch_errors(string when);
+    bit [1:0]  status;
+    bit [31:0] data;
+    ring_access(KIND_READ, REG_EPOCH_ERRORS, 32'd0, status, data);
+    $display("NOTE EPOCH_ERRORS %s: status %0d, %0d", when, status, data);
+    ring_access(KIND_READ, REG_EPOCH_ERROR_LAST, 32'd0, status, data);
+    $display("NOTE EPOCH_ERROR_LAST %s: status %0d, %h", when, status, data);
+  endtask
+
+  // The connections that made protocol errors since the first given one
+  function automatic int epoch_error_conns(longint first);
+    bit seen [CONNS];
+    int count;
+    count = 0;
+    foreach (model.epoch_error_values[i])
+      if (i >= first && !seen[model.epoch_error_values[i][7:0]]) begin
+        seen[model.epoch_error_values[i][7:0]] = 1;
+        count++;
+      end
+    return count;
+  endfunction
+
   task automatic wait_ring_idle();
     longint limit;
     limit = ring_cycle + 1000;
@@ -864,6 +907,7 @@
     expect_register(REG_ERRORS, 32'(model.count_errors), "ERRORS");
     expect_register(REG_EPOCH, {15'd0, 1'b0, 6'd0, 2'(model.lowest % 4), 6'd0, 2'(model.newest % 4)}, "EPOCH",
                     32'h0001_0303);
+    expect_epoch_errors(model.count_epoch_errors, "at the end");
     $display("FIGURE cycles %0d", cycle);
   endtask
 
@@ -1958,6 +2002,8 @@
     int        number;
     int        item;
     int        id;
+    int        newest;
+    longint    count;
     bit [1:0]  status;
     bit [31:0] data;
 
@@ -2138,6 +2184,88 @@
     clears.push_back(135);
     clear_connections(clears);
     flush_every_connection();
+
+    // EPOCH PROTOCOL ERRORS
+    // The first write opens epoch n+1. The errors behind it carry n, the
+    // newest before it, or n+3, two past the new newest.
+    section("Protocol errors of several connections in back-to-back writes");
+    wait_idle();
+    count = model.count_epoch_errors;
+    newest = model.newest;
+    void'(queue_write(random_line(), 20, FULL_LINE, LABEL_NEXT, 0, cycle + 10));
+    void'(queue_write(random_line(), 21, FULL_LINE, LABEL_FIXED, newest % 4));
+    void'(queue_write(random_line(), 22, FULL_LINE, LABEL_FIXED, (newest + 3) % 4));
+    void'(queue_write(random_line(), 23, FULL_LINE, LABEL_FIXED, (newest + 1) % 4));
+    void'(queue_write(random_line(), 24, FULL_LINE, LABEL_FIXED, newest % 4));
+    wait_idle();
+    if (model.count_epoch_errors != count + 3)
+      fail($sformatf("bench: %0d protocol errors made, expected 3", model.count_epoch_errors - count));
+    expect_epoch_errors(model.count_epoch_errors, "after back-to-back protocol errors");
+    expect_register(REG_EPOCH_ERROR_LAST, {1'b1, 19'd0, 2'((newest + 1) % 4), 2'(newest % 4), 8'd24},
+                    "EPOCH_ERROR_LAST after back-to-back protocol errors");
+
+    section("Protocol errors of several connections under traffic");
+    count = model.count_epoch_errors;
+    traffic_conns = '{3, 4, 5, 6, 130};
+    traffic_pool.delete();
+    traffic_stale_permille = 50;
+    axi.error_percent = 2;
+    ring.background_percent = 30;
+    flush_percent = 2;
+    traffic_on = 1;
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(250);
+      read_epoch_errors("under traffic");
+    end
+    traffic_on = 0;
+    flush_percent = 0;
+    ring.background_percent = 0;
+    wait_idle();
+    axi.error_percent = 0;
+    traffic_stale_permille = 0;
+    if (epoch_error_conns(count) < 3)
+      fail($sformatf("bench: protocol errors of %0d connections under traffic, expected 3", epoch_error_conns(count)));
+    expect_epoch_errors(model.count_epoch_errors, "after traffic with protocol errors");
+
+    section("A protocol error held at the ingress head by a bank without credit");
+    count = model.count_epoch_errors;
+    starve_bank0();
+    item = queue_write(in_bank(random_line(), 0), 25, FULL_LINE, LABEL_FIXED, (model.newest + 2) % 4);
+    wait_written(item, 200);
+    wait_cycles(40);
+    expect_epoch_errors(count, "while a protocol error waits at the ingress head");
+    open_drain();
+    wait_durable(item, 2000);
+    expect_epoch_errors(count + 1, "once the protocol error left the ingress head");
+    wait_idle();
+
+    // The error names the epoch that was newest before the fifth, which is
+    // no error until the fifth epoch's write settles ahead of it.
+    section("A protocol error behind a fifth epoch");
+    count = model.count_epoch_errors;
+    held = random_line();
+    axi.hold_line(held);
+    void'(queue_write(held, 26));
+    wait_issued(held);
+    for (int i = 0; i < 3; i++)
+      void'(queue_write(random_line(), 27, FULL_LINE, LABEL_NEXT));
+    wait_rx_drained(200);
+    wait_cycles(30);
+    newest = model.newest;
+    void'(queue_write(random_line(), 28, FULL_LINE, LABEL_NEXT));
+    item = queue_write(random_line(), 29, FULL_LINE, LABEL_FIXED, newest % 4);
+    wait_written(item, 200);
+    wait_cycles(30);
+    if (model.newest != newest + 1 || model.lowest != newest - 3)
+      fail($sformatf("bench: epochs %0d to %0d open behind the held line, expected four and a fifth",
+                     model.lowest % 4, model.newest % 4));
+    expect_epoch_errors(count, "while a protocol error waits behind a fifth epoch");
+    axi.release_line(held, cycle + 1);
+    wait_durable(item, 2000);
+    expect_epoch_errors(count + 1, "once the protocol error behind a fifth epoch left the ingress");
+    expect_register(REG_EPOCH_ERROR_LAST, {1'b1, 19'd0, 2'((newest + 1) % 4), 2'(newest % 4), 8'd29},
+                    "EPOCH_ERROR_LAST after the protocol error behind a fifth epoch");
+    wait_idle();
   endtask
 
   // EPOCHS (case 3, case 6)
@@ -2252,8 +2380,9 @@
     number = queue_flush(8, 0, 0);
     wait_flush(number, 1000);
     wait_idle();
-    if (model.protocol_epochs < 3)
-      fail($sformatf("only %0d writes with an out-of-range epoch were made", model.protocol_epochs));
+    if (model.count_epoch_errors < 3)
+      fail($sformatf("only %0d writes with an out-of-range epoch were made", model.count_epoch_errors));
+    expect_epoch_errors(model.count_epoch_errors, "after out-of-range labels");
 
     section("Case 6: closed and unopened epochs under traffic");
     for (int i = 0; i < 2; i++) begin
@@ -2500,6 +2629,8 @@
     bit [31:0] data;
     bit [31:0] writes;
     int        numbers [$];
+    int        second;
+    longint    settled;
 
     section("Map, status and forwarding");
     expect_register(REG_ID, ID_VALUE, "ID");
@@ -2515,9 +2646,12 @@
     expect_register(REG_SCRATCH, 32'h0123_4567, "SCRATCH written at byte 3");
     expect_register(REG_ERROR_CLEAR, 32'd0, "ERROR_CLEAR");
     expect_register(REG_EPOCH, {15'd0, 1'b0, 6'd0, 2'(model.lowest % 4), 6'd0, 2'(model.newest % 4)}, "EPOCH");
+    expect_register(REG_EPOCH_ERRORS, 32'd0, "EPOCH_ERRORS after reset");
+    expect_register(REG_EPOCH_ERROR_LAST, 32'd0, "EPOCH_ERROR_LAST after reset");
+    write_epoch_errors(32'hffff_ffff, "after reset");
     for (int i = 0; i < 5; i++) begin
       bit [7:0] address;
-      address = i == 0 ? 8'h20 : i == 1 ? 8'h24 : i == 2 ? 8'h40 : i == 3 ? 8'h80 : 8'hfc;
+      address = i == 0 ? 8'h28 : i == 1 ? 8'h3c : i == 2 ? 8'h40 : i == 3 ? 8'h80 : 8'hfc;
       ring_access(KIND_READ, address, 32'h1234_5678, status, data);
       if (status != STATUS_NO_REGISTER || data != 32'd0)
         fail($sformatf("read of offset %h answered status %0d data %h", address, status, data));
@@ -2539,6 +2673,7 @@
     traffic_conns = '{2, 3};
     traffic_gap_percent = 30;
     traffic_advance_every = 300;
+    traffic_stale_permille = 20;
     flush_offsets = '{0, 1};
     flush_percent = 1;
     traffic_on = 1;
@@ -2567,6 +2702,98 @@
     expect_register(REG_LINES, 32'(model.count_aw), "LINES");
     expect_register(REG_FLUSHES, 32'(model.count_flushes), "FLUSHES");
     expect_register(REG_ERRORS, 32'(model.count_errors), "ERRORS");
+    if (epoch_error_conns(0) < 2)
+      fail($sformatf("bench: protocol errors of %0d connections beside the ring bursts, expected 2",
+                     epoch_error_conns(0)));
+    expect_epoch_errors(model.count_epoch_errors, "at rest");
+    expect_register(REG_EPOCH_ERRORS | 8'h3, 32'(model.count_epoch_errors), "EPOCH_ERRORS at byte 3");
+    expect_register(REG_EPOCH_ERROR_LAST | 8'h1, model.epoch_error_last, "EPOCH_ERROR_LAST at byte 1");
+    write_epoch_errors(32'd0, "at rest");
+
+    // EPOCH PROTOCOL ERRORS ACROSS RESETS
+    // The first read after each reset goes in the first ring cycle that takes
+    // it. A read that meets the edge of a core reset may answer either way,
+    // and the ring monitor checks what it carries.
+    section("Ring reset alone under traffic with protocol errors");
+    traffic_conns = '{2, 3, 9};
+    traffic_stale_permille = 40;
+    traffic_advance_every = 100;
+    ring.background_percent = 30;
+    traffic_on = 1;
+    wait_cycles(400);
+    ring.background_percent = 0;
+    wait_ring_idle();
+    read_epoch_errors("before the ring reset");
+    settled = model.epoch_errors_settled;
+    if (settled == 0)
+      fail("bench: no protocol error settled before the ring reset");
+    ring_reset_request = 8;
+    wait (!ring_rst_n);
+    while (ring_cycle <= ring_fall_cycle + RESET_EDGES)
+      @(posedge ring_clk);
+    numbers.delete();
+    numbers.push_back(ring.request(KIND_READ, REG_EPOCH_ERRORS, 32'd0));
+    numbers.push_back(ring.request(KIND_READ, REG_EPOCH_ERROR_LAST, 32'd0));
+    wait (ring_rst_n);
+    wait_ring_idle();
+    if (!ring.result_header.exists(numbers[0]) || ring.result_header[numbers[0]][29:28] != STATUS_OK
+        || ring.result_data[numbers[0]] < 32'(settled))
+      fail($sformatf("EPOCH_ERRORS read in the first ring cycle after a ring reset went wrong, %0d settled before it",
+                     settled));
+    if (!ring.result_header.exists(numbers[1]) || ring.result_header[numbers[1]][29:28] != STATUS_OK
+        || !ring.result_data[numbers[1]][31])
+      fail("EPOCH_ERROR_LAST read just after a ring reset went wrong");
+    wait_cycles(200);
+    traffic_on = 0;
+    wait_idle();
+    expect_epoch_errors(model.count_epoch_errors, "after a ring reset under traffic");
+
+    section("Core reset under traffic with protocol errors");
+    traffic_on = 1;
+    wait_cycles(400);
+    if (model.count_epoch_errors == 0)
+      fail("bench: no protocol error before the core reset");
+    core_reset_request = 400;
+    wait (!core_rst_n);
+    traffic_on = 0;
+    wait_cycles(40);
+    ring_access(KIND_READ, REG_EPOCH_ERRORS, 32'd0, status, data);
+    if (status != STATUS_RESET)
+      fail($sformatf("EPOCH_ERRORS read during core reset answered status %0d", status));
+    ring_access(KIND_READ, REG_EPOCH_ERROR_LAST, 32'd0, status, data);
+    if (status != STATUS_RESET)
+      fail($sformatf("EPOCH_ERROR_LAST read during core reset answered status %0d", status));
+    wait (core_rst_n);
+    numbers.delete();
+    numbers.push_back(ring.request(KIND_READ, REG_EPOCH_ERROR_LAST, 32'd0));
+    numbers.push_back(ring.request(KIND_READ, REG_EPOCH_ERRORS, 32'd0));
+    wait_ring_idle();
+    foreach (numbers[i])
+      if (!ring.result_header.exists(numbers[i]))
+        fail("register read just after a core reset not answered");
+      else if (ring.result_header[numbers[i]][29:28] == STATUS_OK && ring.result_data[numbers[i]] != 32'd0)
+        fail($sformatf("register %h reads %h just after a core reset", ring.result_header[numbers[i]][7:0],
+                       ring.result_data[numbers[i]]));
+    wait_idle();
+    expect_epoch_errors(model.count_epoch_errors, "after a core reset under traffic");
+
+    section("A protocol error as the first write after a core reset");
+    core_reset_request = 20;
+    wait (!core_rst_n);
+    void'(queue_write(random_line(), 44, FULL_LINE, LABEL_FIXED, 2, core_fall_cycle + RESET_EDGES + 1));
+    second = queue_write(random_line(), 45);
+    wait (core_rst_n);
+    numbers.delete();
+    numbers.push_back(ring.request(KIND_READ, REG_EPOCH_ERRORS, 32'd0));
+    wait_ring_idle();
+    wait_durable(second, 1000);
+    if (model.count_writes != 2 || model.count_epoch_errors != 1)
+      fail($sformatf("bench: %0d writes and %0d protocol errors since the core reset, expected 2 and 1",
+                     model.count_writes, model.count_epoch_errors));
+    expect_epoch_errors(1, "after a protocol error as the first write after a core reset");
+    expect_register(REG_EPOCH_ERROR_LAST, {1'b1, 19'd0, 2'd0, 2'd2, 8'd44},
+                    "EPOCH_ERROR_LAST after a protocol error as the first write after a core reset");
+    traffic_stale_permille = 0;
   endtask
 
   // RANDOM
