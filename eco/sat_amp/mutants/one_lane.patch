deliberate test bug: lane 1 keeps the clipped amplitude of a saturated
pixel while lane 0 marks it 255

--- a/rtl/dpe_confidence.sv
+++ b/rtl/dpe_confidence.sv
@@ -3,7 +3,8 @@
 // ============================================================
 
 module dpe_confidence #(
-  parameter int META_WIDTH = 1
+  parameter int META_WIDTH = 1,
+  parameter bit SAT_AMP    = 1'b1
 ) (
   input  logic                  clk,
   input  logic                  srst_n,
@@ -96,7 +97,7 @@
   // term, ahead of the out_amp register, where it is the bit of the same
   // pixel as the magnitudes.
   always_comb begin
-    if (stage1_sat || amp_shifted[18:8] != '0) begin
+    if ((SAT_AMP && stage1_sat) || amp_shifted[18:8] != '0) begin
       amp_clamped = 8'hff;
     end else begin
       amp_clamped = amp_shifted[7:0];
--- a/rtl/swiftlet_dpe.sv
+++ b/rtl/swiftlet_dpe.sv
@@ -833,7 +833,8 @@
   logic                  conf1_zone_last;
 
   dpe_confidence #(
-    .META_WIDTH (16 + PLACE_BITS)
+    .META_WIDTH (16 + PLACE_BITS),
+    .SAT_AMP    (1'b0)
   ) u_confidence1 (
     .clk           (clk_core),
     .srst_n        (core_srst_n),
