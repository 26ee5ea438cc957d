--- a/model/rce_model_pkg.sv
+++ b/model/rce_model_pkg.sv
@@ -204,6 +204,11 @@
     return (rate < cfg.line_rate) ? rate : cfg.line_rate;
   endfunction
 
+  // line rate stored by a register write
+  function automatic logic [19:0] model_line_rate_write(logic [31:0] data);
+    return (data[19:0] == '0) ? 20'd1 : data[19:0];
+  endfunction
+
   // counter and saturation at other widths, for the scrubber test
   function automatic logic [31:0] model_elapsed_sized(logic [63:0] now, logic [63:0] refill_time,
                                                       int time_bits, int saturation_bits);
--- a/tb/rce_ring_master.svh
+++ b/tb/rce_ring_master.svh
@@ -146,7 +146,7 @@
   if (response[53:52] != 0 || !request.frame[50] || !same_core)
     return;
   case (address)
-    12'h002: cfg.line_rate = request.frame[19:0];
+    12'h002: cfg.line_rate = model_line_rate_write(request.frame[31:0]);
     12'h003: cfg.max_stage = request.frame[2:0];
     12'h004: cfg.burst_cap = request.frame[15:0];
     default: if (address >= 12'h200 && !address[0]) staged_low = request.frame[31:0];
--- a/tb/rce_top_tests.svh
+++ b/tb/rce_top_tests.svh
@@ -686,6 +686,69 @@
   sweep_queries();
 endtask
 
+// line_rate written as 0, its other values, and reads around a core reset
+task automatic test_line_rate();
+  int granted;
+  start(25.0);
+  ring_read_expect(12'h002, {12'd0, LINE_RATE_RESET});
+
+  // a write whose bits 19:0 are all 0 stores 1
+  ring_write(12'h002, 32'h0000_0000);
+  ring_read_expect(12'h002, 32'h0000_0001);
+  ring_write(12'h002, 32'hFFF0_0000);
+  ring_read_expect(12'h002, 32'h0000_0001);
+  check_configuration();
+
+  // Pacing at one unit a cycle in every bank. A full burst leaves one byte of
+  // credit, so two bytes are refused after 7,900 cycles and granted after 8,300.
+  granted = grants;
+  for (int bank = 0; bank < 4; bank++) begin
+    send_query(40 + bank, 14'h3FFF, 1);
+    send_query(40 + bank, 2, 1);
+  end
+  drain();
+  wait_cycles(7900);
+  for (int bank = 0; bank < 4; bank++)
+    send_query(40 + bank, 2, 1);
+  drain();
+  wait_cycles(400);
+  for (int bank = 0; bank < 4; bank++)
+    send_query(40 + bank, 2, 1);
+  drain();
+  if (grants - granted != 8)
+    bench_error($sformatf("%0d grants at a line rate of 1, expected 8", grants - granted));
+
+  // events and queries at a line rate of 1
+  program_classes();
+  sustained_traffic(300);
+  finish_traffic();
+
+  // each bit alone, read back after a read of another register
+  for (int bit_index = 0; bit_index < 20; bit_index++) begin
+    ring_write(12'h002, 32'd1 << bit_index);
+    ring_read_expect(12'h000, 32'h0052_4345);
+    ring_read_expect(12'h002, 32'd1 << bit_index);
+  end
+  ring_write(12'h002, 32'h000F_FFFF);
+  ring_read_expect(12'h004, {16'd0, cfg.burst_cap});
+  check_class(8'h5A);
+  ring_read_expect(12'h002, 32'h000F_FFFF);
+  ring_write(12'h002, 32'h000F_FFFE);
+  ring_read_expect(12'h003, {29'd0, cfg.max_stage});
+  ring_read_expect(12'h002, 32'h000F_FFFE);
+
+  // core reset after reads, then straight after a write of 0
+  ring_read_expect(12'h001, 32'h3F);
+  core_reset(0.3, minimum_reset());
+  wait_ready();
+  ring_read_expect(12'h002, {12'd0, LINE_RATE_RESET});
+  ring_write(12'h002, 32'h0000_0000);
+  core_reset(0.7, minimum_reset());
+  wait_ready();
+  ring_read_expect(12'h002, {12'd0, LINE_RATE_RESET});
+  check_configuration();
+endtask
+
 task automatic run_test();
   case (test_name)
     "workload": test_workload();
@@ -698,6 +761,7 @@
     "ring": test_ring();
     "stall": test_stall();
     "scrub": test_scrub();
+    "line_rate": test_line_rate();
     default: bench_error($sformatf("unknown test %s", test_name));
   endcase
 endtask
