diff -ruN a/rtl/bpe.sv br/rtl/bpe.sv
--- a/rtl/bpe.sv	2026-12-23 17:39:25.177711917 +0000
+++ b/rtl/bpe.sv	2026-12-23 19:17:00.519253268 +0000
@@ -1,6 +1,6 @@
 // Penang-BPE backprojection engine, top level.
 module bpe #(
-  parameter int LANES = 8
+  parameter int LANES = 6
 ) (
   input  logic          clk,
   input  logic          rst_n,
diff -ruN a/rtl/bpe_dispatch.sv br/rtl/bpe_dispatch.sv
--- a/rtl/bpe_dispatch.sv	2026-12-23 17:39:25.178023590 +0000
+++ b/rtl/bpe_dispatch.sv	2026-12-23 19:17:00.699325564 +0000
@@ -39,6 +39,7 @@
   localparam int SLOTS     = (16 + LANES - 1) / LANES;
   localparam int SLOT_BITS = (LANES == 8) ? 1 : 2;
   localparam int GROUPS    = 2;
+  localparam int NORTH     = (LANES + 1) / 2;  // lanes of the north half, which the first copy feeds
 
   // SLOT SEQUENCE
   logic                 hyp_active;
@@ -129,15 +130,15 @@
     end
   end
 
-  // lanes 0 to 3 north, the rest south
+  // lanes 0 to NORTH - 1 north, the rest south
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
-      op_table_addr[l]  = group_table_addr[l / 4];
-      op_table_wdata[l] = group_table_wdata[l / 4];
-      op_hist_addr[l]   = group_hist_addr[l / 4];
-      op_depth[l]       = group_depth[l / 4];
-      op_rel[l]         = group_rel[l / 4];
-      op_bin_shift[l]   = group_bin_shift[l / 4];
+      op_table_addr[l]  = group_table_addr[l / NORTH];
+      op_table_wdata[l] = group_table_wdata[l / NORTH];
+      op_hist_addr[l]   = group_hist_addr[l / NORTH];
+      op_depth[l]       = group_depth[l / NORTH];
+      op_rel[l]         = group_rel[l / NORTH];
+      op_bin_shift[l]   = group_bin_shift[l / NORTH];
     end
   end
 
