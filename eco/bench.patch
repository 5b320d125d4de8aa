--- a/model/vsb_model.sv
+++ b/model/vsb_model.sv
@@ -5,6 +5,9 @@
     logic [127:0] data;
     int record;
     int beat;
+    bit last;
+    bit ring_end;
+    bit ring_first;
   } write_beat;
 
   typedef struct {
@@ -131,6 +134,7 @@
     logic [27:0] ring_base;
     int ring_pages;
     longint ring_pointer;
+    bit ring_fresh;
     write_beat produced [$];
     int records;
     int batches;
@@ -154,6 +158,7 @@
       ring_base = '0;
       ring_pages = 0;
       ring_pointer = 0;
+      ring_fresh = 0;
       produced.delete();
       foreach (tests[t])
         tests[t] = 0;
@@ -194,6 +199,7 @@
             ring_base = packet[27:0];
             ring_pages = pages;
             ring_pointer = 0;
+            ring_fresh = 1;
           end
         end
         default: begin
@@ -348,9 +354,13 @@
         beat.data = beats[i];
         beat.record = records;
         beat.beat = i;
+        beat.last = i == beats.size() - 1;
+        beat.ring_end = ring_pointer % ring_beats == ring_beats - 1;
+        beat.ring_first = ring_fresh;
         produced.push_back(beat);
         ring_pointer = (ring_pointer + 1) % ring_beats;
       end
+      ring_fresh = 0;
       records++;
     endfunction
   endclass
@@ -373,6 +383,9 @@
     int beats_written;
     int bursts_written;
     int tail_bursts;
+    int mid_line_records;
+    int ring_end_records;
+    int ring_first_records;
     bit status_error;
     logic [1:0] status_code;
     logic [127:0] image [logic [39:0]];
@@ -383,6 +396,7 @@
 
     function string take_address(logic [39:0] address, int length);
       burst entry;
+      bit line_end;
       entry = new();
       entry.address = address;
       entry.length = length;
@@ -410,9 +424,30 @@
           return $sformatf("burst at %h of %0d beats: beat %0d goes to %h, expected record %0d beat %0d at %h",
                            address, length, i, address + 40'(16 * i), entry.beats[i].record, entry.beats[i].beat, entry.beats[i].address);
       end
+
+      if (entry.beats[0].beat == 0 && address[6:4] != 3'b000)
+        mid_line_records++;
+      if (entry.beats[0].beat == 0 && entry.beats[0].ring_first)
+        ring_first_records++;
+      if (entry.beats[length - 1].last && entry.beats[length - 1].ring_end)
+        ring_end_records++;
       if (entry.from_tail)
         tail_bursts++;
       in_flight.push_back(entry);
+
+      // a burst ends at the first line end or record end
+      for (int i = 0; i < length; i++) begin
+        line_end = entry.beats[i].address[6:4] == 3'b111;
+        if (i < length - 1 && entry.beats[i].last)
+          return $sformatf("burst at %h of %0d beats runs on past the last beat of record %0d at %h",
+                           address, length, entry.beats[i].record, entry.beats[i].address);
+        if (i < length - 1 && line_end)
+          return $sformatf("burst at %h of %0d beats runs on past the end of a line at %h, record %0d beat %0d",
+                           address, length, entry.beats[i].address, entry.beats[i].record, entry.beats[i].beat);
+        if (i == length - 1 && !entry.beats[i].last && !line_end)
+          return $sformatf("burst at %h of %0d beats stops at %h, record %0d beat %0d, before the end of its line or record",
+                           address, length, entry.beats[i].address, entry.beats[i].record, entry.beats[i].beat);
+      end
       return "";
     endfunction
 
--- a/tb/vsb_axi_slave.sv
+++ b/tb/vsb_axi_slave.sv
@@ -19,6 +19,7 @@
   input  logic         axi_bready,
   input  int           address_ready_percent,
   input  int           data_ready_percent,
+  input  int           response_delay_min,
   input  int           response_delay_max,
   input  logic [1:0]   response_code,
   input  longint unsigned seed,
@@ -130,14 +131,14 @@
 
       // address channel
       if (address_fire) begin
-        if (axi_awlen > 8'd15)
-          violation($sformatf("awlen %0d above 15", axi_awlen));
+        if (axi_awlen > 8'd7)
+          violation($sformatf("awlen %0d above 7", axi_awlen));
         if (axi_awsize !== 3'd4 || axi_awburst !== 2'd1 || axi_awid !== 4'd0)
           violation($sformatf("awsize %0d awburst %0d awid %0d", axi_awsize, axi_awburst, axi_awid));
         if (axi_awaddr[3:0] !== 4'd0)
           violation($sformatf("awaddr %h not 16-byte aligned", axi_awaddr));
-        if (int'(axi_awaddr[11:4]) + int'(axi_awlen) > 255)
-          violation($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", axi_awaddr, axi_awlen + 1));
+        if (int'(axi_awaddr[6:4]) + int'(axi_awlen) > 7)
+          violation($sformatf("burst at %h of %0d beats crosses a 128-byte boundary", axi_awaddr, axi_awlen + 1));
         burst_address.push_back(axi_awaddr);
         burst_length.push_back(int'(axi_awlen) + 1);
         outstanding++;
@@ -162,7 +163,7 @@
             void'(burst_address.pop_front());
             void'(burst_length.pop_front());
             taken = 0;
-            response_due.push_back(cycle + longint'(random.below(response_delay_max + 1)));
+            response_due.push_back(cycle + longint'(response_delay_min + random.below(response_delay_max - response_delay_min + 1)));
           end
         end
       end
--- a/tb/vsb_top_tb.sv
+++ b/tb/vsb_top_tb.sv
@@ -91,6 +91,7 @@
   // memory on the fabric side
   int address_ready_percent = 100;
   int data_ready_percent = 100;
+  int response_delay_min = 0;
   int response_delay_max = 0;
   logic [1:0] response_code = 2'd0;
   longint unsigned seed = 1;
@@ -118,6 +119,7 @@
     .axi_bready(axi_bready),
     .address_ready_percent(address_ready_percent),
     .data_ready_percent(data_ready_percent),
+    .response_delay_min(response_delay_min),
     .response_delay_max(response_delay_max),
     .response_code(response_code),
     .seed(seed),
@@ -516,10 +518,8 @@
     $display("small: boxes %0d x %0d on a screen %0d wide%s: %0d primitives per 1000 cycles", box_width, box_height, width, note, rate);
   endtask
 
-  task automatic test_small();
+  task automatic small_phases(output int lowest);
     int rate;
-    int lowest;
-    send(ring_packet(28'h00400, 16));
 
     // records of the mask alone first, so the output path sets no limit
     send(clear_packet(1000));
@@ -535,8 +535,23 @@
         send(clear_packet(65535));
     end
     drain(20000);
+  endtask
+
+  task automatic test_small();
+    int lowest;
+    send(ring_packet(28'h00400, 16));
+    small_phases(lowest);
     $display("small: %0d records", model.records);
     $display("FIGURE prims_per_kcycle %0d", lowest);
+
+    // the integration's memory answers 50 cycles after a burst's last beat
+    response_delay_min = 50;
+    response_delay_max = 50;
+    small_phases(lowest);
+    $display("small: %0d records, at most %0d bursts waited for a response", model.records, outstanding_peak);
+    $display("FIGURE prims_per_kcycle_response50 %0d", lowest);
+    if (lowest < 950)
+      fail($sformatf("%0d primitives per 1000 cycles with responses 50 cycles late, fewer than 950", lowest));
   endtask
 
   task automatic test_startup();
@@ -740,9 +755,59 @@
       send_fields(triangle(0, 2047, 0, 2047, 0, 65535, random.chance(30)));
     send_fields(covering(0, 63, 0, 63, 65535, 0, 1));
     drain(40000);
+    line_records();
     $display("wrap: %0d records", model.records);
   endtask
 
+  // records of known lengths on a one-page ring: most begin mid-line, the fourteenth ends at the ring's end and
+  // the fifteenth wraps to the base, then the ring is set twice with the pointer mid-line
+  int record_lengths [16] = '{5, 4, 13, 7, 20, 36, 11, 6, 30, 9, 17, 36, 33, 29, 9, 13};
+
+  task automatic line_records();
+    int counted [3];
+    int pointer;
+    int mid_line;
+    counted = '{scoreboard.mid_line_records, scoreboard.ring_end_records, scoreboard.ring_first_records};
+    send(clear_packet(1000));
+    send(screen_packet(1, 64));
+    send(ring_packet(28'h00c10, 1));
+    foreach (record_lengths[i]) begin
+      if (i == 15)
+        send(ring_packet(28'h00c20, 2));
+      send_fields(record_of(record_lengths[i]));
+    end
+    send(ring_packet(28'h00c10, 1));
+    send_fields(record_of(6));
+    drain(20000);
+
+    // cases met, against a count from the lengths
+    pointer = 0;
+    mid_line = 0;
+    for (int i = 0; i < 14; i++) begin
+      if (pointer % 8 != 0)
+        mid_line++;
+      pointer += record_lengths[i];
+    end
+    if (pointer != 256)
+      fail($sformatf("the first fourteen records hold %0d beats, the ring 256", pointer));
+    case_count("began mid-line", scoreboard.mid_line_records - counted[0], mid_line);
+    case_count("ended at the ring's end", scoreboard.ring_end_records - counted[1], 1);
+    case_count("began a ring that was set", scoreboard.ring_first_records - counted[2], 3);
+  endtask
+
+  function automatic void case_count(string event_name, int seen, int expected);
+    $display("wrap: records that %s: %0d", event_name, seen);
+    if (seen != expected)
+      fail($sformatf("records that %s: %0d, expected %0d", event_name, seen, expected));
+  endfunction
+
+  // a record of the given length in beats, 4 to 36, on a screen one bin wide with the depth at 1000
+  function automatic primitive_fields record_of(int beats);
+    if (beats == 4)
+      return covering(0, 0, 0, 0, 3000, 2000, 1);
+    return covering(0, 0, 0, 2 * (beats - 4) - 1, 1000, 0, 1);
+  endfunction
+
   task automatic test_axi();
     address_ready_percent = 30;
     data_ready_percent = 50;
@@ -883,6 +948,9 @@
     if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
       fail($sformatf("awvalid %b wvalid %b bready %b after the fabric reset was asserted", axi_awvalid, axi_wvalid, axi_bready));
     $display("fabric_reset: asserted with %0d bursts open", scoreboard.replay.size());
+    if (scoreboard.replay.size() > 0)
+      $display("fabric_reset: the burst at %h of %0d beats cut after beat %0d", scoreboard.replay[0].address, scoreboard.replay[0].length,
+               scoreboard.replay[0].taken);
     fabric_cycles(6);
     #(STEP_DELAY);
     fabric_rst_n = 1'b1;
