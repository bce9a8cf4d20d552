// Lateness of short departures while a crowded wheel bucket is relinked from its laps
`timescale 1ns/1ps

module crowded_bucket_tb;

  localparam int PORTS = 4;
  localparam int QUEUES = 256;
  localparam longint ELAPSED_CAP = 32768;
  localparam longint CREDIT_MIN = -64'sd8388608;
  localparam longint LAP = 111;
  localparam longint HORIZON = 255 * LAP;
  localparam int PERIOD_RESET = 64;
  localparam int PERIOD_FAST = 8;
  localparam int TICK_TO_RELEASE = 7;
  localparam int EVENT_TO_RELEASE = 17;
  localparam int CHOICE_EDGE = 6;
  localparam int EVENT_TO_INSERT = 12;

  localparam logic [11:0] ADDR_SLOT_PERIOD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_CTRL = 12'h010;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h014;
  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h040;
  localparam logic [11:0] ADDR_RELEASE_COUNT = 12'h050;
  localparam logic [11:0] ADDR_CLAMP_COUNT = 12'h060;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h070;

  localparam int TYPE_LINK = 0;
  localparam int COLOR_COMMITTED = 2;
  localparam int COLOR_UNSHAPED = 3;
  localparam int GRADE_COMMITTED = 0;
  localparam int GRADE_CLAMPED = 2;

  // One committed-only profile for every queue, 1 byte per slot, 100 bytes deep
  localparam int PROFILE = 1;
  localparam longint RATE = 16;
  localparam longint BURST = 1600;

  // Crowd timing in slots from the first crowd link. Every crowd queue departs in the final slot
  // and is linked between 112 and 221 slots ahead of it, so it has exactly one lap and all of
  // them meet in the bucket one lap before the final slot.
  localparam longint FINAL_OFFSET = 216;
  localparam longint CROWD_MAX = 200;
  localparam longint DUE_DELAY = 2;
  localparam int DUE_MAX = 64;
  localparam int DUE_LEAD = 4;

  // Lateness bound behind a crowd of N lapped queues, in edges. We relink one queue every 2 edges,
  // and each event taken on the port meanwhile costs the lap buffer up to 3 more. Events at the
  // full rate of one every 4 edges leave 4 edges a queue. The queue behind the crowd starts 2 edges
  // after the last one, and 3 edges are allowed for the lap buffer to fill.
  localparam longint RELINK_EDGES = 2;
  localparam longint EVENT_EDGES = 3;
  localparam longint FULL_RATE_EDGES = 4;
  localparam longint BOUND_FIXED = 5;

  localparam int KIND_CROWD = 0;
  localparam int KIND_DUE = 1;
  localparam int KIND_PHANTOM = 2;

  real period_ns = 7.466;
  real pclk_period_ns = 20.0;
  int  crowd = 200;
  int  phantom_queue = -1;

  // pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;

  logic        evt_valid [PORTS];
  logic [27:0] evt_data [PORTS];
  wire         evt_ready [PORTS];
  wire         rel_valid [PORTS];
  wire  [9:0]  rel_data [PORTS];
  logic        rel_credit [PORTS];

  draba_cqm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (pprot),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .evt0_valid  (evt_valid[0]),
    .evt0_data   (evt_data[0]),
    .evt0_ready  (evt_ready[0]),
    .evt1_valid  (evt_valid[1]),
    .evt1_data   (evt_data[1]),
    .evt1_ready  (evt_ready[1]),
    .evt2_valid  (evt_valid[2]),
    .evt2_data   (evt_data[2]),
    .evt2_ready  (evt_ready[2]),
    .evt3_valid  (evt_valid[3]),
    .evt3_data   (evt_data[3]),
    .evt3_ready  (evt_ready[3]),
    .rel0_valid  (rel_valid[0]),
    .rel0_data   (rel_data[0]),
    .rel0_credit (rel_credit[0]),
    .rel1_valid  (rel_valid[1]),
    .rel1_data   (rel_data[1]),
    .rel1_credit (rel_credit[1]),
    .rel2_valid  (rel_valid[2]),
    .rel2_data   (rel_data[2]),
    .rel2_credit (rel_credit[2]),
    .rel3_valid  (rel_valid[3]),
    .rel3_data   (rel_data[3]),
    .rel3_credit (rel_credit[3]),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int error_count = 0;

  int errors_shown = 30;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= errors_shown)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Time base: ticks at reset_edge + 1 + k * 64 until the period write, then every 8 edges
  longint edge_count = 0;
  longint reset_edge = -1;
  longint switch_slot = -1;
  longint switch_edge = 0;

  function automatic longint tick_of(longint slot);
    if (switch_slot < 0 || slot <= switch_slot)
      return reset_edge + 1 + slot * PERIOD_RESET;
    return switch_edge + (slot - switch_slot) * PERIOD_FAST;
  endfunction

  function automatic longint slot_at(longint at_edge);
    longint slot;
    if (switch_slot >= 0 && at_edge >= switch_edge)
      return switch_slot + (at_edge - switch_edge) / PERIOD_FAST;
    slot = (at_edge - reset_edge - 1) / PERIOD_RESET;
    return slot < 0 ? 0 : slot;
  endfunction

  // Reference state of every queue
  typedef struct {
    longint committed;
    longint last;
    bit     aged;
    bit     linked;
  } queue_t;

  typedef struct {
    int     queue;
    int     kind;
    int     grade;
    longint now;
    longint slot;
    longint laps;
    longint order;
    longint due_edge;
    longint accepted;
  } expect_t;

  // An offer names its departure, either a slot to reach or a delay from acceptance. The frame
  // length is worked out at the falling edge before the edge that accepts it.
  typedef struct {
    int     queue;
    int     kind;
    longint target;
    longint not_before;
  } offer_t;

  queue_t  state [PORTS][QUEUES];
  expect_t expected [PORTS][$];
  offer_t  offers [PORTS][$];
  int      offer_kind [PORTS][QUEUES];
  longint  link_order [PORTS];
  longint  accepted_count [PORTS];
  longint  released_count [PORTS];
  int      credit_return [PORTS];
  longint  inv_rate;

  // Crowd and due queue figures
  longint first_slot;
  longint final_slot;
  longint crowd_slot;
  int      due_count;
  longint  crowd_counted [PORTS];
  longint  crowd_released [PORTS];
  longint  crowd_lateness [PORTS];
  longint  due_released [PORTS];
  longint  due_lateness [PORTS];
  int      due_worst_queue [PORTS];
  longint  last_slot [PORTS];
  longint  last_order [PORTS];
  longint  bound;
  longint  due_edge_worst [PORTS];
  longint  left_worst [PORTS];
  longint  accepted_at [PORTS][$];

  function automatic logic [27:0] event_word(int kind, int color, int length, int queue);
    return {kind[1:0], color[1:0], length[15:0], queue[7:0]};
  endfunction

  function automatic void offer(int port, int queue, int kind, longint target, longint not_before);
    offer_t item;
    item.queue = queue;
    item.kind = kind;
    item.target = target;
    item.not_before = not_before;
    offers[port].push_back(item);
  endfunction

  // +bound_percent scales both bounds, so that a bound known to be too tight can be tried
  longint bound_percent = 100;

  function automatic longint bound_of(longint count);
    return (FULL_RATE_EDGES * (count - 1) + BOUND_FIXED) * bound_percent / 100;
  endfunction

  function automatic longint event_bound_of(longint count, longint events);
    return (RELINK_EDGES * (count - 1) + EVENT_EDGES * events + BOUND_FIXED) * bound_percent / 100;
  endfunction

  function automatic longint min2(longint first, longint second);
    return first < second ? first : second;
  endfunction

  function automatic longint refilled(int port, int queue, longint now);
    longint elapsed;
    elapsed = state[port][queue].aged ? ELAPSED_CAP : min2(ELAPSED_CAP, (now - state[port][queue].last) & 16'hFFFF);
    return min2(BURST, state[port][queue].committed + RATE * elapsed);
  endfunction

  // At one byte per slot a frame waits its length less the refilled credit in bytes
  function automatic logic [27:0] offer_word(int port, offer_t item, longint accept);
    longint now;
    longint delay;
    now = slot_at(accept + 2);
    delay = item.kind == KIND_CROWD ? item.target - now : item.target;
    return event_word(TYPE_LINK, COLOR_COMMITTED, int'(delay + (refilled(port, item.queue, now) >>> 4)), item.queue);
  endfunction

  function automatic longint wait_of(longint credit, longint need);
    if (credit >= need)
      return 0;
    return ((need - credit) * inv_rate + (64'sd1 << 20) - 1) >>> 20;
  endfunction

  // Event arithmetic of the interface specification, committed colors only, applied at acceptance
  function automatic void take_event(int port, logic [27:0] data, longint accepted);
    int     queue;
    longint now;
    longint committed;
    longint need;
    longint departure;
    longint distance;
    expect_t item;

    need = 16 * longint'(data[23:8]);
    queue = data[7:0];
    now = slot_at(accepted + 2);

    if (state[port][queue].linked) begin
      fail($sformatf("port %0d: link for queue %0d, which is still linked", port, queue));
      return;
    end

    committed = refilled(port, queue, now);
    departure = wait_of(committed, need);
    item.grade = GRADE_COMMITTED;
    if (departure > HORIZON) begin
      departure = HORIZON;
      item.grade = GRADE_CLAMPED;
      fail($sformatf("port %0d: queue %0d clamps, which the bench does not plan for", port, queue));
    end
    committed = committed - need < CREDIT_MIN ? CREDIT_MIN : committed - need;
    state[port][queue].committed = committed;
    state[port][queue].last = now;
    state[port][queue].aged = 1'b0;

    item.queue = queue;
    item.kind = offer_kind[port][queue];
    item.now = now;
    item.slot = now + departure;
    item.accepted = accepted;
    item.order = link_order[port]++;
    if (departure == 0 || tick_of(item.slot) <= accepted + CHOICE_EDGE)
      item.due_edge = accepted + EVENT_TO_RELEASE;
    else if (tick_of(item.slot) + TICK_TO_RELEASE >= accepted + EVENT_TO_RELEASE)
      item.due_edge = tick_of(item.slot) + TICK_TO_RELEASE;
    else begin
      fail($sformatf("port %0d: queue %0d comes due at the bucket choice, which the bench does not plan for", port, queue));
      item.due_edge = -1;
    end

    // The wheel is not held while the crowd is linked, so the distance counts from the slot after
    // the choice edge. A queue one lap or more ahead passes through the slots a whole number of laps
    // before its own.
    distance = item.slot - slot_at(accepted + CHOICE_EDGE);
    item.laps = distance < 0 ? 0 : distance / LAP;
    if (item.laps > 0 && (item.slot - crowd_slot) % LAP == 0 && item.slot - crowd_slot > 0
        && item.slot - crowd_slot <= item.laps * LAP)
      crowd_counted[port]++;
    if (item.kind == KIND_CROWD && item.slot != final_slot)
      fail($sformatf("port %0d: crowd queue %0d departs in slot %0d, planned %0d", port, queue, item.slot, final_slot));

    state[port][queue].linked = 1'b1;
    expected[port].push_back(item);
  endfunction

  // Releases leave in slot order and within a slot in link order. A lapped queue is linked into
  // its final slot when its previous pass comes due, and every crowd queue took the same pass,
  // so their order is the order of their events.
  function automatic void take_release(int port, longint left, logic [9:0] data);
    int queue;
    int found;
    longint lateness;
    queue = data[7:0];
    found = -1;
    foreach (expected[port][index])
      if (found < 0 && expected[port][index].queue == queue)
        found = index;
    released_count[port]++;
    if (found < 0) begin
      fail($sformatf("port %0d: queue %0d released at edge %0d without a link", port, queue, left));
      return;
    end

    lateness = left - expected[port][found].due_edge;
    if (data[9:8] != expected[port][found].grade)
      fail($sformatf("port %0d: queue %0d released with grade %0d, expected %0d", port, queue, data[9:8],
                     expected[port][found].grade));
    if (lateness < 0)
      fail($sformatf("port %0d: queue %0d released at edge %0d, before slot %0d (due edge %0d)", port, queue, left,
                     expected[port][found].slot, expected[port][found].due_edge));
    if (expected[port][found].slot < last_slot[port]
        || (expected[port][found].slot == last_slot[port] && expected[port][found].order < last_order[port]))
      fail($sformatf("port %0d: queue %0d (slot %0d) released at edge %0d after a queue of slot %0d", port, queue,
                     expected[port][found].slot, left, last_slot[port]));
    last_slot[port] = expected[port][found].slot;
    last_order[port] = expected[port][found].order;

    if (expected[port][found].kind == KIND_DUE) begin
      due_released[port]++;
      if (lateness > due_lateness[port]) begin
        due_lateness[port] = lateness;
        due_worst_queue[port] = queue;
        due_edge_worst[port] = expected[port][found].due_edge;
        left_worst[port] = left;
      end
      if (lateness > bound)
        fail($sformatf("port %0d: queue %0d (slot %0d) released %0d edges late, bound %0d", port, queue,
                       expected[port][found].slot, lateness, bound));
    end else begin
      crowd_released[port]++;
      if (lateness > crowd_lateness[port])
        crowd_lateness[port] = lateness;
    end

    state[port][queue].linked = 1'b0;
    expected[port].delete(found);
  endfunction

  // Pins are sampled at each rising edge, before the design's registers move
  always @(posedge clk) begin
    edge_count++;
    for (int port = 0; port < PORTS; port++) begin
      if (evt_valid[port] === 1'b1 && evt_ready[port] === 1'b1) begin
        take_event(port, evt_data[port], edge_count);
        accepted_at[port].push_back(edge_count);
        accepted_count[port]++;
        void'(offers[port].pop_front());
      end
      if (rel_valid[port] === 1'b1) begin
        take_release(port, edge_count - 1, rel_data[port]);
        credit_return[port]++;
      end
    end
  end

  // Event offers and credit returns change at the falling edge
  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      evt_valid[port] = offers[port].size() > 0 && offers[port][0].not_before <= edge_count + 1;
      evt_data[port] = offers[port].size() > 0 ? offer_word(port, offers[port][0], edge_count + 1) : '0;
      rel_credit[port] = credit_return[port] > 0;
      if (credit_return[port] > 0)
        credit_return[port]--;
    end
  end

  // Lap moves seen inside the partitions, reported for comparison only
  longint moves [PORTS];
  longint move_first [PORTS];
  longint move_last [PORTS];
  logic [PORTS-1:0] lap_push;

  assign lap_push = {dut.u_port3.u_relink.lap_push, dut.u_port2.u_relink.lap_push,
                     dut.u_port1.u_relink.lap_push, dut.u_port0.u_relink.lap_push};

  always @(posedge clk)
    for (int port = 0; port < PORTS; port++)
      if (lap_push[port] === 1'b1 && crowd_slot > 0 && edge_count >= tick_of(crowd_slot)
          && edge_count < tick_of(crowd_slot + LAP)) begin
        if (moves[port] == 0)
          move_first[port] = edge_count;
        move_last[port] = edge_count;
        moves[port]++;
      end

  // APB master
  longint apb_start;
  longint apb_end;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    pstrb = write ? 4'hF : 4'h0;
    apb_start = edge_count;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 200);
    apb_end = edge_count;
    read_data = prdata;
    if (pready !== 1'b1)
      fail($sformatf("APB access to 0x%03h gets no pready", address));
    else if (pslverr !== 1'b0)
      fail($sformatf("APB access to 0x%03h ends with pslverr", address));
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    apb_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, 32'd0, value);
  endtask

  task automatic write_profile(int index, longint rate, longint burst);
    logic [63:0] low;
    logic [63:0] high;
    inv_rate = ((64'sd1 << 20) + rate - 1) / rate;
    low = {2'b00, burst[21:0], 20'd0, rate[19:0]};
    high = {22'd0, 21'd0, inv_rate[20:0]};
    reg_write(ADDR_TABLE_DATA, low[31:0]);
    reg_write(ADDR_TABLE_DATA + 4, low[63:32]);
    reg_write(ADDR_TABLE_DATA + 8, high[31:0]);
    reg_write(ADDR_TABLE_DATA + 12, high[63:32]);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b1, 8'(index)});
  endtask

  task automatic until_edge(longint target);
    while (edge_count < target)
      @(posedge clk);
  endtask

  task automatic until_drained(longint limit_edge);
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()
            + offers[0].size() + offers[1].size() + offers[2].size() + offers[3].size()) > 0
           && edge_count < limit_edge)
      @(posedge clk);
    for (int port = 0; port < PORTS; port++) begin
      foreach (offers[port][index])
        fail($sformatf("port %0d: event for queue %0d never accepted", port, offers[port][index].queue));
      foreach (expected[port][index])
        fail($sformatf("port %0d: queue %0d (slot %0d, event at edge %0d) never released", port,
                       expected[port][index].queue, expected[port][index].slot, expected[port][index].accepted));
    end
  endtask

  // Resets, tables, scheduler credits and the fast slot period
  task automatic start();
    logic [31:0] value;
    for (int index = 0; index < PORTS * QUEUES; index++)
      state[index / QUEUES][index % QUEUES] = '{committed: 0, last: 0, aged: 1'b1, linked: 1'b0};

    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_edge = edge_count + 1;

    write_profile(PROFILE, RATE, BURST);
    reg_write(ADDR_TABLE_DATA, {4{8'(PROFILE)}});
    for (int word = 0; word < PORTS * QUEUES / 4; word++)
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b0, 8'(word)});

    do
      reg_read(ADDR_STATUS, value);
    while (value[3:0] != 4'hF && edge_count < reset_edge + 5000);
    if (value[3:0] != 4'hF)
      fail("partitions do not report ready");
    @(posedge clk);
    for (int port = 0; port < PORTS; port++)
      credit_return[port] = 15;

    // The write is kept clear of every tick, so the new period starts after the first tick behind it
    until_edge(tick_of(slot_at(edge_count) + 1) + 2);
    reg_write(ADDR_SLOT_PERIOD, PERIOD_FAST);
    if (slot_at(apb_end + 2) != slot_at(apb_start))
      fail($sformatf("SLOT_PERIOD write from edge %0d to %0d spans a tick", apb_start, apb_end));
    switch_slot = slot_at(apb_end + 2) + 1;
    switch_edge = tick_of(switch_slot);
  endtask

  // The crowd is offered back to back on every port, so each port takes one every four edges.
  // Short departures follow one per slot and port from a few slots before the crowd's pass, the
  // first of them due ahead of the crowd, the next in its slot behind it, the rest after it.
  task automatic plan();
    longint limit;
    first_slot = slot_at(edge_count) + 4;
    final_slot = first_slot + FINAL_OFFSET;
    crowd_slot = final_slot - LAP;
    due_count = QUEUES - 1 - crowd < DUE_MAX ? QUEUES - 1 - crowd : DUE_MAX;

    for (int index = 0; index < PORTS * crowd; index++) begin
      offer_kind[index % PORTS][index / PORTS] = KIND_CROWD;
      offer(index % PORTS, index / PORTS, KIND_CROWD, final_slot, tick_of(first_slot) + 3 + index % PORTS);
    end
    for (int index = 0; index < PORTS * due_count; index++) begin
      offer_kind[index % PORTS][crowd + index / PORTS] = KIND_DUE;
      offer(index % PORTS, crowd + index / PORTS, KIND_DUE, DUE_DELAY,
            tick_of(crowd_slot - DUE_LEAD + index / PORTS) + 3 + index % PORTS);
    end

    // A bad input: a release of a queue that the bench never links
    if (phantom_queue >= 0) begin
      expected[0].push_back('{queue: phantom_queue, kind: KIND_PHANTOM, grade: GRADE_COMMITTED, now: crowd_slot,
                              slot: crowd_slot, laps: 0, order: -1, due_edge: tick_of(crowd_slot) + TICK_TO_RELEASE,
                              accepted: -1});
      $display("expecting a release of queue %0d on port 0, which is never linked", phantom_queue);
    end

    $display("crowd of %0d per port linked from slot %0d, relinked in slot %0d, released in slot %0d", crowd,
             first_slot, crowd_slot, final_slot);
    $display("%0d short departures per port from slot %0d", due_count, crowd_slot - DUE_LEAD);
    limit = tick_of(final_slot) + 8 * crowd + 2000;
    until_drained(limit);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++) begin
      reg_read(ADDR_EVENT_COUNT + 4 * port, value);
      if (value != 32'(accepted_count[port]))
        fail($sformatf("port %0d: EVENT_COUNT %0d, expected %0d", port, value, accepted_count[port]));
      reg_read(ADDR_RELEASE_COUNT + 4 * port, value);
      if (value != 32'(released_count[port]))
        fail($sformatf("port %0d: RELEASE_COUNT %0d, expected %0d", port, value, released_count[port]));
      reg_read(ADDR_CLAMP_COUNT + 4 * port, value);
      if (value != 0)
        fail($sformatf("port %0d: CLAMP_COUNT %0d, expected 0", port, value));
      reg_read(ADDR_DROP_COUNT + 4 * port, value);
      if (value != 0)
        fail($sformatf("port %0d: DROP_COUNT %0d, expected 0", port, value));
    end
  endtask

  // Events accepted on the port from its crowd's tick up to the worst short departure. An event
  // inserts about 12 edges after it is accepted, so the count starts that far ahead of the tick.
  function automatic longint events_behind(int port);
    longint count;
    count = 0;
    foreach (accepted_at[port][index])
      if (accepted_at[port][index] >= tick_of(crowd_slot) - EVENT_TO_INSERT && accepted_at[port][index] <= left_worst[port])
        count++;
    return count;
  endfunction

  // Every crowd queue must be counted into the crowded bucket and released from its final slot
  task automatic report();
    longint worst_lateness;
    longint worst_counted;
    worst_lateness = 0;
    worst_counted = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (crowd_counted[port] != crowd)
        fail($sformatf("port %0d: %0d queues pass through slot %0d, planned %0d", port, crowd_counted[port],
                       crowd_slot, crowd));
      if (crowd_released[port] != crowd)
        fail($sformatf("port %0d: %0d crowd queues released, planned %0d", port, crowd_released[port], crowd));
      if (due_released[port] != due_count)
        fail($sformatf("port %0d: %0d short departures released, planned %0d", port, due_released[port], due_count));
      $display("port %0d: crowd released up to %0d edges late in slot %0d, %0d lap moves from edge %0d to %0d",
               port, crowd_lateness[port], final_slot, moves[port], move_first[port], move_last[port]);
      $display("port %0d: worst short departure queue %0d, due edge %0d, left at %0d, %0d events accepted meanwhile",
               port, due_worst_queue[port], due_edge_worst[port], left_worst[port], events_behind(port));
      if (due_lateness[port] > event_bound_of(crowd_counted[port], events_behind(port)))
        fail($sformatf("port %0d: short departure %0d edges late, bound %0d for %0d queues and %0d events", port,
                       due_lateness[port], event_bound_of(crowd_counted[port], events_behind(port)),
                       crowd_counted[port], events_behind(port)));
      if (due_lateness[port] > worst_lateness)
        worst_lateness = due_lateness[port];
      if (crowd_counted[port] > worst_counted)
        worst_counted = crowd_counted[port];
    end
    for (int port = 0; port < PORTS; port++)
      $display("FIGURE due_lateness_edges_port%0d %0d", port, due_lateness[port]);
    for (int port = 0; port < PORTS; port++)
      $display("FIGURE crowd_relinked_port%0d %0d", port, crowd_counted[port]);
    for (int port = 0; port < PORTS; port++)
      $display("FIGURE lateness_bound_edges_port%0d %0d", port, bound_of(crowd_counted[port]));
    $display("FIGURE due_lateness_edges %0d", worst_lateness);
    $display("FIGURE crowd_relinked %0d", worst_counted);
    $display("FIGURE lateness_bound_edges %0d", bound_of(worst_counted));
  endtask

  task automatic finish();
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      evt_valid[port] = 1'b0;
      evt_data[port] = '0;
      rel_credit[port] = 1'b0;
      link_order[port] = 0;
      accepted_count[port] = 0;
      released_count[port] = 0;
      credit_return[port] = 0;
      crowd_counted[port] = 0;
      crowd_released[port] = 0;
      crowd_lateness[port] = 0;
      due_released[port] = 0;
      due_lateness[port] = 0;
      due_worst_queue[port] = -1;
      last_slot[port] = -1;
      last_order[port] = -1;
      moves[port] = 0;
      move_first[port] = -1;
      move_last[port] = -1;
    end
    crowd_slot = -1;
    void'($value$plusargs("crowd=%d", crowd));
    void'($value$plusargs("phantom_queue=%d", phantom_queue));
    void'($value$plusargs("bound_percent=%d", bound_percent));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    bound = bound_of(crowd);
    if (crowd < 1 || crowd > CROWD_MAX) begin
      fail($sformatf("crowd %0d does not fit the link window (1 to %0d)", crowd, CROWD_MAX));
      finish();
    end
    if (phantom_queue >= 0 && phantom_queue < crowd + (QUEUES - 1 - crowd < DUE_MAX ? QUEUES - 1 - crowd : DUE_MAX)) begin
      fail($sformatf("phantom queue %0d is one that the bench links", phantom_queue));
      finish();
    end

    start();
    plan();
    check_counters();
    report();
    finish();
  end

  // Watchdog, a run takes about 8,000 cycles
  initial begin
    #1;
    #(60_000 * period_ns);
    fail("watchdog: run still going after 60,000 cycles");
    finish();
  end

endmodule
