--- a/rtl/vsb_pkg.sv
+++ b/rtl/vsb_pkg.sv
@@ -51,6 +51,6 @@
   // output side
   localparam int FIFO_BEATS = 32;
   localparam int FIFO_BURSTS = 8;
-  localparam int MAX_OUTSTANDING = 8;
+  localparam int MAX_OUTSTANDING = 16;
 
 endpackage
--- a/rtl/top_axi_master.sv
+++ b/rtl/top_axi_master.sv
@@ -35,7 +35,10 @@
   output logic [1:0]   status_axi_bresp
 );
 
-  localparam int QUEUE_BITS = $clog2(MAX_OUTSTANDING) + 1;
+  // The queue holds only bursts whose header is taken and whose beats are not all
+  // fetched. The FIFO frees a header slot only at a burst's last beat, so there are
+  // never more of them than its header slots, whatever the count of responses.
+  localparam int QUEUE_BITS = $clog2(FIFO_BURSTS) + 1;
   localparam int COUNT_BITS = $clog2(MAX_OUTSTANDING + 1);
 
   logic                  address_valid;
@@ -44,7 +47,7 @@
   logic [3:0]            address_len;
   logic                  address_fire;
   logic [COUNT_BITS-1:0] outstanding;
-  logic [3:0]            burst_len [MAX_OUTSTANDING];
+  logic [3:0]            burst_len [FIFO_BURSTS];
   logic [QUEUE_BITS-1:0] queue_write;
   logic [QUEUE_BITS-1:0] queue_read;
   logic                  queue_empty;
@@ -78,7 +81,7 @@
   assign axi_bready = response_ready && rst_n;
 
   // address channel
-  assign hdr_take = hdr_valid && outstanding != COUNT_BITS'(MAX_OUTSTANDING) && (!address_valid || axi_awready);
+  assign hdr_take = hdr_valid && outstanding < COUNT_BITS'(MAX_OUTSTANDING) && (!address_valid || axi_awready);
   // the handshake leaves out the reset gate to keep the reset port off the
   // fetch path, since every register that it loads has a reset of its own
   assign address_fire = address_valid && axi_awready;
