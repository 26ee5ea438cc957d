--- a/tb/rce_top_tests.svh
+++ b/tb/rce_top_tests.svh
@@ -519,6 +519,33 @@
   check_configuration();
 endtask
 
+// class_high with no class_low since power-up, then since a core reset
+task automatic test_staging();
+  start(30.0);
+  ring_write(12'h201 + 2 * 8'h21, 32'h0000_BEEF);
+  ring_read_expect(12'h200 + 2 * 8'h21, 32'h0000_0000);
+  check_class(8'h21);
+  write_class(8'h3C, 64'hA5A5_0F0F_5A5A_F0F0);
+  check_class(8'h3C);
+
+  ring_write(12'h200 + 2 * 8'hC3, 32'h1234_5679);
+  core_reset(0.3, minimum_reset());
+  wait_ready();
+  ring_write(12'h201 + 2 * 8'hC3, 32'h0000_CAFE);
+  ring_read_expect(12'h200 + 2 * 8'hC3, 32'h0000_0000);
+  check_class(8'hC3);
+
+  // every bit staged before the reset
+  ring_write(12'h200 + 2 * 8'h96, 32'hFFFF_FFFF);
+  core_reset(0.7, minimum_reset());
+  wait_ready();
+  ring_write(12'h201 + 2 * 8'h96, 32'h0000_0001);
+  ring_read_expect(12'h200 + 2 * 8'h96, 32'h0000_0000);
+  check_class(8'h96);
+  check_class(8'h3C);
+  check_configuration();
+endtask
+
 // every query of one bank on one array, until the scrubber holds pq_ready
 task automatic test_scrub();
   start(30.0);
@@ -695,6 +722,7 @@
     "reset_ring": test_reset_ring();
     "reset_both": test_reset_both();
     "handshake": test_handshake();
+    "staging": test_staging();
     "ring": test_ring();
     "stall": test_stall();
     "scrub": test_scrub();
