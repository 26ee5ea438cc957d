--- a/rtl/rce_config.sv
+++ b/rtl/rce_config.sv
@@ -159,8 +159,9 @@
       max_stage <= MAX_STAGE_RESET;
       burst_cap <= BURST_CAP_RESET;
     end else if (state == DECODE && write) begin
+      // A line rate of 0 would stop every grant, so a write of 0 stores 1.
       case (address)
-        12'h002: line_rate <= data[19:0];
+        12'h002: line_rate <= {data[19:1], data[0] | ~|data[19:1]};
         12'h003: max_stage <= data[2:0];
         12'h004: burst_cap <= data[15:0];
         default: ;
