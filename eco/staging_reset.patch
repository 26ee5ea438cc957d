--- a/rtl/rce_config.sv
+++ b/rtl/rce_config.sv
@@ -169,7 +169,9 @@
   end
 
   always_ff @(posedge core_clk) begin
-    if (state == DECODE && write && class_select && !class_high) begin
+    if (!reset_n) begin
+      staging <= '0;
+    end else if (state == DECODE && write && class_select && !class_high) begin
       staging <= data;
     end
   end
