Revision B2: the bench for the two mended faults.

The ports of a domain must be quiet from the cycle before the third edge
after its reset pin falls, also at power-up, so no transfer completes at
that edge; the resets run gains a core reset and a ring reset with every
valid into the block high and AW, W and an acknowledgement waiting on their
readies. The flush_latency run gains a flush of a connection whose only
write is durable, accepted behind eight flushes of connections that go on
writing for 2,600 cycles, first eight writers and then one; it must be
acknowledged within five cycles of its handshake. With eight writers the
run goes on: a flush of the durable connection that names an epoch which a
writer opens just ahead of it must not wait for the stream, three writers'
flushes of an epoch three back, which cover no write, must be acknowledged
within 40 cycles also after waiting in the input buffer, and two more
writers' flushes that fill the input buffer must not be acknowledged while
their connections write, nor cost the stream more than one write in eight.
The reference model says how long a flush may wait. The patched bench fails
both runs on B1's RTL.

Applied by make to a copy of B1's patched tb/ under build/.

diff --git a/tb/pwc_ref_model.sv b/tb/pwc_ref_model.sv
index 1cfb492..16b6341 100644
--- a/tb/pwc_ref_model.sv
+++ b/tb/pwc_ref_model.sv
@@ -421,6 +421,11 @@ package pwc_ref_model;
     endfunction
 
     // FLUSH
+    // How long a flush waits is the bench's to check, not the model's. A
+    // flush whose covered writes all have their B is acknowledged within five
+    // cycles of its handshake, also while eight flushes of connections that
+    // go on writing hold every pending entry. One that still waits for a B
+    // and finds them all taken is checked again every 16 cycles.
     function void request_flush(int number, longint cycle, int conn, int label);
       flush_record_t f;
       f.number = number;
diff --git a/tb/pwc_tb.sv b/tb/pwc_tb.sv
index 52f4e4d..46b35f7 100644
--- a/tb/pwc_tb.sv
+++ b/tb/pwc_tb.sv
@@ -183,9 +183,12 @@ module pwc_tb;
   bit     core_known = 0;                     // outputs mean nothing before the first reset acts
   bit     ring_known = 0;
 
+  // The synchronized reset is asserted at the second edge after the pin
+  // falls, so the ports are quiet from then on and no transfer completes at
+  // the third edge, also at power-up.
   function automatic bit core_quiet();
     if (!core_rst_n)
-      return cycle - core_fall_cycle >= RESET_EDGES;
+      return cycle - core_fall_cycle >= RESET_EDGES - 1;
     return cycle - core_rise_cycle <= RESET_EDGES - 1;
   endfunction
 
@@ -195,7 +198,7 @@ module pwc_tb;
 
   function automatic bit ring_quiet();
     if (!ring_rst_n)
-      return ring_cycle - ring_fall_cycle >= RESET_EDGES;
+      return ring_cycle - ring_fall_cycle >= RESET_EDGES - 1;
     return ring_cycle - ring_rise_cycle <= RESET_EDGES - 1;
   endfunction
 
@@ -1132,12 +1135,53 @@ module pwc_tb;
     ring.background_percent = 30;
     ring.background_writes = 1;
     wait_cycles(600);
+
+    // Every valid into the block is high and AW, W and an acknowledgement
+    // wait on their readies when each reset pin falls, so a port that is
+    // still ready or valid at the third edge completes a transfer there.
+    section("Core reset and ring reset with every port in a transfer");
+    traffic_conns = '{5, 6};
+    traffic_full_percent = 100;
+    traffic_on = 1;
+    ring.background_percent = 100;
+    wait_cycles(40);
+    axi.aw_ready.set(READY_STALL);
+    axi.w_ready.set(READY_STALL);
+    ack_ready.set(READY_STALL);
+    number = queue_flush(7, 0, 0);
+    wait_cycles(40);
+    for (int c = 8; c < 14; c++)
+      void'(queue_flush(c, 0, 0));
+    wait_cycles(2);
+    core_reset_request = 4;
+    wait (!core_rst_n);
+    wait_until_cycle(core_fall_cycle + RESET_EDGES - 1);
+    $display("NOTE core reset: before the third edge rx_valid %b flush_req_valid %b flush_ack_valid %b awvalid %b ring_in_valid %b",
+             rx_valid, flush_req_valid, flush_ack_valid, m_axi_awvalid, ring_in_valid);
+    wait (core_rst_n);
+    axi.aw_ready.set(READY_ALWAYS);
+    axi.w_ready.set(READY_ALWAYS);
+    ack_ready.set(READY_ALWAYS);
+    wait_cycles(READY_CYCLES + 100);
+    ring_reset_request = 4;
+    wait (!ring_rst_n);
+    while (ring_cycle < ring_fall_cycle + RESET_EDGES - 1)
+      @(posedge ring_clk);
+    $display("NOTE ring reset: before the third edge ring_in_valid %b", ring_in_valid);
+    wait (ring_rst_n);
+    traffic_on = 0;
+    ring.background_percent = 30;
+    wait_cycles(300);
   endtask
 
   // FLUSH LATENCY
   task automatic test_flush_latency();
     int        number;
     int        numbers [$];
+    longint    accepted;
+    int        back [$];
+    real       rate_before;
+    real       rate_after;
     int        items [$];
     bit [39:0] lines [$];
     longint    start;
@@ -1333,6 +1377,92 @@ module pwc_tb;
     end
     wait_idle();
 
+    // Eight flushes of connections that go on writing take every pending
+    // entry and are never released while the stream lasts. A later flush of
+    // a connection whose only write is durable must still be acknowledged at
+    // once. The stream comes from eight connections, then from one.
+    section("Flush of a durable connection behind eight flushes of writers");
+    axi.latency_min = 2;
+    axi.latency_max = 20;
+    for (int writers = PENDING; writers >= 1; writers -= PENDING - 1) begin
+      number = queue_write(random_line(), 200);
+      wait_durable(number);
+      items.delete();
+      start = cycle;
+      for (int i = 0; i < 2600; i++)
+        items.push_back(queue_write(random_line(), 10 + i % writers, FULL_LINE,
+                                    writers == PENDING && i == 400 ? LABEL_NEXT : LABEL_NEWEST));
+      wait_until_cycle(start + 100);
+      numbers.delete();
+      for (int c = 0; c < PENDING; c++)
+        numbers.push_back(queue_flush(10 + c % writers, 0, 0));
+      wait_until_cycle(start + 200);
+      number = queue_flush(200, 0, 0);
+      expect_unheld(number, items[items.size() - 1],
+                    $sformatf("flush of a durable connection behind the flushes of %0d writers", writers));
+      if (flush_latency(number) > 5)
+        fail($sformatf("flush of a durable connection behind the flushes of %0d writers acknowledged %0d cycles after its handshake, limit 5",
+                       writers, flush_latency(number)));
+
+      // A writer's write opens the next epoch just ahead of a flush of the
+      // durable connection that names it. The flush waits in the spare until
+      // that write has passed the count, not for the stream. The eight
+      // writers' flushes are then released, and eight more name the new
+      // epoch.
+      if (writers == PENDING) begin
+        while (!item_write.exists(items[400]) && cycle < start + 4000)
+          @(posedge core_clk);
+        number = queue_flush(200, 0, 0);
+        expect_unheld(number, items[items.size() - 1], "flush of a durable connection naming an epoch opened just ahead of it");
+        foreach (numbers[i])
+          wait_flush(numbers[i], 400);
+        numbers.delete();
+        for (int c = 0; c < PENDING; c++)
+          numbers.push_back(queue_flush(10 + c, 0, 0));
+        wait_cycles(100);
+
+        // Writers flush an epoch three back, which covers no write, so the
+        // spare acknowledges each even after it waited in the input buffer
+        // behind the others.
+        back.delete();
+        for (int c = 0; c < 3; c++)
+          back.push_back(queue_flush(10 + c, 0, 3));
+        for (int c = 0; c < 3; c++) begin
+          number = back[c];
+          expect_unheld(number, items[items.size() - 1],
+                        $sformatf("flush of an epoch three back by writer %0d behind eight pending flushes", c));
+          if (flush_latency(number) > 40)
+            fail($sformatf("flush of an epoch three back by writer %0d behind eight pending flushes acknowledged %0d cycles after its handshake, limit 40",
+                           c, flush_latency(number)));
+        end
+      end
+
+      // Two more flushes of writers must wait for a B and fill the input
+      // buffer. The spare checks each again within 16 cycles, and these
+      // checks may cost the stream one write in eight at most.
+      if (writers == PENDING) begin
+        accepted = rx_accepted;
+        wait_cycles(800);
+        rate_before = real'(rx_accepted - accepted) / 800.0;
+        numbers.push_back(queue_flush(10, 0, 0));
+        numbers.push_back(queue_flush(11, 0, 0));
+        wait_cycles(40);
+        accepted = rx_accepted;
+        wait_cycles(800);
+        rate_after = real'(rx_accepted - accepted) / 800.0;
+        $display("NOTE writes a cycle behind eight pending flushes: %0.3f, with two more flushes waiting: %0.3f",
+                 rate_before, rate_after);
+        if (flush_done(numbers[PENDING]) || flush_done(numbers[PENDING + 1]))
+          fail("a flush of a writer behind eight pending flushes acknowledged while its connection writes");
+        else if (rate_before - rate_after > 0.125)
+          fail($sformatf("two flushes waiting behind eight pending flushes took %0.3f of the writes, limit 0.125",
+                         rate_before - rate_after));
+      end
+      foreach (numbers[i])
+        wait_flush(numbers[i], 6000);
+      wait_idle();
+    end
+
     // Lines of even connections and flushes of other even connections, so
     // that every flush read takes the count macro that the B updates need.
     section("B responses back to back while flushes read the same count macros");
