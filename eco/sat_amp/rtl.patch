--- a/rtl/dpe_confidence.sv
+++ b/rtl/dpe_confidence.sv
@@ -91,8 +91,12 @@
   assign conf_shifted    = magnitude_average >> conf_shift;
   assign conf_difference = signed'({1'b0, conf_shifted}) - signed'({4'd0, background_term});
 
+  // A saturated pixel's sums were clipped, so its amplitude leaves at
+  // full scale: its registered saturation bit joins the clamp's overflow
+  // term, ahead of the out_amp register, where it is the bit of the same
+  // pixel as the magnitudes.
   always_comb begin
-    if (amp_shifted[18:8] != '0) begin
+    if (stage1_sat || amp_shifted[18:8] != '0) begin
       amp_clamped = 8'hff;
     end else begin
       amp_clamped = amp_shifted[7:0];
--- a/rtl/dpe_csr.sv
+++ b/rtl/dpe_csr.sv
@@ -92,7 +92,7 @@
   localparam logic [9:0] WORD_INTENSITY    = 10'h017;
   localparam logic [9:0] WORD_FRAME_COUNT  = 10'h018;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4450_4531;
+  localparam logic [31:0] BLOCK_ID = 32'h4450_4532;
 
   // ------------------------------------------------------------
   // Write channel
