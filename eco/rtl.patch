--- a/rtl/bpe_bist_port.sv
+++ b/rtl/bpe_bist_port.sv
@@ -28,9 +28,12 @@
   assign in_range = (bist_addr >> ADDR_BITS) == 9'd0;
 
   // PIN REGISTERS
+  // A reset clears the accesses at its first edge but holds BIST_EN one edge longer while BIST
+  // runs or an access is still on the pins, so that the macro sees an idle cycle on each side of
+  // the BIST_EN fall, also where the reset reaches these registers an edge apart.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pin_en <= 1'b0;
+      pin_en <= pin_en && (pin_write || pin_read || bist_en);
       pin_write <= 1'b0;
       pin_read <= 1'b0;
       pin_addr <= '0;
--- a/rtl/bpe_lane.sv
+++ b/rtl/bpe_lane.sv
@@ -502,10 +502,14 @@
                       || drain_valid || w2_writes;
 
   // ASSERTIONS
-  // Every histogram operation writes exactly nine edges after it enters L0.
+  // Every histogram operation writes exactly nine edges after it enters L0. A reset in between
+  // empties the pipeline, so the check needs the reset high at each of those edges.
   property write_nine_edges_after_l0;
     @(posedge clk) disable iff (!rst_n)
-      $past((l0_hist == HIST_DRAIN) || (l0_hist == HIST_CLEAR), 8) |-> hist_wr_men && (hist_wr_addr == $past(l0_hist_addr, 8));
+      $past((l0_hist == HIST_DRAIN) || (l0_hist == HIST_CLEAR), 8)
+        && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
+        && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)
+        |-> hist_wr_men && (hist_wr_addr == $past(l0_hist_addr, 8));
   endproperty
 
   property write_has_operation;
