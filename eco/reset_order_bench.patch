diff -ruN a/model/vsb_model.sv b/model/vsb_model.sv
--- a/model/vsb_model.sv
+++ b/model/vsb_model.sv
@@ -380,6 +380,7 @@
     write_beat tail [$];
     burst in_flight [$];
     burst replay [$];
+    logic [127:0] early [$];
     int beats_written;
     int bursts_written;
     int tail_bursts;
@@ -397,6 +398,8 @@
     function string take_address(logic [39:0] address, int length);
       burst entry;
       bit line_end;
+      string message;
+      string line;
       entry = new();
       entry.address = address;
       entry.length = length;
@@ -448,15 +451,25 @@
           return $sformatf("burst at %h of %0d beats stops at %h, record %0d beat %0d, before the end of its line or record",
                            address, length, entry.beats[i].address, entry.beats[i].record, entry.beats[i].beat);
       end
-      return "";
+
+      // beats that came ahead of this address
+      message = "";
+      while (early.size() > 0 && in_flight.size() > 0) begin
+        line = take_data(early.pop_front());
+        if (message == "")
+          message = line;
+      end
+      return message;
     endfunction
 
     function string take_data(logic [127:0] data);
       burst entry;
       write_beat beat;
       string message;
-      if (in_flight.size() == 0)
-        return "write data with no burst address taken";
+      if (in_flight.size() == 0) begin
+        early.push_back(data);
+        return "";
+      end
       entry = in_flight[0];
       beat = entry.beats[entry.taken];
       message = "";
@@ -492,6 +505,7 @@
       end
       replay = in_flight;
       in_flight.delete();
+      early.delete();
       status_error = 0;
       status_code = 2'd0;
     endfunction
@@ -503,7 +517,7 @@
     endfunction
 
     function bit done();
-      return expected.size() == 0 && in_flight.size() == 0 && replay.size() == 0;
+      return expected.size() == 0 && in_flight.size() == 0 && replay.size() == 0 && early.size() == 0;
     endfunction
   endclass
 
diff -ruN a/tb/vsb_axi_slave.sv b/tb/vsb_axi_slave.sv
--- a/tb/vsb_axi_slave.sv
+++ b/tb/vsb_axi_slave.sv
@@ -19,6 +19,7 @@
   input  logic         axi_bready,
   input  int           address_ready_percent,
   input  int           data_ready_percent,
+  input  bit           address_with_data,
   input  int           response_delay_min,
   input  int           response_delay_max,
   input  logic [1:0]   response_code,
@@ -37,6 +38,9 @@
   logic [39:0] burst_address [$];
   int burst_length [$];
   int taken;
+  logic [127:0] held_data [$];
+  logic held_last [$];
+  logic address_ready;
   longint response_due [$];
   longint cycle;
   bit in_burst;
@@ -52,7 +56,7 @@
   initial begin
     started = 0;
     taken = 0;
-    axi_awready = 1'b0;
+    address_ready = 1'b0;
     axi_wready = 1'b0;
     axi_bid = 4'd0;
     axi_bresp = 2'd0;
@@ -75,6 +79,10 @@
       $display("BENCH FAIL: axi at %0t: %s", $realtime, message);
   endfunction
 
+  // with address_with_data set, AWREADY rises only in a cycle with both AWVALID and WVALID high, as a slave that
+  // waits for write data before it takes the address may do
+  assign axi_awready = address_ready && (!address_with_data || axi_awvalid === 1'b1 && axi_wvalid === 1'b1);
+
   function automatic logic [127:0] read_word(logic [39:0] address);
     if (!memory.exists(address))
       return 'x;
@@ -86,6 +94,7 @@
     logic data_fire;
     logic response_fire;
     logic [39:0] address;
+    logic last;
     if (!started) begin
       random = new(seed);
       started = 1;
@@ -101,11 +110,13 @@
       burst_address.delete();
       burst_length.delete();
       taken = 0;
+      held_data.delete();
+      held_last.delete();
       response_due.delete();
       outstanding = 0;
       in_burst = 0;
       axi_bvalid <= #(DRIVE_DELAY) 1'b0;
-      axi_awready <= #(DRIVE_DELAY) 1'b1;
+      address_ready <= #(DRIVE_DELAY) 1'b1;
       axi_wready <= #(DRIVE_DELAY) 1'b1;
       previous_awvalid = 1'b0;
       previous_wvalid = 1'b0;
@@ -146,25 +157,28 @@
           violation($sformatf("%0d bursts wait for their responses", outstanding));
       end
 
-      // data channel
+      // data channel, where beats may come ahead of their address
       if (data_fire) begin
-        if (burst_address.size() == 0)
-          violation("write data ahead of its address");
-        else begin
-          address = burst_address[0] + 40'(16 * taken);
-          memory[address] = axi_wdata;
-          if (axi_wstrb !== 16'hffff)
-            violation($sformatf("wstrb %h", axi_wstrb));
-          taken++;
-          if (axi_wlast !== (taken == burst_length[0]))
-            violation($sformatf("wlast %b on beat %0d of a burst of %0d", axi_wlast, taken, burst_length[0]));
-          in_burst = taken != burst_length[0];
-          if (taken == burst_length[0]) begin
-            void'(burst_address.pop_front());
-            void'(burst_length.pop_front());
-            taken = 0;
-            response_due.push_back(cycle + longint'(response_delay_min + random.below(response_delay_max - response_delay_min + 1)));
-          end
+        if (axi_wstrb !== 16'hffff)
+          violation($sformatf("wstrb %h", axi_wstrb));
+        held_data.push_back(axi_wdata);
+        held_last.push_back(axi_wlast);
+        in_burst = axi_wlast !== 1'b1;
+      end
+
+      // beats to addresses in order
+      while (burst_address.size() > 0 && held_data.size() > 0) begin
+        address = burst_address[0] + 40'(16 * taken);
+        memory[address] = held_data.pop_front();
+        last = held_last.pop_front();
+        taken++;
+        if (last !== (taken == burst_length[0]))
+          violation($sformatf("wlast %b on beat %0d of a burst of %0d", last, taken, burst_length[0]));
+        if (taken == burst_length[0]) begin
+          void'(burst_address.pop_front());
+          void'(burst_length.pop_front());
+          taken = 0;
+          response_due.push_back(cycle + longint'(response_delay_min + random.below(response_delay_max - response_delay_min + 1)));
         end
       end
 
@@ -181,7 +195,7 @@
         end
       end
 
-      axi_awready <= #(DRIVE_DELAY) random.below(100) < address_ready_percent;
+      address_ready <= #(DRIVE_DELAY) random.below(100) < address_ready_percent;
       axi_wready <= #(DRIVE_DELAY) random.below(100) < data_ready_percent;
       previous_awvalid = axi_awvalid === 1'b1;
       previous_awready = axi_awready === 1'b1;
diff -ruN a/tb/vsb_top_tb.sv b/tb/vsb_top_tb.sv
--- a/tb/vsb_top_tb.sv
+++ b/tb/vsb_top_tb.sv
@@ -91,6 +91,7 @@
   // memory on the fabric side
   int address_ready_percent = 100;
   int data_ready_percent = 100;
+  bit address_with_data = 0;
   int response_delay_min = 0;
   int response_delay_max = 0;
   logic [1:0] response_code = 2'd0;
@@ -119,6 +120,7 @@
     .axi_bready(axi_bready),
     .address_ready_percent(address_ready_percent),
     .data_ready_percent(data_ready_percent),
+    .address_with_data(address_with_data),
     .response_delay_min(response_delay_min),
     .response_delay_max(response_delay_max),
     .response_code(response_code),
@@ -1114,6 +1116,164 @@
              model.primitives, model.batches, model.records, scoreboard.status_code);
   endtask
 
+  // one primitive over bins 0 to 3 of the top row gives a record of 6 beats at 0x7300000, which a master that holds
+  // its data for the address never writes to a slave that takes an address only together with write data
+  task automatic test_data_first();
+    primitive_fields fields;
+    longint start;
+    longint address_cycle;
+    longint data_cycle;
+    longint ready_cycle;
+    logic [39:0] word;
+    address_with_data = 1;
+    send(ring_packet(28'h07300, 2));
+    send(screen_packet(8, 8));
+    for (int e = 0; e < 3; e++) begin
+      fields.edge_a[e] = 0;
+      fields.edge_b[e] = 0;
+      fields.edge_c[e] = 0;
+    end
+    fields.x_min = 0;
+    fields.x_max = 3;
+    fields.y_min = 0;
+    fields.y_max = 0;
+    fields.depth_min = 0;
+    fields.depth_max = 65535;
+    fields.batch_end = 1;
+    send_fields(fields);
+    wait_stream(2000);
+
+    // each cycle sampled after its edge
+    start = fabric_cycle;
+    address_cycle = -1;
+    data_cycle = -1;
+    ready_cycle = -1;
+    while (scoreboard.bursts_written == 0 && fabric_cycle < start + 100) begin
+      fabric_cycles(1);
+      if (address_cycle < 0 && axi_awvalid === 1'b1)
+        address_cycle = fabric_cycle - start;
+      if (data_cycle < 0 && axi_wvalid === 1'b1)
+        data_cycle = fabric_cycle - start;
+      if (ready_cycle < 0 && axi_awready === 1'b1)
+        ready_cycle = fabric_cycle - start;
+    end
+    if (scoreboard.bursts_written == 0) begin
+      fail($sformatf("record not written in 100 fabric cycles: awvalid %b wvalid %b, address offered in cycle %0d, data in cycle %0d, address taken in cycle %0d",
+                     axi_awvalid, axi_wvalid, address_cycle, data_cycle, ready_cycle));
+      return;
+    end
+    $display("data_first: address offered in cycle %0d, data in cycle %0d, address taken in cycle %0d, record written by cycle %0d",
+             address_cycle, data_cycle, ready_cycle, fabric_cycle - start);
+    if (data_cycle < 0 || ready_cycle < data_cycle)
+      fail($sformatf("axi_awready high in cycle %0d, before axi_wvalid rose in cycle %0d", ready_cycle, data_cycle));
+    if (first_address !== 40'h7300000 || scoreboard.bursts_written != 1 || scoreboard.beats_written != 6)
+      fail($sformatf("first burst at %h, %0d bursts of %0d beats, not one of 6 at 7300000", first_address,
+                     scoreboard.bursts_written, scoreboard.beats_written));
+    for (int k = 0; k < 6; k++) begin
+      word = 40'h7300000 + 40'(16 * k);
+      if (!scoreboard.image.exists(word) || axi_memory.read_word(word) !== scoreboard.image[word])
+        fail($sformatf("memory at %h holds %h after the record", word, axi_memory.read_word(word)));
+    end
+
+    // many batches in the same mode
+    send(screen_packet(16, 16));
+    send(ring_packet(28'h07400, 4));
+    for (int k = 0; k < 300; k++)
+      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25)));
+    send_fields(covering(0, 63, 0, 63, 65535, 0, 1));
+    drain(40000);
+    address_with_data = 0;
+  endtask
+
+  // every beat of the burst whose address waits has been taken
+  function automatic bit data_ahead();
+    if (axi_awvalid !== 1'b1 || scoreboard.in_flight.size() != 0)
+      return 0;
+    return scoreboard.early.size() == int'(axi_awlen) + 1;
+  endfunction
+
+  // a fabric reset with a burst's data ahead of its address, then a core reset, each alone in mid-traffic with the
+  // slave taking addresses only together with write data
+  task automatic test_data_first_reset();
+    longint start;
+    longint release_cycle;
+    int written;
+    int edges;
+    logic [39:0] cut_address;
+    int cut_length;
+    address_with_data = 1;
+    send(screen_packet(16, 16));
+    send(ring_packet(28'h07800, 4));
+    for (int k = 0; k < 300; k++)
+      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25)));
+    start = core_cycle;
+    while (scoreboard.bursts_written < 6 && core_cycle < start + 20000)
+      @(posedge core_clk);
+    if (scoreboard.bursts_written < 6) begin
+      fail($sformatf("%0d bursts written in 20000 cycles, awvalid %b wvalid %b", scoreboard.bursts_written, axi_awvalid,
+                     axi_wvalid));
+      return;
+    end
+
+    // AWREADY held low until the waiting burst's last beat has gone, then the reset just after an edge
+    address_ready_percent = 0;
+    start = fabric_cycle;
+    do begin
+      @(posedge fabric_clk);
+      #(STEP_DELAY);
+    end while (!data_ahead() && fabric_cycle < start + 2000);
+    if (!data_ahead()) begin
+      fail("no burst whose beats all went ahead of its address");
+      return;
+    end
+    cut_address = axi_awaddr;
+    cut_length = int'(axi_awlen) + 1;
+    fabric_rst_n = 1'b0;
+    #0.01;
+    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
+      fail($sformatf("awvalid %b wvalid %b bready %b after the fabric reset was asserted", axi_awvalid, axi_wvalid, axi_bready));
+    $display("data_first_reset: fabric reset asserted with the %0d beats of the burst at %h taken ahead of its address",
+             cut_length, cut_address);
+    address_ready_percent = 100;
+    fabric_cycles(6);
+    #(STEP_DELAY);
+    fabric_rst_n = 1'b1;
+    release_cycle = fabric_cycle;
+    first_address_cycle = -1;
+    edges = 0;
+    while (axi_awvalid !== 1'b1 && edges < 200) begin
+      fabric_cycles(1);
+      edges++;
+    end
+    while (first_address_cycle < 0 && fabric_cycle < release_cycle + 200)
+      @(posedge fabric_clk);
+    if (first_address_cycle < 0)
+      fail("no burst issued in 200 cycles after the fabric reset");
+    else begin
+      $display("data_first_reset: axi_awvalid rose after edge %0d from the release, first burst taken %0d cycles after it",
+               edges, first_address_cycle - release_cycle);
+      if (first_address !== cut_address)
+        fail($sformatf("first burst after the fabric reset at %h, not the cut burst at %h", first_address, cut_address));
+    end
+    written = scoreboard.bursts_written;
+    start = core_cycle;
+    while (scoreboard.bursts_written < written + 6 && core_cycle < start + 20000)
+      @(posedge core_clk);
+
+    // core reset, with the packets after it as in the core_reset run
+    for (int k = 0; k < 100; k++)
+      send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(25)));
+    pending_after_reset.push_back(ring_packet(28'h07a00, 2));
+    pending_after_reset.push_back(screen_packet(12, 12));
+    for (int k = 0; k < 100; k++)
+      pending_after_reset.push_back(primitive_packet(triangle(0, 1535, 0, 1535, 0, 65535, random.chance(25))));
+    pending_after_reset.push_back(primitive_packet(covering(0, 63, 0, 63, 65535, 0, 1)));
+    core_reset_pulse("data first");
+    drain(40000);
+    address_with_data = 0;
+    $display("data_first_reset: %0d bursts from before the core reset written after it", scoreboard.tail_bursts);
+  endtask
+
   // watchdog
   initial begin
     #(200_000.0);
@@ -1142,9 +1302,17 @@
       "config": test_config();
       "edges": test_edges();
       "wrap": test_wrap();
-      "axi": test_axi();
+      "axi": begin
+        test_data_first();
+        test_axi();
+      end
       "core_reset": test_core_reset();
-      "fabric_reset": test_fabric_reset();
+      "fabric_reset": begin
+        test_fabric_reset();
+        test_data_first_reset();
+      end
+      "data_first": test_data_first();
+      "data_first_reset": test_data_first_reset();
       "mbist": test_mbist();
       "random": test_random();
       default: fail($sformatf("unknown run '%s'", test_name));
