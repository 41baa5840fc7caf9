# deliberate test bug: a write of 1 to STATUS[2] never clears it
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -118,8 +118,6 @@
             history_invalid_flag <= 1'b0;
         end else if (history_invalid_taken) begin
             history_invalid_flag <= 1'b1;
-        end else if (write_strobe && cfg_index == INDEX_STATUS && cfg_wdata[2]) begin
-            history_invalid_flag <= 1'b0;
         end
     end
 
