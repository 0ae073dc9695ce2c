--- a/rtl/swiftlet_dpe.sv
+++ b/rtl/swiftlet_dpe.sv
@@ -586,6 +586,11 @@
     .out_meta     ({unwrap0_magnitude1, unwrap0_magnitude2, unwrap0_bg, unwrap0_sat, unwrap0_place})
   );
 
+  // Range of a saturated pixel forced to 0
+  logic [15:0]           unwrap0_range_kept;
+
+  assign unwrap0_range_kept = unwrap0_sat ? 16'd0 : unwrap0_range;
+
   logic                  conf0_valid;
   logic [7:0]            conf0_amp;
   logic [7:0]            conf0_value;
@@ -608,7 +613,7 @@
     .in_magnitude2 (unwrap0_magnitude2),
     .in_bg         (unwrap0_bg),
     .in_sat        (unwrap0_sat),
-    .in_meta       ({unwrap0_range, unwrap0_place}),
+    .in_meta       ({unwrap0_range_kept, unwrap0_place}),
     .amp_shift     (sh_amp_shift),
     .conf_shift    (sh_conf_shift),
     .bg_weight     (sh_bg_weight),
@@ -811,6 +816,11 @@
     .out_meta     ({unwrap1_magnitude1, unwrap1_magnitude2, unwrap1_bg, unwrap1_sat, unwrap1_place})
   );
 
+  // Range of a saturated pixel forced to 0
+  logic [15:0]           unwrap1_range_kept;
+
+  assign unwrap1_range_kept = unwrap1_sat ? 16'd0 : unwrap1_range;
+
   logic                  conf1_valid;
   logic [7:0]            conf1_amp;
   logic [7:0]            conf1_value;
@@ -833,7 +843,7 @@
     .in_magnitude2 (unwrap1_magnitude2),
     .in_bg         (unwrap1_bg),
     .in_sat        (unwrap1_sat),
-    .in_meta       ({unwrap1_range, unwrap1_place}),
+    .in_meta       ({unwrap1_range_kept, unwrap1_place}),
     .amp_shift     (sh_amp_shift),
     .conf_shift    (sh_conf_shift),
     .bg_weight     (sh_bg_weight),
