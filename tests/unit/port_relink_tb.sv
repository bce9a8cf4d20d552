// Relink engine and wheel against a queue model
`timescale 1ns/1ps

module port_relink_tb;
  import cqm_pkg::*;

  parameter int SLOTS = 256;
  parameter int SEED = 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LAP_LENGTH = SLOTS - 1 - LAG_MAX;
  localparam int DELTA_MAX = 256 * LAP_LENGTH - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  initial #1 rst_n = 1'b0;

  // Design under test
  logic                   tick;
  logic [15:0]            time_next;
  logic [15:0]            cur_time_next;
  logic [SLOT_BITS-1:0]   cur_next;
  logic                   set_valid;
  logic [SLOT_BITS-1:0]   set_slot;
  logic                   clear_valid;
  logic [SLOT_BITS-1:0]   clear_slot;
  logic [SLOT_BITS-1:0]   probe_slot;
  logic                   probe_set;
  logic [2:0]             hold_valid;
  logic [2:0][SLOT_BITS-1:0] hold_slot;
  logic                   pop_allowed;
  logic                   pop_start;
  logic [SLOT_BITS-1:0]   pop_slot;
  logic                   event_valid;
  logic [SLOT_BITS-1:0]   event_bucket;
  logic [7:0]             event_queue;
  logic [7:0]             event_laps;
  logic                   event_soon;
  logic [3:0]             credit_count;
  logic                   release_load;
  logic [7:0]             release_queue;
  logic                   relink_hold_valid;
  logic [SLOT_BITS-1:0]   relink_hold_slot;
  logic                   state_clear = 1'b1;

  cqm_bitmap #(.SLOTS(SLOTS)) u_bitmap (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tick          (tick),
    .state_clear   (state_clear),
    .time_next     (time_next),
    .cur_time_next (cur_time_next),
    .cur_next      (cur_next),
    .set_valid     (set_valid),
    .set_slot      (set_slot),
    .clear_valid   (clear_valid),
    .clear_slot    (clear_slot),
    .probe_slot    (probe_slot),
    .probe_set     (probe_set),
    .hold_valid    (hold_valid),
    .hold_slot     (hold_slot),
    .pop_allowed   (pop_allowed),
    .pop_start     (pop_start),
    .pop_slot      (pop_slot)
  );

  cqm_relink #(.SLOTS(SLOTS)) u_relink (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .event_valid   (event_valid),
    .event_bucket  (event_bucket),
    .event_queue   (event_queue),
    .event_laps    (event_laps),
    .event_soon    (event_soon),
    .set_valid     (set_valid),
    .set_slot      (set_slot),
    .clear_valid   (clear_valid),
    .clear_slot    (clear_slot),
    .probe_slot    (probe_slot),
    .probe_set     (probe_set),
    .hold_valid    (relink_hold_valid),
    .hold_slot     (relink_hold_slot),
    .pop_start     (pop_start),
    .pop_slot      (pop_slot),
    .pop_allowed   (pop_allowed),
    .credit_count  (credit_count),
    .release_load  (release_load),
    .release_queue (release_queue)
  );

  // Shaper side: a departure is taken against the next current slot, then divided
  logic                 depart_valid;
  logic [7:0]           depart_queue;
  logic [16:0]          depart_delta;
  logic [SLOT_BITS-1:0] depart_snap;
  logic                 divide_valid;
  logic [7:0]           divide_queue;
  logic [SLOT_BITS-1:0] divide_bucket;
  logic [7:0]           divide_laps;
  logic [SLOT_BITS-1:0] divide_snap;

  assign event_soon = depart_valid;
  assign event_valid = divide_valid;
  assign event_bucket = divide_bucket;
  assign event_queue = divide_queue;
  assign event_laps = divide_laps;
  assign hold_valid = {relink_hold_valid, divide_valid, depart_valid};
  assign hold_slot = {relink_hold_slot, divide_snap, depart_snap};

  // Model
  int          due_time [256];
  int          wheel_time;
  bit          in_flight [256];
  bit          direct [256];
  int          link_order [256];
  int          inserted;
  int          released;
  int          link_count;
  int          last_due;
  int          last_direct_order;
  bit          have_last;
  int          cycle;
  int          gap;
  int          tick_gap;
  int          event_rate;
  int          credit_rate;
  int          tick_rate;
  int          tick_spacing;
  int          delta_mode;
  bit          start_event;
  int          release_gap;
  int          burst_gaps;
  int          burst_releases;
  bit          measure_burst;

  function automatic int pick_delta(int mode);
    int roll;
    roll = $urandom_range(0, 99);
    if (mode == 1) begin
      return $urandom_range(0, 1);
    end
    if (roll < 30) begin
      return 0;
    end else if (roll < 50) begin
      return $urandom_range(1, 3);
    end else if (roll < 70) begin
      return $urandom_range(4, 40);
    end else if (roll < 80) begin
      return $urandom_range(41, LAP_LENGTH - 1);
    end else if (roll < 95) begin
      return $urandom_range(LAP_LENGTH, 3 * LAP_LENGTH + 5);
    end else if (roll < 98) begin
      return $urandom_range(0, 4) * LAP_LENGTH;
    end
    return DELTA_MAX - $urandom_range(0, 1);
  endfunction

  function automatic int free_queue();
    int start;
    start = $urandom_range(0, 255);
    for (int i = 0; i < 256; i++) begin
      if (!in_flight[(start + i) % 256]) begin
        return (start + i) % 256;
      end
    end
    return -1;
  endfunction

  // Stimulus and checks, all on the rising edge
  always @(posedge clk) begin
    int q;
    int delta;
    int offset;
    int age;
    int order;
    cycle <= cycle + 1;
    wheel_time <= wheel_time + int'(u_bitmap.advance);
    if (!rst_n) begin
      depart_valid <= 1'b0;
      divide_valid <= 1'b0;
      tick <= 1'b0;
      credit_count <= '0;
      gap <= 0;
      tick_gap <= 0;
    end else begin
      // ticks at least eight cycles apart
      tick_gap <= tick_gap + 1;
      tick <= 1'b0;
      if (tick_gap >= tick_spacing && $urandom_range(0, 99) < tick_rate) begin
        tick <= 1'b1;
        tick_gap <= 0;
      end

      // credits
      if (credit_count != 4'd15 && $urandom_range(0, 99) < credit_rate) begin
        credit_count <= credit_count + 4'd1 - 4'(release_load);
      end else begin
        credit_count <= credit_count - 4'(release_load);
      end

      // events at least four cycles apart
      gap <= gap + 1;
      depart_valid <= 1'b0;
      q = free_queue();
      if ((start_event || (gap >= 3 && $urandom_range(0, 99) < event_rate)) && q >= 0) begin
        delta = (delta_mode == 2) ? 20 : pick_delta(delta_mode);
        depart_valid <= 1'b1;
        depart_queue <= 8'(q);
        depart_delta <= 17'(delta);
        depart_snap <= cur_next;
        due_time[q] = wheel_time + int'(u_bitmap.advance) + delta;
        in_flight[q] = 1'b1;
        direct[q] = delta < LAP_LENGTH;
        inserted <= inserted + 1;
        gap <= 0;
      end

      divide_valid <= depart_valid;
      if (depart_valid) begin
        offset = int'(depart_delta) % LAP_LENGTH;
        divide_queue <= depart_queue;
        divide_laps <= 8'(int'(depart_delta) / LAP_LENGTH);
        divide_bucket <= SLOT_BITS'((int'(depart_snap) + offset) % SLOTS);
        divide_snap <= depart_snap;
      end
      if (divide_valid) begin
        link_order[divide_queue] = link_count;
        link_count <= link_count + 1;
      end

      // releases
      release_gap <= release_gap + 1;
      if (release_load) begin
        q = release_queue;
        if (!in_flight[q]) begin
          $fatal(1, "cycle %0d: queue %0d released but not linked", cycle, q);
        end
        age = wheel_time - due_time[q];
        if (age < 0) begin
          $fatal(1, "cycle %0d: queue %0d released %0d slots early", cycle, q, -age);
        end
        if (age > LAG_MAX + 2) begin
          $fatal(1, "cycle %0d: queue %0d released %0d slots late", cycle, q, age);
        end
        if (have_last && due_time[q] < last_due) begin
          $fatal(1, "cycle %0d: queue %0d due at %0d released after a queue due at %0d", cycle, q, due_time[q], last_due);
        end
        order = (have_last && due_time[q] == last_due) ? last_direct_order : -1;
        if (direct[q]) begin
          if (link_order[q] < order) begin
            $fatal(1, "cycle %0d: queue %0d released out of link order", cycle, q);
          end
          order = link_order[q];
        end
        last_direct_order <= order;
        last_due <= due_time[q];
        have_last <= 1'b1;
        in_flight[q] = 1'b0;
        released <= released + 1;
        release_gap <= 0;
        if (measure_burst && released > 0) begin
          burst_gaps <= burst_gaps + release_gap + 1;
          burst_releases <= burst_releases + 1;
        end
      end
    end
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_empty(int limit);
    int waited;
    waited = 0;
    while (released != inserted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (released != inserted) begin
      $display("drain %0d cur %0d cur_time %0d time %0d occupied %0d credits %0d laps %0d", u_bitmap.drain, u_bitmap.cur, u_bitmap.cur_time, u_bitmap.slot_time, $countones(u_bitmap.occupancy), credit_count, u_relink.lap_count);
      for (int i = 0; i < 256; i++) begin
        if (in_flight[i]) begin
          $display("queue %0d due %0d direct %0d", i, due_time[i], direct[i]);
        end
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (u_bitmap.occupancy[i / 16][i % 16]) begin
          $display("slot %0d occupied", i);
        end
      end
      $fatal(1, "%0d queues still linked after %0d cycles", inserted - released, limit);
    end
  endtask

  // Hazard coverage
  int kills;
  int overrides;
  int tail_forwards;
  int next_forwards;
  int context_heads;
  int lap_moves;

  always @(posedge clk) begin
    if (rst_n) begin
      kills <= kills + int'(u_relink.pop_a_valid && u_relink.pop_a_kill);
      overrides <= overrides + int'(u_relink.pop_c_valid && u_relink.pop_c_override);
      tail_forwards <= tail_forwards + int'(u_relink.pop_b_valid && u_relink.pop_b_tail_forward);
      next_forwards <= next_forwards + int'(u_relink.pop_b_valid && u_relink.pop_b_from_next);
      context_heads <= context_heads + int'(u_relink.pop_b_valid && u_relink.pop_b_from_forward);
      lap_moves <= lap_moves + int'(u_relink.lap_push);
    end
  end

  initial begin
    int seed;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    kills = 0;
    overrides = 0;
    tail_forwards = 0;
    next_forwards = 0;
    context_heads = 0;
    lap_moves = 0;
    cycle = 0;
    wheel_time = 0;
    inserted = 0;
    released = 0;
    link_count = 0;
    have_last = 1'b0;
    last_direct_order = -1;
    start_event = 1'b0;
    measure_burst = 1'b0;
    burst_gaps = 0;
    burst_releases = 0;
    release_gap = 0;
    for (int i = 0; i < 256; i++) begin
      in_flight[i] = 1'b0;
    end
    event_rate = 0;
    credit_rate = 100;
    tick_rate = 0;
    tick_spacing = 8;
    delta_mode = 0;
    run(4);
    rst_n = 1'b1;
    run(8);
    state_clear = 1'b0;
    run(12);

    // Eight queues into one bucket, then released back to back
    delta_mode = 2;
    for (int i = 0; i < 8; i++) begin
      start_event = 1'b1;
      run(1);
      start_event = 1'b0;
      run(3);
    end
    run(10);
    measure_burst = 1'b1;
    tick_rate = 100;
    wait_empty(4000);
    measure_burst = 1'b0;
    $display("burst: %0d releases, mean interval %0.2f cycles", burst_releases, real'(burst_gaps) / real'(burst_releases));
    if (burst_gaps != 2 * burst_releases) begin
      $fatal(1, "pops of one bucket were not two cycles apart");
    end

    // Events into the bucket being drained
    delta_mode = 1;
    event_rate = 100;
    tick_rate = 20;
    run(3000);

    // Mixed departures, full rate
    delta_mode = 0;
    run(6000);

    // Credits withheld, then returned
    credit_rate = 0;
    run(4000);
    credit_rate = 30;
    run(4000);
    credit_rate = 100;
    tick_rate = 60;
    run(6000);

    // Drain, with a tick in every cycle to reach the farthest departures
    event_rate = 0;
    tick_rate = 100;
    tick_spacing = 0;
    wait_empty(300000);
    $display("port_relink SLOTS=%0d seed %0d: %0d queues linked and released", SLOTS, seed, released);
    $display("hazards: %0d killed pops, %0d appends behind a popped tail, %0d tail forwards, %0d heads from next, %0d heads from registers, %0d lap moves",
             kills, overrides, tail_forwards, next_forwards, context_heads, lap_moves);
    if (kills == 0 || overrides == 0 || tail_forwards == 0 || next_forwards == 0 || context_heads == 0 || lap_moves == 0) begin
      $fatal(1, "a hazard was never exercised");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
