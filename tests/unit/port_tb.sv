// Port partition driven as the top drives it, checked against the shaping rules
`timescale 1ns/1ps

module port_tb;
  import cqm_pkg::*;

  parameter int SLOTS = 256;
  parameter int PORT = 2;
  parameter int SEED = 1;
  localparam int LAP_LENGTH = SLOTS - 1 - LAG_MAX;
  localparam longint HORIZON = 255 * LAP_LENGTH;
  localparam int RING = 64;
  localparam longint CREDIT_FLOOR = -8388608;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Northbound station and southbound lanes
  logic         nb_in_event_valid;
  logic [1:0]   nb_in_event_port;
  logic [27:0]  nb_in_event_data;
  logic [3:0]   nb_in_event_delay;
  logic         nb_in_profile_valid;
  logic [1:0]   nb_in_profile_port;
  logic [127:0] nb_in_profile_data;
  logic         nb_in_tick;
  logic [3:0]   nb_in_credit;
  logic         nb_out_event_valid;
  logic [1:0]   nb_out_event_port;
  logic [27:0]  nb_out_event_data;
  logic [3:0]   nb_out_event_delay;
  logic         nb_out_profile_valid;
  logic [1:0]   nb_out_profile_port;
  logic [127:0] nb_out_profile_data;
  logic         nb_out_tick;
  logic [3:0]   nb_out_credit;
  logic [3:0]   sb_in_release_valid;
  logic [39:0]  sb_in_release_data;
  logic [3:0]   sb_in_ready;
  logic [3:0]   sb_in_clamp;
  logic [3:0]   sb_in_drop;
  logic [3:0]   sb_out_release_valid;
  logic [39:0]  sb_out_release_data;
  logic [3:0]   sb_out_ready;
  logic [3:0]   sb_out_clamp;
  logic [3:0]   sb_out_drop;
  logic [1:0]   scan_out;

  cqm_port #(.SLOTS(SLOTS)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .scan_in              (2'b00),
    .scan_out             (scan_out),
    .port_id              (2'(PORT)),
    .nb_in_event_valid    (nb_in_event_valid),
    .nb_in_event_port     (nb_in_event_port),
    .nb_in_event_data     (nb_in_event_data),
    .nb_in_event_delay    (nb_in_event_delay),
    .nb_in_profile_valid  (nb_in_profile_valid),
    .nb_in_profile_port   (nb_in_profile_port),
    .nb_in_profile_data   (nb_in_profile_data),
    .nb_in_tick           (nb_in_tick),
    .nb_in_credit         (nb_in_credit),
    .nb_out_event_valid   (nb_out_event_valid),
    .nb_out_event_port    (nb_out_event_port),
    .nb_out_event_data    (nb_out_event_data),
    .nb_out_event_delay   (nb_out_event_delay),
    .nb_out_profile_valid (nb_out_profile_valid),
    .nb_out_profile_port  (nb_out_profile_port),
    .nb_out_profile_data  (nb_out_profile_data),
    .nb_out_tick          (nb_out_tick),
    .nb_out_credit        (nb_out_credit),
    .sb_in_release_valid  (sb_in_release_valid),
    .sb_in_release_data   (sb_in_release_data),
    .sb_in_ready          (sb_in_ready),
    .sb_in_clamp          (sb_in_clamp),
    .sb_in_drop           (sb_in_drop),
    .sb_out_release_valid (sb_out_release_valid),
    .sb_out_release_data  (sb_out_release_data),
    .sb_out_ready         (sb_out_ready),
    .sb_out_clamp         (sb_out_clamp),
    .sb_out_drop          (sb_out_drop)
  );

  // Profiles and the queue to profile map
  longint cir [8];
  longint eir [8];
  longint cbs [8];
  longint ebs [8];
  longint inv_cir [8];
  longint inv_eir [8];
  int     profile_of [256];

  function automatic logic [127:0] profile_word(int p);
    logic [127:0] word;
    word = '0;
    word[19:0] = 20'(cir[p]);
    word[39:20] = 20'(eir[p]);
    word[61:40] = 22'(cbs[p]);
    word[84:64] = 21'(inv_cir[p]);
    word[105:85] = 21'(inv_eir[p]);
    word[127:106] = 22'(ebs[p]);
    return word;
  endfunction

  function automatic longint inverse(longint rate);
    return (rate == 0) ? 0 : (1048576 + rate - 1) / rate;
  endfunction

  // Queue model
  longint committed [256];
  longint excess [256];
  int     last [256];
  bit     aged [256];
  bit     linked [256];
  longint due [256];
  longint due_effective [256];
  int     due_grade [256];
  int     linked_at [256];

  // Events accepted, by edge
  bit     accepted [RING];
  int     accepted_edge [RING];
  logic [27:0] accepted_data [RING];
  int     accepted_now [RING];
  int     accepted_after6 [RING];
  int     accepted_delay [RING];
  bit     expect_drop [RING];
  bit     expect_clamp [RING];

  // Station schedule, by edge
  bit     station_event [RING];
  logic [1:0] station_event_port [RING];
  logic [27:0] station_event_data [RING];
  logic [3:0] station_event_delay [RING];
  bit     station_profile [RING];
  logic [1:0] station_profile_port [RING];
  logic [127:0] station_profile_data [RING];
  bit     station_tick [RING];
  bit     station_credit [RING];

  int     edge_count;
  longint slot_time;
  int     tick_edge [longint];
  int     slot_period;
  int     next_tick;
  int     last_accept;
  int     last_station;
  bit     exact;
  int     errors;
  int     releases;
  int     links;
  int     drops;
  int     clamps;
  longint last_effective;
  int     expected_release_edge;
  int     observed_release_edge;
  int     observed_queue;
  int     observed_grade;
  int     pending_credits;
  bit     ready_seen;
  int     ready_edge;
  bit     trace;

  function automatic longint wait_slots(longint credit, longint rate, longint inv, longint length16);
    if (credit >= length16) begin
      return 0;
    end
    if (rate == 0) begin
      return 64'h7FFF_FFFF_FFFF;
    end
    return ((length16 - credit) * inv + 1048575) >>> 20;
  endfunction

  // Steps 1 to 6 of the event arithmetic, with the duplicate rule
  task automatic evaluate(int slot);
    logic [27:0] data;
    int q;
    int kind;
    int color;
    longint length16;
    int p;
    longint elapsed;
    longint refilled_committed;
    longint refilled_excess;
    longint wait_committed;
    longint wait_excess;
    bit use_excess;
    longint departure;
    int grade;
    bit duplicate;
    data = accepted_data[slot];
    q = data[7:0];
    kind = data[27:26];
    color = data[25:24];
    length16 = 16 * longint'(data[23:8]);
    p = profile_of[q];
    duplicate = kind == 0 && linked[q];
    expect_drop[slot] = kind >= 2 || duplicate;
    expect_clamp[slot] = 1'b0;
    if (expect_drop[slot]) begin
      drops++;
      return;
    end
    if (color == 3) begin
      if (kind == 0) begin
        linked[q] = 1'b1;
        due[q] = accepted_now[slot];
        due_effective[q] = (accepted_after6[slot] > due[q]) ? accepted_after6[slot] : due[q];
        due_grade[q] = 3;
        linked_at[q] = accepted_edge[slot];
        links++;
      end
      return;
    end
    elapsed = aged[q] ? 32768 : ((accepted_now[slot] - last[q]) & 16'hFFFF);
    if (elapsed > 32768) begin
      elapsed = 32768;
    end
    refilled_committed = committed[q] + cir[p] * elapsed;
    refilled_excess = excess[q] + eir[p] * elapsed;
    if (refilled_committed > cbs[p]) begin
      refilled_committed = cbs[p];
    end
    if (refilled_excess > ebs[p]) begin
      refilled_excess = ebs[p];
    end
    wait_committed = wait_slots(refilled_committed, cir[p], inv_cir[p], length16);
    wait_excess = wait_slots(refilled_excess, eir[p], inv_eir[p], length16);
    case (color)
      0: use_excess = refilled_committed < length16 && (refilled_excess >= length16 || wait_excess < wait_committed);
      1: use_excess = 1'b1;
      default: use_excess = 1'b0;
    endcase
    departure = use_excess ? wait_excess : wait_committed;
    grade = use_excess ? 1 : 0;
    if (departure > HORIZON) begin
      departure = HORIZON;
      grade = 2;
      if (kind == 0) begin
        expect_clamp[slot] = 1'b1;
        clamps++;
      end
    end
    if (use_excess) begin
      refilled_excess = refilled_excess - length16;
      if (refilled_excess < CREDIT_FLOOR) begin
        refilled_excess = CREDIT_FLOOR;
      end
    end else begin
      refilled_committed = refilled_committed - length16;
      if (refilled_committed < CREDIT_FLOOR) begin
        refilled_committed = CREDIT_FLOOR;
      end
    end
    if (trace) begin
      $display("model e=%0d q=%0d kind=%0d color=%0d L16=%0d now=%0d elapsed=%0d C=%0d E=%0d C1=%0d E1=%0d Wc=%0d We=%0d D=%0d grade=%0d excess=%0d",
               accepted_edge[slot], q, kind, color, length16, accepted_now[slot], elapsed, committed[q], excess[q], refilled_committed + (use_excess ? 0 : length16), refilled_excess + (use_excess ? length16 : 0), wait_committed, wait_excess, departure, grade, use_excess);
    end
    committed[q] = refilled_committed;
    excess[q] = refilled_excess;
    last[q] = accepted_now[slot] & 16'hFFFF;
    aged[q] = 1'b0;
    if (kind == 0) begin
      linked[q] = 1'b1;
      due[q] = accepted_now[slot] + departure;
      due_effective[q] = (accepted_after6[slot] > due[q]) ? accepted_after6[slot] : due[q];
      due_grade[q] = grade;
      linked_at[q] = accepted_edge[slot];
      links++;
    end
  endtask

  task automatic fail(string message);
    $display("edge %0d: %s", edge_count, message);
    errors++;
    if (errors > 5) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Everything happens on the rising edge: observe, then schedule the station
  logic [3:0] sb_in_release_valid_seen;
  logic [39:0] sb_in_release_data_seen;
  logic [3:0] sb_in_other_seen;

  always @(posedge clk) begin
    int slot;
    int q;
    int grade;
    longint edge_due;
    edge_count++;

    // Lanes of the other ports pass through, ours come from the partition
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != PORT) begin
        if (sb_out_release_valid[lane] !== sb_in_release_valid[lane] || sb_out_release_data[10*lane +: 10] !== sb_in_release_data[10*lane +: 10]
            || sb_out_ready[lane] !== sb_in_ready[lane] || sb_out_clamp[lane] !== sb_in_clamp[lane] || sb_out_drop[lane] !== sb_in_drop[lane]) begin
          fail($sformatf("lane %0d not passed through", lane));
        end
      end
    end
    if (nb_out_event_data !== nb_in_event_data || nb_out_event_delay !== nb_in_event_delay || nb_out_profile_data !== nb_in_profile_data || nb_out_tick !== nb_in_tick
        || nb_out_credit !== nb_in_credit || nb_out_event_valid !== nb_in_event_valid || nb_out_profile_valid !== nb_in_profile_valid
        || nb_out_event_port !== nb_in_event_port || nb_out_profile_port !== nb_in_profile_port) begin
      fail("northbound bus not passed through");
    end
    if (rst_n && ready_seen && (sb_out_release_valid[PORT] === 1'bx || sb_out_drop[PORT] === 1'bx || sb_out_clamp[PORT] === 1'bx)) begin
      fail("unknown control output");
    end

    // Ready
    if (rst_n && !ready_seen && sb_out_ready[PORT] === 1'b1) begin
      ready_seen = 1'b1;
      ready_edge = edge_count;
    end

    // Releases leave at this edge from the lane register loaded one edge earlier
    if (sb_out_release_valid[PORT] === 1'b1) begin
      q = sb_out_release_data[10*PORT +: 8];
      grade = sb_out_release_data[10*PORT + 8 +: 2];
      observed_release_edge = edge_count;
      observed_queue = q;
      observed_grade = grade;
      releases++;
      if (!linked[q]) begin
        fail($sformatf("queue %0d released but not linked", q));
      end else begin
        if (grade != due_grade[q]) begin
          fail($sformatf("queue %0d released with grade %0d, expected %0d", q, grade, due_grade[q]));
        end
        if (!tick_edge.exists(due[q]) && due[q] > 0) begin
          fail($sformatf("queue %0d released before its slot %0d", q, due[q]));
        end else begin
          edge_due = (due[q] > 0) ? tick_edge[due[q]] + 7 : 0;
          if (edge_due < linked_at[q] + 17) begin
            edge_due = linked_at[q] + 17;
          end
          if (edge_count < edge_due) begin
            fail($sformatf("queue %0d left at %0d, before %0d", q, edge_count, edge_due));
          end
          if (exact && edge_count != edge_due) begin
            fail($sformatf("queue %0d left at %0d, expected %0d", q, edge_count, edge_due));
          end
        end
        if (due_effective[q] < last_effective) begin
          fail($sformatf("queue %0d due at %0d left after a queue due at %0d", q, due_effective[q], last_effective));
        end
        last_effective = due_effective[q];
        linked[q] = 1'b0;
      end
    end

    // Time base: tick for slot k registered at t(k), launched from the station one edge later
    if (rst_n && edge_count == next_tick) begin
      slot_time++;
      tick_edge[slot_time] = edge_count;
      station_tick[(edge_count + 1) % RING] = 1'b1;
      next_tick = edge_count + slot_period;
    end

    // Events: now after e+2, evaluation at e+8 when every release up to e+8 is known. The drop
    // and clamp lanes follow the delay in the top's buffer.
    for (int age = 0; age < RING; age++) begin
      slot = age;
      if (accepted[slot] && edge_count == accepted_edge[slot] + 2) begin
        accepted_now[slot] = int'(slot_time);
      end
      if (accepted[slot] && edge_count == accepted_edge[slot] + 6) begin
        accepted_after6[slot] = int'(slot_time);
      end
      if (accepted[slot] && edge_count == accepted_edge[slot] + 8) begin
        evaluate(slot);
      end
      if (accepted[slot] && edge_count == accepted_edge[slot] + 8 + accepted_delay[slot]) begin
        if (sb_out_drop[PORT] !== expect_drop[slot]) begin
          fail($sformatf("event at %0d: drop %b, expected %b", accepted_edge[slot], sb_out_drop[PORT], expect_drop[slot]));
        end
      end
      if (accepted[slot] && edge_count == accepted_edge[slot] + 10 + accepted_delay[slot]) begin
        if (sb_out_clamp[PORT] !== expect_clamp[slot]) begin
          fail($sformatf("event at %0d: clamp %b, expected %b", accepted_edge[slot], sb_out_clamp[PORT], expect_clamp[slot]));
        end
        accepted[slot] = 1'b0;
      end
    end

    // Station outputs for the cycle after this edge
    slot = edge_count % RING;
    nb_in_event_valid <= station_event[slot];
    nb_in_event_port <= station_event_port[slot];
    nb_in_event_data <= station_event[slot] ? station_event_data[slot] : 28'($urandom);
    nb_in_event_delay <= station_event[slot] ? station_event_delay[slot] : 4'($urandom);
    nb_in_profile_valid <= station_profile[slot];
    nb_in_profile_port <= station_profile_port[slot];
    nb_in_profile_data <= station_profile[slot] ? station_profile_data[slot] : {4{$urandom}};
    nb_in_tick <= station_tick[slot];
    nb_in_credit <= station_credit[slot] ? 4'(1 << PORT) | 4'($urandom & ~(1 << PORT)) : 4'($urandom & ~(1 << PORT));
    station_event[slot] = 1'b0;
    station_profile[slot] = 1'b0;
    station_tick[slot] = 1'b0;
    station_credit[slot] = 1'b0;
    sb_in_release_valid <= 4'($urandom);
    sb_in_release_data <= {$urandom, 8'($urandom)};
    sb_in_ready <= 4'($urandom);
    sb_in_clamp <= 4'($urandom);
    sb_in_drop <= 4'($urandom);

    // Credits return after a release, as the scheduler empties its buffer
    if (pending_credits > 0) begin
      station_credit[(edge_count + 1) % RING] = 1'b1;
      pending_credits--;
    end
  end

  // Accept an event at the current edge: station at e+1, profile at e+4, both later by the
  // edges that the event waits in the top's buffer
  task automatic accept(logic [1:0] kind, logic [1:0] color, logic [15:0] length, logic [7:0] queue, int delay = 0);
    int slot;
    int issue;
    slot = edge_count % RING;
    issue = edge_count + 1 + delay;
    accepted[slot] = 1'b1;
    accepted_edge[slot] = edge_count;
    accepted_data[slot] = {kind, color, length, queue};
    accepted_delay[slot] = delay;
    station_event[issue % RING] = 1'b1;
    station_event_port[issue % RING] = 2'(PORT);
    station_event_data[issue % RING] = {kind, color, length, queue};
    station_event_delay[issue % RING] = 4'(delay);
    station_profile[(issue + 3) % RING] = 1'b1;
    station_profile_port[(issue + 3) % RING] = 2'(PORT);
    station_profile_data[(issue + 3) % RING] = profile_word(profile_of[queue]);
    last_accept = edge_count;
    last_station = issue;
  endtask

  // An event of another port on the bus, which our taps must ignore
  task automatic foreign_event();
    int slot;
    slot = (edge_count + 1) % RING;
    if (!station_event[slot] && !station_profile[(edge_count + 4) % RING]) begin
      station_event[slot] = 1'b1;
      station_event_port[slot] = 2'(PORT + 1);
      station_event_data[slot] = 28'($urandom);
      station_profile[(edge_count + 4) % RING] = 1'b1;
      station_profile_port[(edge_count + 4) % RING] = 2'(PORT + 3);
      station_profile_data[(edge_count + 4) % RING] = {4{$urandom}};
    end
  endtask

  task automatic edges(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic give_credits(int count);
    for (int i = 0; i < count; i++) begin
      station_credit[(edge_count + 1 + 2 * i) % RING] = 1'b1;
    end
    edges(2 * count + 2);
  endtask

  // Wait until the next edge at which an event may be accepted in a quiet phase of the slot
  task automatic accept_at_edge();
    while (edge_count - last_accept < 4) begin
      edges(1);
    end
  endtask

  initial begin
    int seed;
    int q;
    int wait_start;
    int target;
    seed = SEED;
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    edge_count = 0;
    slot_time = 0;
    slot_period = 16;
    next_tick = -1;
    last_accept = -100;
    last_station = -100;
    exact = 1'b1;
    errors = 0;
    releases = 0;
    links = 0;
    drops = 0;
    clamps = 0;
    last_effective = 0;
    pending_credits = 0;
    ready_seen = 1'b0;
    for (int i = 0; i < RING; i++) begin
      accepted[i] = 1'b0;
      station_event[i] = 1'b0;
      station_profile[i] = 1'b0;
      station_tick[i] = 1'b0;
      station_credit[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      committed[i] = 0;
      excess[i] = 0;
      last[i] = 0;
      aged[i] = 1'b1;
      linked[i] = 1'b0;
      profile_of[i] = i % 8;
    end

    // Profiles: spec example first, then a spread of rates, one without committed rate
    cir[0] = 160;    eir[0] = 40;     cbs[0] = 16000;   ebs[0] = 8000;
    cir[1] = 1600;   eir[1] = 800;    cbs[1] = 200000;  ebs[1] = 100000;
    cir[2] = 20;     eir[2] = 0;      cbs[2] = 30000;   ebs[2] = 0;
    cir[3] = 0;      eir[3] = 300;    cbs[3] = 0;       ebs[3] = 50000;
    cir[4] = 5000;   eir[4] = 5000;   cbs[4] = 4000000; ebs[4] = 4000000;
    cir[5] = 3;      eir[5] = 1;      cbs[5] = 1000;    ebs[5] = 1000;
    cir[6] = 700;    eir[6] = 0;      cbs[6] = 2000;    ebs[6] = 0;
    cir[7] = 0;      eir[7] = 0;      cbs[7] = 0;       ebs[7] = 0;
    for (int p = 0; p < 8; p++) begin
      inv_cir[p] = inverse(cir[p]);
      inv_eir[p] = inverse(eir[p]);
    end

    // Reset, then the state clear; no credit reaches the partition before ready
    rst_n = 1'b0;
    edges(5);
    rst_n = 1'b1;
    edges(1);
    next_tick = edge_count + 1 + slot_period;
    while (!ready_seen && edge_count < 1000) begin
      edges(1);
    end
    $display("ready %0d edges after reset", ready_edge);
    if (!ready_seen || ready_edge > 300) begin
      fail("ready did not rise after the state clear");
    end
    give_credits(15);

    // Unshaped link on an idle port: released 17 edges after acceptance
    accept_at_edge();
    accept(2'd0, 2'd3, 16'd100, 8'd10);
    wait_start = edge_count;
    edges(30);
    if (observed_queue != 10 || observed_release_edge != wait_start + 17) begin
      fail($sformatf("unshaped link left at %0d, expected %0d", observed_release_edge, wait_start + 17));
    end
    pending_credits += 1;

    // Shaped links parked for a few slots and for many laps, released 7 edges after their tick
    accept_at_edge();
    accept(2'd0, 2'd2, 16'd1500, 8'd16);
    edges(9);
    accept(2'd0, 2'd2, 16'd2000, 8'd18);
    edges(13);
    accept(2'd0, 2'd2, 16'd1500, 8'd22);
    edges(6);
    accept(2'd0, 2'd2, 16'd1500, 8'd21);
    edges(7);
    accept(2'd0, 2'd0, 16'd1500, 8'd19);
    slot_period = 8;
    wait_start = edge_count;
    while (releases < 6 && edge_count < wait_start + 100000) begin
      edges(1);
    end
    pending_credits += 5;
    if (releases < 6) begin
      fail("parked queues not released");
    end

    // Updates of one queue four to seven edges apart see each other through the bypass
    for (int gap = 4; gap <= 7; gap++) begin
      accept_at_edge();
      edges(slot_period);
      accept(2'd1, 2'd2, 16'd700, 8'(24 + 8 * gap));
      edges(gap);
      accept(2'd1, 2'd0, 16'd300, 8'(24 + 8 * gap));
      edges(gap);
      accept(2'd0, 2'd2, 16'd200, 8'(24 + 8 * gap));
      edges(gap);
      accept(2'd1, 2'd2, 16'd100, 8'(24 + 8 * gap));
    end
    wait_start = edge_count;
    while (releases < 10 && edge_count < wait_start + 20000) begin
      edges(1);
    end
    if (releases < 10) begin
      fail("queues updated back to back not released");
    end
    pending_credits += 4;

    // Duplicate window: a link for a queue whose release leaves e_rel - e_acc edges later
    slot_period = 16;
    for (int gap = 6; gap <= 11; gap++) begin
      accept_at_edge();
      edges(slot_period);
      accept(2'd0, 2'd3, 16'd64, 8'd50);
      target = edge_count + 17;
      while (edge_count < target - gap) begin
        edges(1);
      end
      accept(2'd0, 2'd3, 16'd64, 8'd50);
      edges(40);
      if (linked[50]) begin
        edges(40);
      end
      pending_credits += 2;
      give_credits(2);
    end

    // Sustained rate: an event and a release every four cycles, each 17 edges apart
    slot_period = 8;
    wait_start = releases;
    accept_at_edge();
    for (int i = 0; i < 400; i++) begin
      accept(2'd0, 2'd3, 16'd64, 8'(100 + i % 64));
      pending_credits++;
      edges(4);
    end
    edges(40);
    if (releases - wait_start != 400) begin
      fail($sformatf("%0d of 400 events released at the sustained rate", releases - wait_start));
    end

    // Random traffic
    exact = 1'b0;
    slot_period = 8;
    for (int i = 0; i < 6000; i++) begin
      if (edge_count - last_accept >= 4 && $urandom_range(0, 99) < 60) begin
        q = ($urandom_range(0, 2) == 0) ? accepted_data[last_accept % RING][7:0] : $urandom_range(0, 63);
        accept(($urandom_range(0, 9) == 0) ? 2'($urandom_range(2, 3)) : ($urandom_range(0, 3) == 0) ? 2'd1 : 2'd0,
               2'($urandom_range(0, 3)),
               ($urandom_range(0, 9) == 0) ? 16'($urandom) : 16'($urandom_range(64, 1518)),
               8'(q));
      end else if ($urandom_range(0, 9) == 0) begin
        foreign_event();
      end
      if (sb_out_release_valid[PORT] === 1'b1) begin
        pending_credits++;
      end
      edges(1);
    end

    // Random traffic through a full buffer: each event waits for the issue four edges after the
    // one before it, up to the fourteen edges that contention in the top can give
    for (int i = 0; i < 6000; i++) begin
      int delay;
      delay = (last_station + 4 > edge_count + 1) ? last_station + 3 - edge_count : 0;
      if (delay <= 14 && $urandom_range(0, 99) < 40) begin
        q = ($urandom_range(0, 2) == 0) ? accepted_data[last_accept % RING][7:0] : $urandom_range(0, 63);
        accept(($urandom_range(0, 9) == 0) ? 2'($urandom_range(2, 3)) : ($urandom_range(0, 3) == 0) ? 2'd1 : 2'd0,
               2'($urandom_range(0, 3)),
               ($urandom_range(0, 9) == 0) ? 16'($urandom) : 16'($urandom_range(64, 1518)),
               8'(q), delay);
      end
      if (sb_out_release_valid[PORT] === 1'b1) begin
        pending_credits++;
      end
      edges(1);
    end

    // Let the near departures drain
    for (int i = 0; i < 20000; i++) begin
      if (sb_out_release_valid[PORT] === 1'b1) begin
        pending_credits++;
      end
      edges(1);
    end
    for (int i = 0; i < 256; i++) begin
      if (linked[i] && due_effective[i] + 40 < slot_time) begin
        fail($sformatf("queue %0d due at %0d still linked at slot %0d", i, due_effective[i], slot_time));
      end
    end

    $display("port SLOTS=%0d seed %0d: %0d links, %0d releases, %0d drops, %0d clamps", SLOTS, seed, links, releases, drops, clamps);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  always @(posedge clk) begin
    if (trace && dut.u_shaper.wait_valid) begin
      $display("rtl   edge=%0d q=%0d C1=%0d E1=%0d Wc=%0d We=%0d okc=%0d oke=%0d now=%0d", edge_count, dut.u_shaper.wait_queue, dut.u_shaper.wait_committed_refilled, dut.u_shaper.wait_excess_refilled,
               dut.u_shaper.wait_committed, dut.u_shaper.wait_excess, dut.u_shaper.wait_committed_ok, dut.u_shaper.wait_excess_ok, dut.u_shaper.wait_now);
    end
    if (trace && dut.u_shaper.elapse_valid) begin
      $display("rtl   edge=%0d elapsed=%0d C=%0d E=%0d bypass=%0d", edge_count, dut.u_shaper.elapse_slots, dut.u_shaper.elapse_committed, dut.u_shaper.elapse_excess, dut.u_shaper.elapse_bypass);
    end
  end

  initial begin
    #100ms;
    $fatal(1, "watchdog");
  end

endmodule
