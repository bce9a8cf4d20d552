--- a/tb/tb_draba_cqm.sv
+++ b/tb/tb_draba_cqm.sv
@@ -4314,6 +4314,218 @@
     expect_counters();
   endtask
 
+  // ------------------------------------------------------------------ scrub
+  // The scrub ages one queue a slot. An event that changes no queue state must not keep it
+  // from a queue, and events at any rate on one queue must not keep it from the others.
+  localparam int     STARVED_QUEUE = 5;
+  localparam int     STARVE_PORTS = 3;
+  localparam int     TYPE_RESERVED = 2;
+  localparam int     BUSY_QUEUE = 6;
+  localparam longint DUPLICATE_LEAD = 20;
+  localparam longint DUPLICATE_SPREAD = 85;
+  localparam longint LINKED_HOLD = ELAPSED_CAP - 8;
+  localparam longint FULL_RATE_LEAD = 300;
+
+  // One event a slot, in the same phase, for a queue charged past a full bucket, until its slot
+  // time has wrapped. Its next link must leave at once, as aged.
+  task automatic scrub_hold_off(logic [27:0] held, string held_by);
+    longint charged [PORTS];
+    longint oldest;
+    longint newest;
+    longint tick_at;
+    longint link_slot;
+    int     offset;
+
+    // accepted two edges before the tick, so that the event is in its read, state or elapse step
+    // when the scrub reads the table after the tick
+    offset = -2;
+    void'($value$plusargs("starve_offset=%d", offset));
+    start(8);
+    write_rate_profile(1, 16, 0, 1 << 19, 0);
+    map_queues(0, 15, 1);
+    wait_ready();
+    cycles(40);
+
+    for (int port = 0; port < STARVE_PORTS; port++)
+      void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 32768 + 300, STARVED_QUEUE)));
+    wait_offers_taken();
+    cycles(DUPLICATE_WINDOW + 1);
+    oldest = queue_last_abs[0][STARVED_QUEUE];
+    newest = oldest;
+    for (int port = 0; port < STARVE_PORTS; port++) begin
+      charged[port] = queue_last_abs[port][STARVED_QUEUE];
+      oldest = min2(oldest, charged[port]);
+      newest = max2(newest, charged[port]);
+    end
+
+    for (longint slot = oldest + ELAPSED_CAP - 4; slot <= newest + 2 * ELAPSED_CAP; slot++) begin
+      tick_at = tick_of(slot);
+      until_edge(tick_at + offset - 4);
+      for (int port = 0; port < STARVE_PORTS; port++)
+        void'(offer(port, held, tick_at + offset + port));
+    end
+    wait_offers_taken();
+
+    link_slot = newest + 2 * ELAPSED_CAP + 16;
+    until_edge(tick_of(link_slot) + 2);
+    for (int port = 0; port < STARVE_PORTS; port++)
+      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 100, STARVED_QUEUE)));
+    wait_offers_taken();
+    cycles(EVENT_TO_RELEASE + PROGRESS_BOUND);
+    for (int port = 0; port < STARVE_PORTS; port++)
+      if (release_position(port, STARVED_QUEUE) < 0)
+        fail($sformatf("port %0d: queue %0d, not updated since slot %0d, does not refill as aged after %s",
+                       port, STARVED_QUEUE, charged[port], held_by));
+    wait_drained(8000);
+    expect_counters();
+  endtask
+
+  task automatic test_scrub_starvation();
+    scrub_hold_off(event_word(TYPE_CHARGE, COLOR_UNSHAPED, 64, STARVED_QUEUE), "an unshaped charge every slot");
+  endtask
+
+  task automatic test_scrub_dropped();
+    scrub_hold_off(event_word(TYPE_RESERVED, COLOR_GREEN, 64, STARVED_QUEUE), "a dropped event every slot");
+  endtask
+
+  // A duplicate link needs a linked queue, and a link that writes the state leaves within the
+  // horizon, long before the slot time wraps. So an unshaped link, which writes nothing, links
+  // the queue just before it could age, and the scheduler keeps every credit of the port for
+  // LINKED_HOLD slots, just under the limit of 32,768. A duplicate link follows in every slot
+  // until the credit comes. The ports start DUPLICATE_SPREAD slots apart, so that the scrub
+  // visits at most one of them in the few slots left before the wrap.
+  task automatic test_scrub_duplicate();
+    longint charged [PORTS];
+    longint first_slot;
+    longint last_slot;
+    longint since;
+    longint tick_at;
+    longint settled;
+    int     logged [PORTS];
+    int     offset;
+    int     waited;
+
+    offset = -2;
+    void'($value$plusargs("starve_offset=%d", offset));
+    start(8, 1'b0);
+    write_rate_profile(1, 32, 0, 1 << 19, 0);
+    map_queues(0, 15, 1);
+    wait_ready();
+    cycles(40);
+
+    first_slot = slot_now + 4;
+    for (int port = 0; port < STARVE_PORTS; port++) begin
+      until_edge(tick_of(first_slot + DUPLICATE_SPREAD * port) + 2);
+      void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 65535, STARVED_QUEUE)));
+      wait_offers_taken();
+      cycles(DUPLICATE_WINDOW + 1);
+      charged[port] = queue_last_abs[port][STARVED_QUEUE];
+    end
+
+    // unshaped link, duplicates, then one credit and the credits back
+    last_slot = charged[STARVE_PORTS - 1] + ELAPSED_CAP - DUPLICATE_LEAD + LINKED_HOLD;
+    for (longint slot = charged[0] + ELAPSED_CAP - DUPLICATE_LEAD; slot <= last_slot; slot++) begin
+      tick_at = tick_of(slot);
+      until_edge(tick_at + offset - 4);
+      for (int port = 0; port < STARVE_PORTS; port++) begin
+        since = slot - charged[port] - (ELAPSED_CAP - DUPLICATE_LEAD);
+        if (since == 0)
+          void'(offer(port, event_word(TYPE_LINK, COLOR_UNSHAPED, 64, STARVED_QUEUE), tick_at + offset + port));
+        else if (since > 0 && since < LINKED_HOLD - 2)
+          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 64, STARVED_QUEUE), tick_at + offset + port));
+        else if (since == LINKED_HOLD) begin
+          sched_auto[port] = 1'b1;
+          sched_owed[port] = 1;
+        end
+      end
+    end
+    wait_offers_taken();
+    waited = 0;
+    while (waited < 100 && (release_position(0, STARVED_QUEUE) < 0 || release_position(1, STARVED_QUEUE) < 0
+                            || release_position(2, STARVED_QUEUE) < 0)) begin
+      @(cycle_done);
+      waited++;
+    end
+
+    // the wheels catch up on the slots they owe before the shaped link
+    settled = 0;
+    for (int port = 0; port < STARVE_PORTS; port++) begin
+      settled = max2(settled, settle_until[port]);
+      logged[port] = release_log[port].size();
+    end
+    until_edge(settled + 16);
+    for (int port = 0; port < STARVE_PORTS; port++)
+      if (slot_now - charged[port] < 2 * ELAPSED_CAP || slot_now - charged[port] >= 3 * ELAPSED_CAP)
+        fail($sformatf("test construction: port %0d links at slot %0d, charged at slot %0d", port, slot_now,
+                       charged[port]));
+    for (int port = 0; port < STARVE_PORTS; port++)
+      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 100, STARVED_QUEUE)));
+    wait_offers_taken();
+    cycles(EVENT_TO_RELEASE + PROGRESS_BOUND);
+    for (int port = 0; port < STARVE_PORTS; port++)
+      if (release_position(port, STARVED_QUEUE) < logged[port])
+        fail($sformatf("port %0d: queue %0d, charged at slot %0d and kept linked, does not refill as aged after a duplicate link every slot",
+                       port, STARVED_QUEUE, charged[port]));
+    wait_drained(12000);
+    expect_counters();
+  endtask
+
+  // Port 0 takes a charge of its busy queue every four cycles from a scrub pass before the idle
+  // queue can age until its slot time has wrapped. A scrub that waits for the busy queue never
+  // reaches the idle one.
+  task automatic test_scrub_full_rate();
+    longint charged;
+    longint link_slot;
+    longint first_edge;
+    longint first_count;
+    longint span;
+    int     link_tag;
+    longint taken_at;
+
+    start(8);
+    write_rate_profile(1, 16, 0, 1 << 19, 0);
+    write_rate_profile(2, 64, 0, 1 << 19, 0);
+    map_queues(0, 15, 1);
+    map_one(0, BUSY_QUEUE, 2);
+    wait_ready();
+    cycles(40);
+
+    void'(offer(0, event_word(TYPE_CHARGE, COLOR_GREEN, 32768 + 300, STARVED_QUEUE)));
+    wait_offers_taken();
+    cycles(DUPLICATE_WINDOW + 1);
+    charged = queue_last_abs[0][STARVED_QUEUE];
+
+    until_edge(tick_of(charged + ELAPSED_CAP - FULL_RATE_LEAD));
+    link_slot = charged + 2 * ELAPSED_CAP + 16;
+    first_edge = edge_count;
+    first_count = count_events[0];
+    while (slot_now < link_slot) begin
+      while (offers[0].size() < 2)
+        void'(offer(0, event_word(TYPE_CHARGE, COLOR_GREEN, 1, BUSY_QUEUE)));
+      @(cycle_done);
+    end
+
+    // the idle queue's link goes in among the charges, which go on until it has had time to leave
+    link_tag = offer(0, event_word(TYPE_LINK, COLOR_GREEN, 100, STARVED_QUEUE));
+    taken_at = -1;
+    while (taken_at < 0 || edge_count < taken_at + EVENT_TO_RELEASE + PROGRESS_BOUND) begin
+      while (offers[0].size() < 2)
+        void'(offer(0, event_word(TYPE_CHARGE, COLOR_GREEN, 1, BUSY_QUEUE)));
+      @(cycle_done);
+      if (taken_at < 0 && (offers[0].size() == 0 || offers[0][0].tag > link_tag))
+        taken_at = edge_count;
+    end
+    span = edge_count - first_edge;
+    if (count_events[0] - first_count < span / 4 - 4)
+      fail($sformatf("test construction: port 0 took %0d events in %0d edges, below one every four",
+                     count_events[0] - first_count, span));
+    if (release_position(0, STARVED_QUEUE) < 0)
+      fail($sformatf("port 0: queue %0d, not updated since slot %0d, does not refill as aged while queue %0d takes charges at full rate",
+                     STARVED_QUEUE, charged, BUSY_QUEUE));
+    wait_drained(8000);
+    expect_counters();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "latency": test_latency();
@@ -4328,6 +4540,10 @@
       "resets": test_resets();
       "apb_reset_sweep": test_apb_reset_sweep();
       "reset_random": test_reset_random();
+      "scrub_starvation": test_scrub_starvation();
+      "scrub_dropped": test_scrub_dropped();
+      "scrub_duplicate": test_scrub_duplicate();
+      "scrub_full_rate": test_scrub_full_rate();
       default: fail($sformatf("unknown test %s", name));
     endcase
     cycles(20);
@@ -4370,6 +4586,8 @@
     name = "latency";
     void'($value$plusargs("test=%s", name));
     watchdog_ns = name == "laps" || name == "ageing" ? 6_000_000 : 2_000_000;
+    if (name == "scrub_starvation" || name == "scrub_dropped" || name == "scrub_duplicate" || name == "scrub_full_rate")
+      watchdog_ns = 6_000_000;
     #(watchdog_ns * 1.0);
     fail($sformatf("watchdog: %s still running after %0d ns", name, watchdog_ns));
     finish_run();
