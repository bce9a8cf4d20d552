--- a/rtl/cqm_shaper.sv
+++ b/rtl/cqm_shaper.sv
@@ -361,6 +361,7 @@
   logic   is_link;
   logic   is_charge;
   logic   unshaped;
+  logic   product_writes;
 
   assign committed_sum = 26'(product_committed) + $signed({1'b0, product_committed_add});
   assign excess_sum = 26'(product_excess) + $signed({1'b0, product_excess_add});
@@ -390,6 +391,7 @@
   end
 
   assign duplicate = is_link && ((linked[product_event.queue] && !released_now) || released_in_delay);
+  assign product_writes = (is_charge || (is_link && !duplicate)) && !unshaped;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -809,11 +811,13 @@
 
   assign ready = init_done;
 
-  // Scrub, one queue per slot: a queue with an update between its read and its write-back is skipped
-  assign scrub_blocked = ((read_valid || state_valid || elapse_valid) && tap_event.queue == scrub_index)
-                      || (product_valid && product_event.queue == scrub_index)
-                      || (refill_valid && refill_queue == scrub_index)
-                      || (wait_valid && wait_queue == scrub_index)
+  // Scrub, one queue per slot. The visit is skipped only for an update whose aged clear comes
+  // before the scrub's check while its write-back is still to land: a writing event in its
+  // product, refill or wait step, or a pending write-back. An earlier update clears the flag on or
+  // after the check's edge and wins, and an event that writes no state never holds the scrub off.
+  assign scrub_blocked = (product_valid && product_writes && product_event.queue == scrub_index)
+                      || (refill_valid && refill_writes && refill_queue == scrub_index)
+                      || (wait_valid && wait_writes && wait_queue == scrub_index)
                       || (writeback_pending && record_queue == scrub_index);
 
   always_ff @(posedge clk or negedge rst_n) begin
