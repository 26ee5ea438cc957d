--- a/tests/scrubber/rce_scrubber_tb.sv
+++ b/tests/scrubber/rce_scrubber_tb.sv
@@ -43,6 +43,29 @@
     .scan_out
   );
 
+  // scrubber reads against the cadence
+  // Each array is read once for every 2^CADENCE_WIDTH cycles of the count,
+  // and a read that waits for its slot is caught up within three of them.
+  localparam int CADENCE_WIDTH = (LIMIT_WIDTH + 1 < TIME_WIDTH - INDEX_BITS) ? LIMIT_WIDTH + 1 : TIME_WIDTH - INDEX_BITS;
+  localparam int READ_LAG = 3;
+  longint cadence_ticks;
+  longint scrub_reads [2];
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      cadence_ticks = 0;
+      scrub_reads = '{0, 0};
+    end else if (dut.ready) begin
+      if (dut.u_pacing_pipeline.now[CADENCE_WIDTH-1:0] == '0 && (cadence_ticks > 0 || dut.u_pacing_pipeline.now != '0))
+        cadence_ticks++;
+      if (dut.u_pacing_pipeline.scrub_read_enable)
+        scrub_reads[dut.u_pacing_pipeline.scrub_read_array]++;
+      for (int array = 0; array < 2; array++)
+        if (scrub_reads[array] > cadence_ticks || scrub_reads[array] + READ_LAG < cadence_ticks)
+          $fatal(1, "array %0d: %0d scrubber reads after %0d cadence steps", array, scrub_reads[array], cadence_ticks);
+    end
+  end
+
   longint drained [FLOWS_PER_BANK];
 
   task automatic drain_all();
@@ -166,6 +189,7 @@
     test_wrap();
     test_debit();
     test_hold();
+    $display("cadence: %0d steps, scrubber reads %0d and %0d", cadence_ticks, scrub_reads[0], scrub_reads[1]);
     finish_run();
   end
 
