// Queue state across the state table: aged and grade flags of each flag group and the excess credit write-back
`timescale 1ns/1ps

module queue_state_tb;

  localparam int PORTS = 4;
  localparam int QUEUES = 256;
  localparam int GROUP_SIZE = 16;
  localparam longint ELAPSED_CAP = 32768;
  localparam longint CREDIT_MIN = -64'sd8388608;
  localparam longint LAP = 111;
  localparam longint HORIZON = 255 * LAP;
  localparam int PERIOD_RESET = 64;
  localparam int PERIOD_FAST = 8;
  localparam int TICK_TO_RELEASE = 7;
  localparam int EVENT_TO_RELEASE = 17;

  localparam logic [11:0] ADDR_SLOT_PERIOD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_CTRL = 12'h010;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h014;
  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h040;
  localparam logic [11:0] ADDR_RELEASE_COUNT = 12'h050;
  localparam logic [11:0] ADDR_CLAMP_COUNT = 12'h060;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h070;

  localparam int TYPE_LINK = 0;
  localparam int TYPE_CHARGE = 1;
  localparam int COLOR_GREEN = 0;
  localparam int COLOR_YELLOW = 1;
  localparam int COLOR_COMMITTED = 2;
  localparam int COLOR_UNSHAPED = 3;
  localparam int GRADE_COMMITTED = 0;
  localparam int GRADE_EXCESS = 1;
  localparam int GRADE_CLAMPED = 2;
  localparam int GRADE_UNSHAPED = 3;

  // Profiles: 1 committed only, 2 both buckets, each 100 bytes deep at 1 byte per slot
  localparam int PROFILE_COMMITTED = 1;
  localparam int PROFILE_BOTH = 2;
  localparam longint RATE = 16;
  localparam longint BURST = 1600;
  localparam int FRAME = 100;

  // Excess write-back queues
  localparam int EXCESS_FIRST = 100;
  localparam int EXCESS_QUEUES = 4;

  // Grade flag run
  localparam int HALF_GROUP = 8;
  localparam int BLOCK = 4;

  // Aged flag run
  localparam longint CHARGE_SLOT = 32600;
  localparam longint LINK_SLOT = 33100;
  localparam int CHARGE_BASE = 1000;
  localparam int CHARGE_STEP = 4;

  real period_ns = 7.466;
  real pclk_period_ns = 20.0;
  int  idle_queue = 15;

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

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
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
    longint excess;
    longint last;
    bit     aged;
    bit     linked;
  } queue_t;

  typedef struct {
    int     queue;
    int     grade;
    longint now;
    longint slot;
    longint due_edge;
    longint accepted;
  } expect_t;

  typedef struct {
    logic [27:0] data;
    longint      not_before;
  } offer_t;

  queue_t state [PORTS][QUEUES];
  int     profile_of [PORTS][QUEUES];
  longint profile_cir [4];
  longint profile_eir [4];
  longint profile_cbs [4];
  longint profile_ebs [4];
  longint profile_inv_cir [4];
  longint profile_inv_eir [4];

  expect_t expected [PORTS][$];
  offer_t  offers [PORTS][$];
  int      planned_grade [PORTS][QUEUES];
  longint  clamp_count [PORTS];
  longint  accepted_count [PORTS];
  longint  released_count [PORTS];
  int      credit_return [PORTS];

  function automatic logic [27:0] event_word(int kind, int color, int length, int queue);
    return {kind[1:0], color[1:0], length[15:0], queue[7:0]};
  endfunction

  function automatic void offer(int port, logic [27:0] data, longint not_before = 0);
    offer_t item;
    item.data = data;
    item.not_before = not_before;
    offers[port].push_back(item);
  endfunction

  function automatic longint min2(longint first, longint second);
    return first < second ? first : second;
  endfunction

  function automatic longint wait_of(longint credit, longint rate, longint inverse, longint need);
    if (credit >= need)
      return 0;
    if (rate == 0)
      return -1;
    return ((need - credit) * inverse + (64'sd1 << 20) - 1) >>> 20;
  endfunction

  // Grade of a queue in its grade run: the upper half of each group takes committed and excess,
  // the lower half also clamped, changing from block to block and from group to group
  function automatic int grade_plan(int queue);
    int kinds;
    kinds = queue % GROUP_SIZE < HALF_GROUP ? 3 : 2;
    return (queue / GROUP_SIZE + queue % GROUP_SIZE / BLOCK) % kinds;
  endfunction

  // At one byte per slot and its exact inverse, a frame waits its length less the refilled credit in bytes
  function automatic int frame_for(int port, int queue, bit use_excess, longint now, longint delay);
    int     profile;
    longint elapsed;
    longint credit;
    profile = profile_of[port][queue];
    elapsed = state[port][queue].aged ? ELAPSED_CAP : min2(ELAPSED_CAP, (now - state[port][queue].last) & 16'hFFFF);
    if (use_excess)
      credit = min2(profile_ebs[profile], state[port][queue].excess + profile_eir[profile] * elapsed);
    else
      credit = min2(profile_cbs[profile], state[port][queue].committed + profile_cir[profile] * elapsed);
    return int'(delay + (credit >>> 4));
  endfunction

  // Event arithmetic of the interface specification, applied at acceptance
  function automatic void take_event(int port, logic [27:0] data, longint accepted);
    int     kind;
    int     color;
    int     queue;
    int     profile;
    longint now;
    longint elapsed;
    longint committed;
    longint excess;
    longint need;
    longint wait_committed;
    longint wait_excess;
    bit     use_excess;
    longint departure;
    int     grade;
    expect_t item;

    kind = data[27:26];
    color = data[25:24];
    need = 16 * longint'(data[23:8]);
    queue = data[7:0];
    profile = profile_of[port][queue];
    now = slot_at(accepted + 2);

    if (kind == TYPE_LINK && state[port][queue].linked) begin
      fail($sformatf("port %0d: link for queue %0d, which is still linked", port, queue));
      return;
    end

    // unshaped: no bucket and no change of state
    if (color == COLOR_UNSHAPED) begin
      departure = 0;
      grade = GRADE_UNSHAPED;
    end else begin
      // refill
      elapsed = state[port][queue].aged ? ELAPSED_CAP : min2(ELAPSED_CAP, (now - state[port][queue].last) & 16'hFFFF);
      committed = min2(profile_cbs[profile], state[port][queue].committed + profile_cir[profile] * elapsed);
      excess = min2(profile_ebs[profile], state[port][queue].excess + profile_eir[profile] * elapsed);

      // bucket choice
      wait_committed = wait_of(committed, profile_cir[profile], profile_inv_cir[profile], need);
      wait_excess = wait_of(excess, profile_eir[profile], profile_inv_eir[profile], need);
      if (color == COLOR_YELLOW)
        use_excess = 1'b1;
      else if (color == COLOR_COMMITTED)
        use_excess = 1'b0;
      else if (committed >= need)
        use_excess = 1'b0;
      else if (excess >= need)
        use_excess = 1'b1;
      else
        use_excess = wait_committed < 0 || (wait_excess >= 0 && wait_excess < wait_committed);

      departure = use_excess ? wait_excess : wait_committed;
      grade = use_excess ? GRADE_EXCESS : GRADE_COMMITTED;
      if (departure < 0 || departure > HORIZON) begin
        departure = HORIZON;
        grade = GRADE_CLAMPED;
      end

      // charge
      if (use_excess)
        excess = excess - need < CREDIT_MIN ? CREDIT_MIN : excess - need;
      else
        committed = committed - need < CREDIT_MIN ? CREDIT_MIN : committed - need;
      state[port][queue].committed = committed;
      state[port][queue].excess = excess;
      state[port][queue].last = now;
      state[port][queue].aged = 1'b0;
    end

    if (kind != TYPE_LINK)
      return;
    if (grade == GRADE_CLAMPED)
      clamp_count[port]++;
    if (planned_grade[port][queue] >= 0 && grade != planned_grade[port][queue])
      fail($sformatf("port %0d: queue %0d takes grade %0d, planned %0d", port, queue, grade, planned_grade[port][queue]));
    else if (planned_grade[port][queue] < 0 && grade == GRADE_CLAMPED)
      fail($sformatf("port %0d: queue %0d clamps, which the bench does not plan for", port, queue));
    planned_grade[port][queue] = -1;

    // A link whose slot comes due before the bucket choice leaves with the event latency
    item.queue = queue;
    item.grade = grade;
    item.now = now;
    item.slot = now + departure;
    item.accepted = accepted;
    if (departure == 0 || tick_of(item.slot) <= accepted + 6)
      item.due_edge = accepted + EVENT_TO_RELEASE;
    else if (tick_of(item.slot) + TICK_TO_RELEASE >= accepted + EVENT_TO_RELEASE)
      item.due_edge = tick_of(item.slot) + TICK_TO_RELEASE;
    else begin
      fail($sformatf("port %0d: queue %0d comes due at the bucket choice, which the bench does not plan for", port, queue));
      item.due_edge = -1;
    end
    state[port][queue].linked = 1'b1;
    expected[port].push_back(item);
  endfunction

  // A queue parked for laps passes through the wheel every LAP slots. A pass in the slot of a
  // release, or just before it, takes the release pipeline first, so that release may leave up
  // to four edges late for each such pass. It is never early.
  function automatic int passes_before(int port, int found);
    int count;
    longint pass;
    count = 0;
    foreach (expected[port][index]) begin
      if (index == found)
        continue;
      for (pass = expected[port][index].slot - LAP; pass > expected[port][index].now; pass -= LAP)
        if (pass >= expected[port][found].slot - 2 && pass <= expected[port][found].slot)
          count++;
    end
    return count;
  endfunction

  function automatic void take_release(int port, longint left, logic [9:0] data);
    int queue;
    int found;
    longint latest;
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
    latest = expected[port][found].due_edge + 4 * passes_before(port, found);
    if (data[9:8] != expected[port][found].grade || left < expected[port][found].due_edge || left > latest)
      fail($sformatf("port %0d: queue %0d released at edge %0d with grade %0d, expected edge %0d to %0d (slot %0d) with grade %0d (event at edge %0d)",
                     port, queue, left, data[9:8], expected[port][found].due_edge, latest, expected[port][found].slot,
                     expected[port][found].grade, expected[port][found].accepted));
    state[port][queue].linked = 1'b0;
    expected[port].delete(found);
  endfunction

  // Pins are sampled at each rising edge, before the design's registers move
  always @(posedge clk) begin
    edge_count++;
    for (int port = 0; port < PORTS; port++) begin
      if (evt_valid[port] === 1'b1 && evt_ready[port] === 1'b1) begin
        take_event(port, evt_data[port], edge_count);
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
      evt_data[port] = offers[port].size() > 0 ? offers[port][0].data : '0;
      rel_credit[port] = credit_return[port] > 0;
      if (credit_return[port] > 0)
        credit_return[port]--;
    end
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

  task automatic write_profile(int index, longint rate_committed, longint rate_excess, longint burst_committed,
                               longint burst_excess);
    logic [63:0] low;
    logic [63:0] high;
    longint inverse_committed;
    longint inverse_excess;
    inverse_committed = rate_committed == 0 ? 0 : ((64'sd1 << 20) + rate_committed - 1) / rate_committed;
    inverse_excess = rate_excess == 0 ? 0 : ((64'sd1 << 20) + rate_excess - 1) / rate_excess;
    low = {2'b00, burst_committed[21:0], rate_excess[19:0], rate_committed[19:0]};
    high = {burst_excess[21:0], inverse_excess[20:0], inverse_committed[20:0]};
    profile_cir[index] = rate_committed;
    profile_eir[index] = rate_excess;
    profile_cbs[index] = burst_committed;
    profile_ebs[index] = burst_excess;
    profile_inv_cir[index] = inverse_committed;
    profile_inv_eir[index] = inverse_excess;
    reg_write(ADDR_TABLE_DATA, low[31:0]);
    reg_write(ADDR_TABLE_DATA + 4, low[63:32]);
    reg_write(ADDR_TABLE_DATA + 8, high[31:0]);
    reg_write(ADDR_TABLE_DATA + 12, high[63:32]);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b1, 8'(index)});
  endtask

  task automatic write_map(int port, int first_queue, int profile);
    reg_write(ADDR_TABLE_DATA, {4{8'(profile)}});
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b0, 8'(64 * port + first_queue / 4)});
    for (int queue = first_queue; queue < first_queue + 4; queue++)
      profile_of[port][queue] = profile;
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
        fail($sformatf("port %0d: event 0x%07h never accepted", port, offers[port][index].data));
      foreach (expected[port][index])
        fail($sformatf("port %0d: queue %0d (slot %0d, event at edge %0d) never released", port,
                       expected[port][index].queue, expected[port][index].slot, expected[port][index].accepted));
    end
  endtask

  // Resets, tables, scheduler credits and the fast slot period
  task automatic start();
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        state[port][queue] = '{committed: 0, excess: 0, last: 0, aged: 1'b1, linked: 1'b0};

    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_edge = edge_count + 1;

    write_profile(PROFILE_COMMITTED, RATE, 0, BURST, 0);
    write_profile(PROFILE_BOTH, RATE, RATE, BURST, BURST);
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue += 4)
        write_map(port, queue, queue == EXCESS_FIRST || grade_plan(queue) == GRADE_EXCESS ? PROFILE_BOTH : PROFILE_COMMITTED);

    do
      reg_read(ADDR_STATUS, value);
    while (value[3:0] != 4'hF && edge_count < reset_edge + 5000);
    if (value[3:0] != 4'hF)
      fail("partitions do not report ready");
    @(posedge clk);
    for (int port = 0; port < PORTS; port++)
      if (evt_ready[port] !== 1'b1)
        fail($sformatf("port %0d: evt_ready low after the partition is ready", port));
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

  // A yellow frame that empties the excess bucket, then a second yellow frame a few slots later,
  // which must wait for the excess refill of those slots alone
  task automatic excess_writeback();
    int gaps [EXCESS_QUEUES] = '{2, 9, 37, 83};
    longint base;
    for (int index = 0; index < EXCESS_QUEUES; index++) begin
      base = tick_of(slot_at(edge_count) + 2) + 3;
      for (int port = 0; port < PORTS; port++)
        offer(port, event_word(TYPE_LINK, COLOR_YELLOW, FRAME, EXCESS_FIRST + index), base + port);
      until_drained(base + 200);
      base = tick_of(slot_at(edge_count) + gaps[index]) + 3;
      for (int port = 0; port < PORTS; port++)
        offer(port, event_word(TYPE_LINK, COLOR_YELLOW, FRAME, EXCESS_FIRST + index), base + port);
      until_drained(base + 20 * FRAME * PERIOD_FAST);
    end

    // a green frame charged to the committed bucket leaves the excess bucket full
    base = tick_of(slot_at(edge_count) + 2) + 3;
    for (int port = 0; port < PORTS; port++) begin
      offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, FRAME, EXCESS_FIRST), base + port);
      offer(port, event_word(TYPE_LINK, COLOR_GREEN, FRAME, EXCESS_FIRST), base + 40 + port);
      offer(port, event_word(TYPE_LINK, COLOR_YELLOW, FRAME, EXCESS_FIRST + 1), base + 80 + port);
    end
    until_drained(base + 20 * FRAME * PERIOD_FAST);
  endtask

  // One half of every group is linked with the planned grades, one queue per slot, and then the
  // other half is linked unshaped, so that each flag sees departures of its group and of its
  // position in other groups with another grade before its own release. A clamped link (yellow
  // without an excess rate) waits the horizon. The idle queue is left alone for the aged run.
  task automatic grade_half(int half);
    int     links [$];
    int     unshaped [$];
    longint first;
    longint delay;
    longint slot;
    longint accept;
    longint limit;
    int     queue;
    int     grade;
    logic [27:0] data;

    for (queue = 0; queue < QUEUES; queue++) begin
      if (queue % GROUP_SIZE == idle_queue)
        continue;
      if (queue % GROUP_SIZE / HALF_GROUP == half)
        links.push_back(queue);
      else
        unshaped.push_back(queue);
    end

    first = slot_at(edge_count) + 2;
    delay = links.size() + unshaped.size() + 8;
    foreach (links[index]) begin
      queue = links[index];
      slot = first + index;
      for (int port = 0; port < PORTS; port++) begin
        accept = tick_of(slot) + 3 + port;
        grade = grade_plan(queue);
        if (grade == GRADE_COMMITTED)
          data = event_word(TYPE_LINK, COLOR_COMMITTED, frame_for(port, queue, 1'b0, slot_at(accept + 2), delay), queue);
        else if (grade == GRADE_EXCESS)
          data = event_word(TYPE_LINK, COLOR_YELLOW, frame_for(port, queue, 1'b1, slot_at(accept + 2), delay), queue);
        else
          data = event_word(TYPE_LINK, COLOR_YELLOW, FRAME, queue);
        planned_grade[port][queue] = grade;
        offer(port, data, accept);
      end
    end
    foreach (unshaped[index]) begin
      slot = first + links.size() + index;
      for (int port = 0; port < PORTS; port++)
        offer(port, event_word(TYPE_LINK, COLOR_UNSHAPED, FRAME, unshaped[index]), tick_of(slot) + 3 + port);
    end

    limit = tick_of(first + links.size() + unshaped.size() + (half == 0 ? HORIZON : delay) + 16);
    until_drained(limit);
  endtask

  // Every queue but the idle one of each group is charged deep and linked some 500 slots later,
  // by which time the idle queue, untouched since reset, has been aged by the scrub. A linked
  // queue must still wait for its own refill, one byte per slot, in its own slot.
  task automatic aged_groups();
    int index;
    longint limit;
    until_edge(tick_of(CHARGE_SLOT));
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue % GROUP_SIZE == idle_queue)
        continue;
      for (int port = 0; port < PORTS; port++)
        offer(port, event_word(TYPE_CHARGE, COLOR_COMMITTED, CHARGE_BASE + CHARGE_STEP * queue, queue));
    end
    until_edge(tick_of(LINK_SLOT));
    for (int port = 0; port < PORTS; port++)
      if (offers[port].size() > 0)
        fail($sformatf("port %0d: charges still waiting at slot %0d", port, LINK_SLOT));
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue % GROUP_SIZE == idle_queue)
        continue;
      for (int port = 0; port < PORTS; port++)
        offer(port, event_word(TYPE_LINK, COLOR_COMMITTED, FRAME, queue));
    end
    limit = tick_of(CHARGE_SLOT + CHARGE_BASE + CHARGE_STEP * QUEUES + 200);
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
      if (value != 32'(clamp_count[port]))
        fail($sformatf("port %0d: CLAMP_COUNT %0d, expected %0d", port, value, clamp_count[port]));
      reg_read(ADDR_DROP_COUNT + 4 * port, value);
      if (value != 0)
        fail($sformatf("port %0d: DROP_COUNT %0d, expected 0", port, value));
    end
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
      clamp_count[port] = 0;
      accepted_count[port] = 0;
      for (int queue = 0; queue < QUEUES; queue++)
        planned_grade[port][queue] = -1;
      released_count[port] = 0;
      credit_return[port] = 0;
    end
    void'($value$plusargs("idle_queue=%d", idle_queue));
    if (idle_queue < 0 || idle_queue >= GROUP_SIZE)
      fail($sformatf("idle_queue %0d is not a queue of a group", idle_queue));

    start();
    excess_writeback();
    $display("excess write-back done at slot %0d", slot_at(edge_count));
    grade_half(1);
    grade_half(0);
    $display("grades done at slot %0d", slot_at(edge_count));
    aged_groups();
    $display("aged groups done at slot %0d, idle queue %0d of each group", slot_at(edge_count), idle_queue);
    check_counters();
    finish();
  end

  // Watchdog, each run takes about 290,000 cycles
  initial begin
    #1;
    #(400_000 * period_ns);
    fail("watchdog: run still going after 400,000 cycles");
    finish();
  end

endmodule
