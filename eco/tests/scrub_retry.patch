Deliberate test bug: the scrub retries a held-off queue at its next free cycle and moves on only after a visit, so a queue with an event every four cycles holds it for good.
--- a/rtl/cqm_shaper.sv
+++ b/rtl/cqm_shaper.sv
@@ -822,7 +822,7 @@
       scrub_read_valid <= 1'b0;
       scrub_check_valid <= 1'b0;
     end else begin
-      scrub_due <= tick || (scrub_due && !scrub_read);
+      scrub_due <= tick || (scrub_due && !(scrub_read && !scrub_blocked));
       scrub_read_valid <= scrub_read;
       scrub_check_valid <= scrub_read_valid && !scrub_read_blocked;
     end
@@ -834,7 +834,7 @@
 
   cqm_clock_gate u_scrub_index_gate (
     .clk         (clk),
-    .enable      (scrub_read || !rst_n),
+    .enable      ((scrub_read && !scrub_blocked) || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (scrub_index_clk)
   );
