--- a/rtl/bpe_bist_port.sv
+++ b/rtl/bpe_bist_port.sv
@@ -28,9 +28,11 @@
   assign in_range = (bist_addr >> ADDR_BITS) == 9'd0;
 
   // PIN REGISTERS
+  // A reset clears the accesses at its first edge but holds BIST_EN one edge longer behind an
+  // access, so that the macro sees an idle cycle on each side of the BIST_EN fall.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pin_en <= 1'b0;
+      pin_en <= pin_en && (pin_write || pin_read);
       pin_write <= 1'b0;
       pin_read <= 1'b0;
       pin_addr <= '0;
