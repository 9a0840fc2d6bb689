--- a/rtl/bpe_ring_core.sv
+++ b/rtl/bpe_ring_core.sv
@@ -27,6 +27,8 @@ module bpe_ring_core (
   state_t state;
   logic   req_sync;
   logic   abandoned;                             // the request fell during execution
+  logic   req_free;                              // the request through a synchronizer that the core reset does not clear
+  logic   answered;                              // the held answer belongs to the request that is high now
 
   bpe_sync u_req_sync (
     .clk   (clk),
@@ -35,6 +37,15 @@ module bpe_ring_core (
     .q     (req_sync)
   );
 
+  // A second copy of the request, which the core reset does not clear, so that it still sees the
+  // request fall while the core is in reset.
+  bpe_sync u_req_free_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (cmd_req),
+    .q     (req_free)
+  );
+
   // HANDSHAKE
   // A core reset clears the acknowledge while the request may still be high, so the
   // held command is executed once more after the reset. A request that falls during
@@ -66,15 +77,18 @@ module bpe_ring_core (
               state <= WAIT_REQUEST;
             end else begin
               state <= ACKNOWLEDGE;
-              cmd_ack <= 1'b1;
             end
           end
         end
 
+        // The acknowledge rises one edge after the answer is written, with answered, so that a
+        // core reset between the two leaves nothing for the ring side to latch.
         ACKNOWLEDGE: begin
           if (!req_sync) begin
             state <= WAIT_REQUEST;
             cmd_ack <= 1'b0;
+          end else begin
+            cmd_ack <= 1'b1;
           end
         end
 
@@ -97,10 +111,22 @@ module bpe_ring_core (
     end
   end
 
+  // ANSWERED
+  // Set in the acknowledge state, one edge after the answer is written, and cleared whenever the
+  // free copy of the request is low, in reset too. No reset, so that it holds across a core reset:
+  // a command run again after a core reset, because its request is still high, then leaves the
+  // held answer alone, since the ring side may be latching it from the acknowledge that the reset
+  // cleared. A request that falls while the core is in reset clears it, so the next command writes
+  // its own answer.
+  always_ff @(posedge clk) begin
+    answered <= req_free && (answered || (state == ACKNOWLEDGE));
+  end
+
   // HELD ANSWER
-  // No reset, so the ring side can still sample it across a core reset.
+  // No reset, so the ring side can still sample it across a core reset. A command that runs again
+  // after a core reset while its answer is still held leaves it alone.
   always_ff @(posedge clk) begin
-    if (state == EXECUTE && exec_done) begin
+    if (state == EXECUTE && exec_done && !answered) begin
       rsp_data <= exec_rdata;
     end
   end
