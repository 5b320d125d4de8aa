diff -rN -U1 a/rtl/top_axi_master.sv b/rtl/top_axi_master.sv
--- a/rtl/top_axi_master.sv
+++ b/rtl/top_axi_master.sv
@@ -5,2 +5,3 @@
   input  logic         rst_n,
+  input  logic         port_rst_n,
   input  logic         scan_en,
@@ -39,2 +40,3 @@
   localparam int COUNT_BITS = $clog2(MAX_OUTSTANDING + 1);
+  localparam int LEAD_BITS = $clog2(FIFO_BURSTS + 2);
 
@@ -66,2 +68,4 @@
   logic                  response_fire;
+  logic                  last_fire;
+  logic [LEAD_BITS-1:0]  address_lead;
 
@@ -73,7 +77,9 @@
 
-  // the valid and ready outputs fall with the reset synchroniser, ahead of
-  // the next edge, so no transfer is taken while this side is in reset
-  assign axi_awvalid = address_valid && rst_n;
-  assign axi_wvalid = data_valid && rst_n;
-  assign axi_bready = response_ready && rst_n;
+  // the valid and ready outputs fall with the reset synchroniser's output
+  // (port_rst_n), ahead of the next edge, so no transfer is taken while this
+  // side is in reset; that gate is on the ports only, and every register is
+  // reset by rst_n, its copy that falls at a clock edge two edges later
+  assign axi_awvalid = address_valid && port_rst_n;
+  assign axi_wvalid = data_valid && port_rst_n;
+  assign axi_bready = response_ready && port_rst_n;
 
@@ -81,4 +87,3 @@
   assign hdr_take = hdr_valid && outstanding != COUNT_BITS'(MAX_OUTSTANDING) && (!address_valid || axi_awready);
-  // the handshake leaves out the reset gate to keep the reset port off the
-  // fetch path, since every register that it loads has a reset of its own
+  // the handshakes leave out the ports' reset gate, which reaches no register
   assign address_fire = address_valid && axi_awready;
@@ -109,3 +114,3 @@
   // bursts without a response
-  assign response_fire = axi_bvalid && axi_bready;
+  assign response_fire = axi_bvalid && response_ready;
 
@@ -121,3 +126,3 @@
 
-  // lengths of accepted addresses whose beats are still to be fetched
+  // lengths of taken headers whose beats are still to be fetched
   assign queue_empty = queue_write == queue_read;
@@ -125,4 +130,4 @@
   always_ff @(posedge clk) begin
-    if (address_fire)
-      burst_len[queue_write[QUEUE_BITS-2:0]] <= address_len;
+    if (hdr_take)
+      burst_len[queue_write[QUEUE_BITS-2:0]] <= hdr_len;
   end
@@ -135,3 +140,3 @@
     end else begin
-      if (address_fire)
+      if (hdr_take)
         queue_write <= queue_write + 1'b1;
@@ -147,12 +152,32 @@
   // late axi_wready out of the fetch and the read pointer, and a burst's first
-  // beat as early as the cycle in which its address is accepted
-  assign fetch_length = queue_empty ? address_len : burst_len[queue_read[QUEUE_BITS-2:0]];
+  // beat as early as the cycle after its header is taken, whether or not its
+  // address has been accepted
+  assign fetch_length = burst_len[queue_read[QUEUE_BITS-2:0]];
   assign fetch_last = fetch_beat == fetch_length;
-  assign beat_take = beat_valid && (!queue_empty || address_fire) && !skid_valid;
+  assign beat_take = beat_valid && !queue_empty && !skid_valid;
 
   // data channel
-  assign data_fire = axi_wvalid && axi_wready;
+  assign data_fire = data_valid && axi_wready;
   assign data_load = data_fire && skid_valid || beat_take && (!data_valid || data_fire);
   assign skid_load = beat_take && data_valid && !data_fire;
-  assign burst_done = data_fire && data_last;
+  assign last_fire = data_fire && data_last;
+
+  // burst completion
+  // A burst is complete once its address and its last beat have both been
+  // accepted, in either order. Write data can go ahead of its address only in
+  // the burst whose address waits in the address register, because the next
+  // header is taken no earlier than the cycle in which that address is
+  // accepted. address_lead counts the addresses accepted less the last beats
+  // accepted, plus one: 0 when the waiting address's last beat has gone ahead,
+  // 1 when both are level, and at most FIFO_BURSTS + 1, since a header slot is
+  // freed only once its burst is complete.
+  assign burst_done = last_fire && (address_lead > LEAD_BITS'(1) || address_fire)
+                      || address_fire && address_lead == '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      address_lead <= LEAD_BITS'(1);
+    else
+      address_lead <= address_lead + LEAD_BITS'(address_fire) - LEAD_BITS'(last_fire);
+  end
   assign axi_wdata = data;
diff -rN -U1 a/rtl/top_cdc_fifo.sv b/rtl/top_cdc_fifo.sv
--- a/rtl/top_cdc_fifo.sv
+++ b/rtl/top_cdc_fifo.sv
@@ -58,2 +58,5 @@
   logic [3:0]             done_len;
+  logic                   done_seen;
+  logic                   done_held;
+  logic                   done_commit;
 
@@ -224,5 +227,24 @@
 
-  // fabric commit on the last beat of a burst
+  // fabric commit of a complete burst
+  // Both resets reach this FIFO as copies of their synchronisers' outputs that
+  // fall at a clock edge, two edges after the synchroniser's output. A burst
+  // completes at an edge at which the AXI master's port outputs may already
+  // have fallen with the fabric reset, so its commit waits two edges, until
+  // the copy holds the synchroniser's output as it was at that edge: a burst
+  // completed at an edge at which the reset was asserted is dropped, and is
+  // issued again in full. The commit lands before the read pointers are
+  // restored from it, which the copy holds off for those two edges.
   assign done_len = header_words[header_done[HEADER_BITS-2:0]][3:0];
   assign header_done_next = header_done + 1'b1;
+  assign done_commit = done_held && fabric_rst_n;
+
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_rst_n) begin
+      done_seen <= 1'b0;
+      done_held <= 1'b0;
+    end else begin
+      done_seen <= burst_done;
+      done_held <= done_seen;
+    end
+  end
 
@@ -233,3 +255,3 @@
       beat_done <= '0;
-    end else if (burst_done) begin
+    end else if (done_commit) begin
       header_done <= header_done_next;
diff -rN -U1 a/rtl/vsb_top.sv b/rtl/vsb_top.sv
--- a/rtl/vsb_top.sv
+++ b/rtl/vsb_top.sv
@@ -65,2 +65,22 @@
 
+  // copies of each synchroniser's output that fall at a clock edge, two edges
+  // after it, for the clock-crossing FIFO and the AXI master
+  // The synchronisers' outputs fall as the resets are asserted, between edges.
+  // Registers that a reset alone keeps take every update from these copies, so
+  // each takes all of an update or none of it, wherever the assertion falls.
+  logic core_edge_sample;
+  logic core_edge_n;
+  logic fabric_edge_sample;
+  logic fabric_edge_n;
+
+  always_ff @(posedge core_clk) begin
+    core_edge_sample <= core_reset_n;
+    core_edge_n <= core_edge_sample;
+  end
+
+  always_ff @(posedge fabric_clk) begin
+    fabric_edge_sample <= fabric_reset_n;
+    fabric_edge_n <= fabric_edge_sample;
+  end
+
   // input stream
@@ -318,5 +338,5 @@
     .core_clk(core_clk),
-    .core_rst_n(core_reset_n),
+    .core_rst_n(core_edge_n),
     .fabric_clk(fabric_clk),
-    .fabric_rst_n(fabric_reset_n),
+    .fabric_rst_n(fabric_edge_n),
     .scan_en(scan_en),
@@ -341,3 +361,4 @@
     .clk(fabric_clk),
-    .rst_n(fabric_reset_n),
+    .rst_n(fabric_edge_n),
+    .port_rst_n(fabric_reset_n),
     .scan_en(scan_en),
