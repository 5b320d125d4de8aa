--- a/tb/vsb_axi_slave.sv
+++ b/tb/vsb_axi_slave.sv
@@ -28,7 +28,7 @@
 );
   import vsb_model::*;
 
-  localparam int MAXIMUM_OUTSTANDING = 8;
+  localparam int MAXIMUM_OUTSTANDING = 16;
   localparam real DRIVE_DELAY = 0.1;
 
   random_source random;
--- a/tb/vsb_top_tb.sv
+++ b/tb/vsb_top_tb.sv
@@ -306,6 +306,28 @@
     end
   end
 
+  // bursts whose address was accepted and whose last beat has not been transferred
+  // The AXI master's queue of burst lengths holds the accepted bursts whose last beat is not yet fetched, and its data
+  // and skid registers hold at most two fetched beats, so this counts the queue and any burst whose last beat waits in
+  // them. The FIFO frees a burst's header slot only at its last beat on AXI, so the count never passes 8.
+  int queued = 0;
+  int queued_peak = 0;
+
+  always @(posedge fabric_clk) begin
+    if (fabric_rst_n !== 1'b1)
+      queued = 0;
+    else begin
+      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
+        queued++;
+      if (axi_wvalid === 1'b1 && axi_wready === 1'b1 && axi_wlast === 1'b1)
+        queued--;
+      if (queued > queued_peak)
+        queued_peak = queued;
+      if (checks_armed && queued > 8)
+        fail($sformatf("%0d bursts accepted without their last beat, more than the 8 in the FIFO", queued));
+    end
+  end
+
   always @(negedge core_rst_n) begin
     if (model != null) begin
       model.reset();
@@ -580,15 +602,27 @@
   // record starts within a line: 64-byte boundaries, then each of the line's last three beats
   int line_starts [4] = '{0, 5, 6, 7};
 
+  // with no delay named, responses at the grade's bound of 44 cycles and at release 1.5's of 90; +past_bound expects
+  // the rate to fall short of 950
   task automatic test_late_start();
     int response_delay;
+    if ($value$plusargs("response_delay=%d", response_delay))
+      late_starts(response_delay, $test$plusargs("past_bound"));
+    else begin
+      late_starts(44, 0);
+      late_starts(90, 0);
+    end
+  endtask
+
+  task automatic late_starts(int response_delay, bit past_bound);
     int rate;
     int lowest;
-    if (!$value$plusargs("response_delay=%d", response_delay))
-      response_delay = 44;
     response_delay_min = response_delay;
     response_delay_max = response_delay;
     response_timing = 1;
+    measured_delay_low = -1;
+    measured_delay_high = -1;
+    outstanding_peak = 0;
     send(screen_packet(32, 16));
     lowest = 1000000;
     foreach (line_starts[i]) begin
@@ -602,8 +636,17 @@
       fail($sformatf("responses %0d to %0d cycles after their bursts' last beats, not %0d", measured_delay_low,
                      measured_delay_high, response_delay));
     $display("FIGURE prims_per_kcycle_response%0d %0d", response_delay, lowest);
-    if (lowest < 950)
+    if (past_bound && lowest >= 950)
+      fail($sformatf("%0d primitives per 1000 cycles with responses %0d cycles late, past the bound, not fewer than 950", lowest,
+                     response_delay));
+    if (!past_bound && lowest < 950)
       fail($sformatf("%0d primitives per 1000 cycles with responses %0d cycles late, fewer than 950", lowest, response_delay));
+
+    // from 90 cycles on the bursts waiting for their responses, AW handshakes less B handshakes in the slave, reach the
+    // limit
+    if (response_delay >= 90 && outstanding_peak != 16)
+      fail($sformatf("at most %0d bursts waited for a response with responses %0d cycles late, not 16", outstanding_peak,
+                     response_delay));
   endtask
 
   // records of 44 beats from one start
@@ -922,29 +965,82 @@
       fail($sformatf("status error %b bresp %0d, expected 1 and %0d", status_axi_error, status_axi_bresp, scoreboard.status_code));
     $display("axi: %0d bursts, first error response %0d, at most %0d bursts waited for a response", scoreboard.bursts_written,
              scoreboard.status_code, outstanding_peak);
+    queue_fill();
+  endtask
+
+  // records of 5, 5, 4, 4 and 7 beats from a line's start give 8 bursts in 25 of the FIFO's 32 beats (5, 3 2, 4, 2 2,
+  // 6 1); W is stalled, so each has its address accepted and none its last beat fetched
+  // The FIFO takes a beat only with room for two more headers, so the eighth burst must be a single beat pushed in the
+  // cycle of the seventh's header: a record's last beat on a line's first beat. A record that starts on a line's last
+  // beat comes four cycles or more after the one before and waits. The data and skid registers hold the first two of
+  // the first burst's five beats, so the count at the ports is the queue's.
+  int fill_lengths [5] = '{5, 5, 4, 4, 7};
+
+  // The fix's review built the fill from six records of 4 beats from a line's start, one of 7
+  // and one from a line's last beat. That reaches 7: the FIFO takes a beat only with room for
+  // two more headers, so an eighth burst can only be the one-beat tail of the record whose
+  // seventh burst is pushed. +fill_review runs those records.
+  int review_lengths [8] = '{4, 4, 4, 4, 4, 4, 7, 4};
+
+  task automatic queue_fill();
+    longint start;
+    int beats;
+    int filled;
+    address_ready_percent = 100;
+    data_ready_percent = 0;
+    response_delay_min = 0;
+    response_delay_max = 20;
+    fabric_cycles(2);
+    beats = scoreboard.beats_written;
+    queued_peak = 0;
+    send(clear_packet(1000));
+    send(screen_packet(1, 64));
+    send(ring_packet(28'h01400, 1));
+    if ($test$plusargs("fill_review"))
+      foreach (review_lengths[i])
+        send_fields(record_of(review_lengths[i]));
+    else
+      foreach (fill_lengths[i])
+        send_fields(record_of(fill_lengths[i]));
+    start = fabric_cycle;
+    while (queued < 8 && fabric_cycle < start + 4000)
+      @(posedge fabric_clk);
+    filled = int'(fabric_cycle - start);
+    fabric_cycles(300);
+    $display("axi: with W stalled, %0d bursts accepted without their last beat after %0d cycles, at most %0d", queued, filled,
+             queued_peak);
+    if (queued_peak != 8 || queued != 8)
+      fail($sformatf("with W stalled, at most %0d bursts accepted without their last beat and %0d at the end, not 8", queued_peak,
+                     queued));
+    if (scoreboard.beats_written != beats)
+      fail("a beat moved with W stalled");
+    data_ready_percent = 100;
+    drain(20000);
   endtask
 
   logic [255:0] pending_after_reset [$];
 
   // core reset just after an edge with a transfer pending, then the packets queued in after, the first of them
   // offered from the reset on
-  task automatic core_reset_pulse(string label);
+  task automatic core_reset_pulse(string label, int waiting = 0);
     longint start;
-    longint release_cycle;
     int taken_before;
+    int edges;
     start = core_cycle;
     do begin
       @(posedge core_clk);
       #(STEP_DELAY);
-    end while (!(prim_valid === 1'b1 && prim_ready === 1'b1) && core_cycle < start + 2000);
-    if (!(prim_valid === 1'b1 && prim_ready === 1'b1))
-      fail("no transfer pending to interrupt");
+    end while (!(prim_valid === 1'b1 && prim_ready === 1'b1 && outstanding >= waiting) && core_cycle < start + 20000);
+    if (!(prim_valid === 1'b1 && prim_ready === 1'b1 && outstanding >= waiting))
+      fail($sformatf("no transfer pending with %0d bursts waiting for their responses to interrupt", waiting));
     stream.delete();
     core_rst_n = 1'b0;
     #0.01;
     if (prim_ready !== 1'b0)
       fail("prim_ready still high after the core reset was asserted");
     $display("core_reset: %s asserted after %0d packets, %0d records expected", label, packets_accepted, model.records);
+    if (waiting > 0)
+      $display("core_reset: %s asserted with %0d bursts waiting for their responses", label, outstanding);
     stream = pending_after_reset;
     pending_after_reset.delete();
     prim_data = stream.pop_front();
@@ -953,13 +1049,21 @@
     core_cycles(6);
     #(STEP_DELAY);
     core_rst_n = 1'b1;
-    release_cycle = core_cycle;
-    while (packets_accepted == taken_before && core_cycle < release_cycle + 64)
-      @(posedge core_clk);
+
+    // the logic leaves reset at the second edge after the release, and the packet offered from the reset on is
+    // taken at the first edge after it
+    edges = 0;
+    while (prim_ready !== 1'b1 && edges < 64) begin
+      core_cycles(1);
+      edges++;
+    end
+    core_cycles(1);
+    if (edges != 2)
+      fail($sformatf("prim_ready rose after edge %0d from the release, not the second", edges));
     if (packets_accepted == taken_before)
-      fail("no packet taken in 64 cycles after the core reset");
+      fail("the packet offered was not taken in the first cycle in which prim_ready was high");
     else
-      $display("core_reset: first packet taken %0d cycles after the release", core_cycle - release_cycle);
+      $display("core_reset: first packet taken %0d cycles after the release", edges + 1);
   endtask
 
   task automatic test_core_reset();
@@ -999,11 +1103,37 @@
     core_reset_pulse("second reset");
     drain(40000);
     $display("core_reset: %0d bursts from before a reset written after it", scoreboard.tail_bursts);
+
+    // a third while 16 bursts wait for their responses: the fabric side goes on, and writes every burst whose header
+    // was pushed
+    address_ready_percent = 100;
+    data_ready_percent = 100;
+    response_delay_min = 150;
+    response_delay_max = 200;
+    written = scoreboard.tail_bursts;
+    send(screen_packet(16, 16));
+    send(ring_packet(28'h03c00, 4));
+    for (int k = 0; k < 200; k++)
+      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25)));
+    pending_after_reset.push_back(ring_packet(28'h03a00, 2));
+    pending_after_reset.push_back(screen_packet(16, 16));
+    for (int k = 0; k < 100; k++)
+      pending_after_reset.push_back(primitive_packet(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25))));
+    pending_after_reset.push_back(primitive_packet(covering(0, 63, 0, 63, 65535, 0, 1)));
+    start = core_cycle;
+    while (outstanding < 16 && core_cycle < start + 20000)
+      @(posedge core_clk);
+    core_cycles(100);
+    core_reset_pulse("third reset", 16);
+    drain(60000);
+    $display("core_reset: %0d bursts from before the third reset written after it", scoreboard.tail_bursts - written);
+    if (scoreboard.tail_bursts == written)
+      fail("no burst from before the third reset written after it");
   endtask
 
   task automatic test_fabric_reset();
     longint start;
-    longint release_cycle;
+    bit pulsed;
     address_ready_percent = 70;
     data_ready_percent = 60;
     response_delay_max = 10;
@@ -1021,13 +1151,55 @@
     if (status_axi_error !== 1'b1)
       fail("no error status to clear");
 
-    // reset just after an edge inside a burst
+    fabric_reset_pulse("first reset", 0, pulsed);
+    drain(40000);
+
+    // a second while 16 bursts wait for their responses, which never come; the count restarts from none
+    address_ready_percent = 100;
+    data_ready_percent = 70;
+    response_delay_min = 150;
+    response_delay_max = 200;
+    send(ring_packet(28'h04800, 4));
+    for (int k = 0; k < 300; k++)
+      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25)));
+    fabric_reset_pulse("second reset", 16, pulsed);
+    start = fabric_cycle;
+    while (pulsed && outstanding < 16 && fabric_cycle < start + 20000)
+      @(posedge fabric_clk);
+    if (pulsed && outstanding < 16)
+      fail($sformatf("%0d bursts waited for their responses after the second reset, not 16 again", outstanding));
+    else if (pulsed)
+      $display("fabric_reset: 16 bursts waited for their responses again %0d cycles after the second reset", fabric_cycle - start);
+    drain(60000);
+  endtask
+
+  // inside a burst, with as many bursts waiting for their responses
+  // The queue's size is tested apart, because Verilator need not cut && short before the empty queue's entry.
+  function automatic bit burst_cut(int waiting);
+    if (axi_wvalid !== 1'b1 || scoreboard.in_flight.size() == 0 || outstanding < waiting)
+      return 0;
+    return scoreboard.in_flight[0].taken > 0;
+  endfunction
+
+  // reset just after an edge inside a burst
+  task automatic fabric_reset_pulse(string label, int waiting, output bit pulsed);
+    longint start;
+    longint release_cycle;
+    int edges;
+    pulsed = 0;
+    start = fabric_cycle;
     do begin
       @(posedge fabric_clk);
       #(STEP_DELAY);
-    end while (!(axi_wvalid === 1'b1 && scoreboard.in_flight.size() > 0 && scoreboard.in_flight[0].taken > 0) && fabric_cycle < start + 40000);
-    if (!(axi_wvalid === 1'b1 && scoreboard.in_flight.size() > 0 && scoreboard.in_flight[0].taken > 0))
-      fail("no burst to interrupt");
+    end while (!burst_cut(waiting) && fabric_cycle < start + 40000);
+    if (!burst_cut(waiting)) begin
+      fail($sformatf("no burst to interrupt with %0d bursts waiting for their responses", waiting));
+      if (waiting > 0)
+        return;
+    end
+    pulsed = 1;
+    if (waiting > 0)
+      $display("fabric_reset: %s asserted with %0d bursts waiting for their responses", label, outstanding);
     fabric_rst_n = 1'b0;
     #0.01;
     if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
@@ -1041,13 +1213,25 @@
     fabric_rst_n = 1'b1;
     release_cycle = fabric_cycle;
     first_address_cycle = -1;
+
+    // the logic leaves reset at the second edge after the release, takes the header in its first cycle and offers
+    // the address in its second, the first that the interface allows
+    edges = 0;
+    while (axi_awvalid !== 1'b1 && edges < 200) begin
+      fabric_cycles(1);
+      edges++;
+    end
+    if (edges != 3)
+      fail($sformatf("axi_awvalid rose after edge %0d from the release, not the third", edges));
     while (first_address_cycle < 0 && fabric_cycle < release_cycle + 200)
       @(posedge fabric_clk);
     if (first_address_cycle < 0)
       fail("no burst issued in 200 cycles after the fabric reset");
     else
       $display("fabric_reset: first burst issued %0d cycles after the release", first_address_cycle - release_cycle);
-    drain(40000);
+    if (waiting > 0 && first_address_cycle >= 0 && first_address_cycle != release_cycle + 4)
+      fail($sformatf("the first burst after the reset taken %0d cycles after the release, with axi_awready high, not 4",
+                     first_address_cycle - release_cycle));
   endtask
 
   task automatic bist_pass(bit expect_fail);
