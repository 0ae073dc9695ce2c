deliberate test bug: the mask clears only the low byte of the range, so
a saturated pixel leaves with its range rounded down to a multiple of 256

--- a/rtl/swiftlet_dpe.sv
+++ b/rtl/swiftlet_dpe.sv
@@ -589,7 +589,7 @@
   // Range of a saturated pixel forced to 0
   logic [15:0]           unwrap0_range_kept;
 
-  assign unwrap0_range_kept = unwrap0_sat ? 16'd0 : unwrap0_range;
+  assign unwrap0_range_kept = unwrap0_sat ? {unwrap0_range[15:8], 8'd0} : unwrap0_range;
 
   logic                  conf0_valid;
   logic [7:0]            conf0_amp;
@@ -819,7 +819,7 @@
   // Range of a saturated pixel forced to 0
   logic [15:0]           unwrap1_range_kept;
 
-  assign unwrap1_range_kept = unwrap1_sat ? 16'd0 : unwrap1_range;
+  assign unwrap1_range_kept = unwrap1_sat ? {unwrap1_range[15:8], 8'd0} : unwrap1_range;
 
   logic                  conf1_valid;
   logic [7:0]            conf1_amp;
