# deliberate test bug: the ID register keeps revision byte 0x01
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -36,7 +36,7 @@
     localparam [7:0] INDEX_RESHADE_COUNT   = 8'd8;
     localparam [7:0] INDEX_ID              = 8'd9;
 
-    localparam [31:0] ID_VALUE = 32'h54520002 + 32'h00000100 * LANES;
+    localparam [31:0] ID_VALUE = 32'h54520001 + 32'h00000100 * LANES;
 
     reg        enable;
     reg [7:0]  column_tiles;
