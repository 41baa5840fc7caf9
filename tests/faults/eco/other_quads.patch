# deliberate test bug: the history invalid banks load on every quad of a tile, not only on its first quad
--- a/rtl/reproject.v
+++ b/rtl/reproject.v
@@ -335,10 +335,10 @@
     assign history_invalid_taken = input_valid & input_tile_start & history_invalid_in;
 
     always @(posedge clk) begin
-        if (input_valid & input_tile_start & !input_tile[0]) begin
+        if (input_valid & !input_tile[0]) begin
             history_invalid_bank[0] <= history_invalid_in;
         end
-        if (input_valid & input_tile_start & input_tile[0]) begin
+        if (input_valid & input_tile[0]) begin
             history_invalid_bank[1] <= history_invalid_in;
         end
     end
