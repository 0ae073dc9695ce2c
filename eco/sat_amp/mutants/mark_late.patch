deliberate test bug: the saturation mark is ORed in after the out_amp
register, where stage1_sat already holds the next pixel's bit, so the mark
reaches the pixel one cycle before the saturated one (design review K1)

--- a/rtl/dpe_confidence.sv
+++ b/rtl/dpe_confidence.sv
@@ -96,7 +96,7 @@
   // term, ahead of the out_amp register, where it is the bit of the same
   // pixel as the magnitudes.
   always_comb begin
-    if (stage1_sat || amp_shifted[18:8] != '0) begin
+    if (amp_shifted[18:8] != '0) begin
       amp_clamped = 8'hff;
     end else begin
       amp_clamped = amp_shifted[7:0];
@@ -120,8 +120,12 @@
     .gclk    (stage2_clk)
   );
 
+  logic [7:0]            amp_register;
+
+  assign out_amp = amp_register | {8{stage1_sat}};
+
   always_ff @(posedge stage2_clk) begin
-    out_amp  <= amp_clamped;
+    amp_register <= amp_clamped;
     out_conf <= conf_clamped;
     out_meta <= stage1_meta;
   end
