--- a/rtl/bpe_ring.sv
+++ b/rtl/bpe_ring.sv
@@ -24,8 +24,8 @@
   // FRAME POSITION
   // A byte that follows a valid byte without a gap continues the frame, and a ninth
   // byte starts the next one. The previous valid has no reset, so that a frame already
-  // running when the reset is released is skipped, while one starting at the first
-  // edge after it is read.
+  // running when the reset is released is skipped, and not forwarded, while one
+  // starting at the first edge after it is read.
   logic       previous_valid;
   logic [2:0] position;
   logic       framing;                           // position counts a frame seen from its first byte
@@ -255,7 +255,10 @@
       ring_out_valid <= 1'b0;
       ring_out_data <= 8'd0;
     end else begin
-      ring_out_valid <= ring_in_valid;
+      // A byte leaves only inside a frame that this chip reads from its first byte, so
+      // the rest of a frame cut by the reset and the frames behind it without a gap are
+      // dropped up to the next gap.
+      ring_out_valid <= ring_in_valid && (framing || !previous_valid);
       if (ring_in_valid) begin
         ring_out_data <= out_byte;
       end
