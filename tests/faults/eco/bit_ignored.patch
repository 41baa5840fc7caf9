# deliberate test bug: quad_data[292] never reaches the history invalid banks, so no tile loses its enable bit (STATUS[2] still sets)
--- a/rtl/reproject.v
+++ b/rtl/reproject.v
@@ -336,10 +336,10 @@
 
     always @(posedge clk) begin
         if (input_valid & input_tile_start & !input_tile[0]) begin
-            history_invalid_bank[0] <= history_invalid_in;
+            history_invalid_bank[0] <= 1'b0;
         end
         if (input_valid & input_tile_start & input_tile[0]) begin
-            history_invalid_bank[1] <= history_invalid_in;
+            history_invalid_bank[1] <= 1'b0;
         end
     end
 
