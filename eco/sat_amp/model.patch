--- a/model/dpe_model_pkg.sv
+++ b/model/dpe_model_pkg.sv
@@ -642,6 +642,8 @@
       if (saturated)
         range_value = '0;
       confidence(magnitude1, magnitude2, background_sum, saturated, settings, amplitude, conf);
+      if (saturated)
+        amplitude = 8'd255;
 
       if (saturated) begin
         coverage[COVER_SAT_PIXEL]++;
