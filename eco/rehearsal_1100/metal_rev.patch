--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -47,7 +47,7 @@
 
     localparam logic [15:0] BLOCK_CODE     = 16'hDCAE;
     localparam logic [7:0]  RELEASE        = 8'h12;
-    localparam logic [7:0]  METAL_REVISION = 8'h00;
+    localparam logic [7:0]  METAL_REVISION = 8'h01;
 
     logic        take;
     logic [9:0]  word;
