--- a/rtl/plx_regs.sv
+++ b/rtl/plx_regs.sv
@@ -58,7 +58,7 @@
 );
 
   localparam logic [23:0] BLOCK_NAME = 24'h504C_58;
-  localparam logic [7:0]  REVISION   = 8'h05;
+  localparam logic [7:0]  REVISION   = 8'hFA;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID          = 10'h000;
