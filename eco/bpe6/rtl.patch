diff -ruN a/rtl/bpe.sv b/rtl/bpe.sv
--- a/rtl/bpe.sv	2026-12-23 17:39:25.177711917 +0000
+++ b/rtl/bpe.sv	2026-12-23 17:39:25.195420427 +0000
@@ -1,6 +1,6 @@
 // Penang-BPE backprojection engine, top level.
 module bpe #(
-  parameter int LANES = 8
+  parameter int LANES = 6
 ) (
   input  logic          clk,
   input  logic          rst_n,
