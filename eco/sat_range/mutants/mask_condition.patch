deliberate test bug: the range mask of lane 1 is tied off, so lane 1
keeps the computed range of a saturated pixel while lane 0 forces it to 0

--- a/rtl/swiftlet_dpe.sv
+++ b/rtl/swiftlet_dpe.sv
@@ -819,7 +819,7 @@
   // Range of a saturated pixel forced to 0
   logic [15:0]           unwrap1_range_kept;
 
-  assign unwrap1_range_kept = unwrap1_sat ? 16'd0 : unwrap1_range;
+  assign unwrap1_range_kept = 1'b0 ? 16'd0 : unwrap1_range;
 
   logic                  conf1_valid;
   logic [7:0]            conf1_amp;
