--- a/rtl/top_writer.sv
+++ b/rtl/top_writer.sv
@@ -94,9 +94,9 @@
   end
 
   // bursts
-  // a burst ends at its sixteenth beat, at a 4 KB boundary (the ring's end is
-  // one) or with the record
-  assign burst_end = rec_last || burst_count == 4'd15 || page_beat == 8'hff;
+  // a burst ends at a 128-byte boundary (4 KB boundaries and the ring's end
+  // are ones) or with the record
+  assign burst_end = rec_last || page_beat[2:0] == 3'b111;
 
   vsb_clock_gate u_start_gate (
     .clk         (clk),
