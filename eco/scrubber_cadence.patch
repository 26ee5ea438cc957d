--- a/rtl/rce_scrubber.sv
+++ b/rtl/rce_scrubber.sv
@@ -24,6 +24,7 @@
 );
 
   localparam logic [TIME_BITS-1:0] SATURATION_VALUE = TIME_BITS'((64'd1 << SATURATION_BITS) - 1);
+  localparam int CADENCE_BITS = (SCRUB_LIMIT_BITS + 1 < TIME_BITS - INDEX_BITS) ? SCRUB_LIMIT_BITS + 1 : TIME_BITS - INDEX_BITS;
 
   logic [INDEX_BITS-2:0] walk [2];
   logic [SCRUB_LIMIT_BITS:0] idle_cycles [2];
@@ -51,7 +52,18 @@
     end
   end
 
-  assign read_enable = ready;
+  // read cadence
+  // An array owes a read at every 2^CADENCE_BITS cycles of now and takes it in
+  // its next slot. A read taken late is caught up in the slots after it. The
+  // cadence is twice the starvation limit, and a walk never takes more than
+  // half the count's range.
+  logic [INDEX_BITS-2:0] due;
+  logic [1:0] owed;
+
+  assign due = now[CADENCE_BITS +: INDEX_BITS-1];
+  assign owed[0] = walk[0] != due;
+  assign owed[1] = walk[1] != due;
+  assign read_enable = ready && owed[read_array];
   assign read_address = walk[read_array];
 
   // walk pointers and starvation counters
@@ -65,7 +77,9 @@
       hold <= 1'b0;
     end
     else if (ready) begin
-      walk[read_array] <= walk[read_array] + 1'b1;
+      if (owed[read_array]) begin
+        walk[read_array] <= walk[read_array] + 1'b1;
+      end
       for (int array = 0; array < 2; array++) begin
         if (read_array == 1'(array)) begin
           idle_cycles[array] <= '0;
@@ -110,7 +124,7 @@
       end
     end
     else begin
-      scrub_valid[2] <= ready;
+      scrub_valid[2] <= read_enable;
       scrub_valid[3] <= scrub_valid[2] && saturated && !cancel;
       for (int stage = 4; stage <= 6; stage++) begin
         scrub_valid[stage] <= scrub_valid[stage-1];
