--- a/tb/swiftlet_dpe_tb.sv
+++ b/tb/swiftlet_dpe_tb.sv
@@ -36,7 +36,7 @@
   localparam logic [11:0] REG_INTENSITY    = 12'h05C;
   localparam logic [11:0] REG_FRAME_COUNT  = 12'h060;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4450_4531;
+  localparam logic [31:0] ID_VALUE     = 32'h4450_4532;
   localparam logic [31:0] TIMEOUT_RESET = 32'h0000_1000;
 
   // CORDIC depth of the top's default build
