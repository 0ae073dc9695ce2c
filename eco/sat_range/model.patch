--- a/model/dpe_model_pkg.sv
+++ b/model/dpe_model_pkg.sv
@@ -639,6 +639,8 @@
       cordic(word[15:0], word[31:16], iterations, phase1, magnitude1);
       cordic(word[47:32], word[63:48], iterations, phase2, magnitude2);
       range_value = unwrap(phase1, phase2, settings);
+      if (saturated)
+        range_value = '0;
       confidence(magnitude1, magnitude2, background_sum, saturated, settings, amplitude, conf);
 
       if (saturated) begin
