deliberate test bug: bit 1 of ID misses its select, so ID reads 0x44504530

--- a/rtl/dpe_csr.sv
+++ b/rtl/dpe_csr.sv
@@ -92,7 +92,7 @@
   localparam logic [9:0] WORD_INTENSITY    = 10'h017;
   localparam logic [9:0] WORD_FRAME_COUNT  = 10'h018;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4450_4532;
+  localparam logic [31:0] BLOCK_ID = 32'h4450_4530;
 
   // ------------------------------------------------------------
   // Write channel
