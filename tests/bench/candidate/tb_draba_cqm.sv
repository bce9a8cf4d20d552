// Top-level testbench of draba_cqm, written from the interface specification
`timescale 1ns/1ps

package cqm_tb_pkg;

  localparam int PORTS = 4;
  localparam int QUEUES = 256;
  localparam int LAG_MAX = 16;
  localparam longint ELAPSED_CAP = 32768;
  localparam longint CREDIT_MIN = -64'sd8388608;
  localparam longint INFINITE = -1;
  localparam int SLOT_PERIOD_RESET = 64;
  localparam int SLOT_PERIOD_MIN = 8;
  localparam int TICK_TO_RELEASE = 7;
  localparam int TICK_TO_RELEASE_BOUND = 8;
  localparam int LINK_EMPTY_BUCKET = 12;
  localparam int LINK_BUSY_BOUND = 14;
  localparam int LINK_TO_RELEASE = 5;
  localparam int EVENT_TO_RELEASE = 17;
  localparam int DUPLICATE_WINDOW = 8;
  localparam int CHOICE_SLOT_EDGE = 6;
  localparam int NEAR_WINDOW = 13;
  localparam int RELINK_WINDOW = 64;
  localparam int LAG_MARGIN = 3;
  localparam int CREDIT_COUNT_MAX = 15;
  localparam int CREDIT_TO_RELEASE = 10;
  localparam int ARBITRATION_SLACK = 3;
  localparam int CONTENTION_WINDOW = 20;
  localparam int PROGRESS_BOUND = 32;
  localparam logic [31:0] ID_VALUE = 32'h43514D01;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SLOT_PERIOD = 12'h004;
  localparam logic [11:0] ADDR_SLOT_TIME = 12'h008;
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

  typedef struct {
    longint cir;
    longint eir;
    longint cbs;
    longint ebs;
    longint inv_cir;
    longint inv_eir;
  } profile_t;

  typedef struct {
    longint committed;
    longint excess;
    int     last;
    bit     aged;
    bit     linked;
  } qstate_t;

  typedef struct {
    bit     dropped;
    bit     clamped;
    bit     links;
    int     bucket;
    int     grade;
    longint departure;
    qstate_t state;
  } outcome_t;

  function automatic profile_t decode_profile(logic [63:0] low, logic [63:0] high);
    profile_t profile;
    profile.cir = longint'(low[19:0]);
    profile.eir = longint'(low[39:20]);
    profile.cbs = longint'(low[61:40]);
    profile.inv_cir = longint'(high[20:0]);
    profile.inv_eir = longint'(high[41:21]);
    profile.ebs = longint'(high[63:42]);
    return profile;
  endfunction

  function automatic logic [27:0] event_word(int kind, int color, int length, int queue);
    return {kind[1:0], color[1:0], length[15:0], queue[7:0]};
  endfunction

  function automatic longint lap_length(int slots);
    return longint'(slots - 1 - LAG_MAX);
  endfunction

  function automatic longint horizon(int slots);
    return 255 * lap_length(slots);
  endfunction

  function automatic longint wait_slots(longint credit, longint rate, longint inverse, longint need);
    if (credit >= need)
      return 0;
    if (rate == 0)
      return INFINITE;
    return ((need - credit) * inverse + (64'sd1 << 20) - 1) >>> 20;
  endfunction

  // first wait not above the second; two infinite waits tie
  function automatic bit not_above(longint first, longint second);
    if (second == INFINITE)
      return 1'b1;
    return first != INFINITE && first <= second;
  endfunction

  function automatic longint min2(longint first, longint second);
    return first < second ? first : second;
  endfunction

  function automatic longint max2(longint first, longint second);
    return first > second ? first : second;
  endfunction

  function automatic outcome_t evaluate(qstate_t state, profile_t profile, int kind, int color,
                                        int length, int now, int slots);
    outcome_t result;
    longint elapsed;
    longint committed;
    longint excess;
    longint need;
    longint wait_committed;
    longint wait_excess;

    result.dropped = 1'b0;
    result.clamped = 1'b0;
    result.links = 1'b0;
    result.bucket = 0;
    result.grade = 0;
    result.departure = 0;
    result.state = state;

    // reserved types and duplicates
    if (kind > TYPE_CHARGE || (kind == TYPE_LINK && state.linked)) begin
      result.dropped = 1'b1;
      return result;
    end
    result.links = kind == TYPE_LINK;
    if (color == COLOR_UNSHAPED) begin
      result.grade = GRADE_UNSHAPED;
      result.state.linked = state.linked || result.links;
      return result;
    end

    // refill
    elapsed = state.aged ? ELAPSED_CAP : min2(ELAPSED_CAP, longint'((now - state.last) & 16'hFFFF));
    committed = min2(profile.cbs, state.committed + profile.cir * elapsed);
    excess = min2(profile.ebs, state.excess + profile.eir * elapsed);
    need = 16 * longint'(length);

    // bucket choice
    wait_committed = wait_slots(committed, profile.cir, profile.inv_cir, need);
    wait_excess = wait_slots(excess, profile.eir, profile.inv_eir, need);
    if (color == COLOR_YELLOW)
      result.bucket = 2;
    else if (color == COLOR_COMMITTED)
      result.bucket = 1;
    else if (committed >= need)
      result.bucket = 1;
    else if (excess >= need)
      result.bucket = 2;
    else
      result.bucket = not_above(wait_committed, wait_excess) ? 1 : 2;

    // departure
    result.departure = result.bucket == 1 ? wait_committed : wait_excess;
    result.grade = result.bucket == 1 ? GRADE_COMMITTED : GRADE_EXCESS;
    if (result.links && (result.departure == INFINITE || result.departure > horizon(slots))) begin
      result.departure = horizon(slots);
      result.grade = GRADE_CLAMPED;
      result.clamped = 1'b1;
    end
    if (!result.links)
      result.departure = 0;

    // charge
    if (result.bucket == 1)
      committed = max2(CREDIT_MIN, committed - need);
    else
      excess = max2(CREDIT_MIN, excess - need);
    result.state.committed = committed;
    result.state.excess = excess;
    result.state.last = now & 16'hFFFF;
    result.state.aged = 1'b0;
    result.state.linked = state.linked || result.links;
    return result;
  endfunction

endpackage

module tb_draba_cqm;
  import cqm_tb_pkg::*;

  // run settings
  string  test_name = "latency";
  real    period_ns = 7.466;
  real    pclk_period_ns = 20.0;
  real    pclk_phase_ns = 2.9;
  int     slots = 128;
  int     seed = 1;
  bit     trace = 1'b0;
  longint lap;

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
  logic        scan_en = 1'b0;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // failures
  int error_count = 0;
  int error_shown = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_shown)
      $display("[%0t] ERROR %s", $time, message);
  endfunction


  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = ~pclk;
    end
  end

  // edge count and samples taken just before each rising edge
  longint edge_count = 0;
  bit     sample_accept [PORTS];
  bit     sample_credit [PORTS];
  bit     sample_ready [PORTS];
  bit     sample_release [PORTS];
  bit     sample_rst_n = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    sample_rst_n = rst_n === 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      sample_ready[port] = evt_ready[port] === 1'b1;
      sample_release[port] = rel_valid[port] === 1'b1;
      sample_accept[port] = evt_valid[port] === 1'b1 && evt_ready[port] === 1'b1;
      sample_credit[port] = rel_credit[port] === 1'b1;
    end
  end

  // core reset and time base model
  bit     core_reset_held = 1'b1;
  bit     core_reset_pending = 1'b0;
  bit     core_active = 1'b0;
  longint reset_release_edge = 0;
  longint core_assert_edge = 0;
  bit     tick_known = 1'b0;
  longint slot_now = 0;
  longint next_tick = 0;
  int     period_reg = SLOT_PERIOD_RESET;
  longint tick_edge [longint];

  function automatic longint tick_of(longint slot);
    if (slot <= slot_now)
      return tick_edge.exists(slot) ? tick_edge[slot] : -1;
    return next_tick + (slot - slot_now - 1) * period_reg;
  endfunction

  // A SLOT_PERIOD write whose access spans a tick: the new period starts after one of these ticks.
  // The tick schedule stays open until a probe release tells which.
  longint period_choices [$];
  int     period_choice_value;

  function automatic longint choice_base(longint first);
    return tick_edge.exists(first) ? tick_edge[first] : next_tick + (first - slot_now - 1) * period_reg;
  endfunction

  function automatic longint choice_tick(longint first, longint slot);
    if (slot <= first)
      return tick_edge.exists(slot) ? tick_edge[slot] : choice_base(slot);
    return choice_base(first) + (slot - first) * period_choice_value;
  endfunction

  function automatic longint choice_slot_after(longint first, longint at_edge);
    longint slot;
    if (at_edge >= choice_base(first))
      return first + (at_edge - choice_base(first)) / period_choice_value;
    slot = 0;
    while (tick_edge.exists(slot + 1) && tick_edge[slot + 1] <= at_edge)
      slot++;
    return slot;
  endfunction

  function automatic void adopt_period_choice(longint first);
    longint slot;
    slot = first;
    while (choice_tick(first, slot + 1) <= edge_count) begin
      slot++;
      tick_edge[slot] = choice_tick(first, slot);
    end
    for (longint later = slot + 1; tick_edge.exists(later); later++)
      tick_edge.delete(later);
    slot_now = slot;
    next_tick = choice_tick(first, slot + 1);
    period_choices.delete();
    tick_known = 1'b1;
  endfunction

  // tables as written over APB, and the last table write for race checks
  logic [31:0] map_table [256];
  logic [63:0] profile_low [256];
  logic [63:0] profile_high [256];
  bit          map_known [256];
  bit          profile_known [256];
  bit          race_active = 1'b0;
  longint      race_start = 0;
  longint      race_end = 0;
  bit          race_is_profile = 1'b0;
  int          race_index = 0;
  logic [63:0] race_old_low;
  logic [63:0] race_old_high;
  logic [63:0] race_new_low;
  logic [63:0] race_new_high;
  bit          race_old_known = 1'b0;
  longint      table_busy_edges [$];

  // a table write cut by a reset: the entry holds the old or the new word until read back
  bit          doubt_active = 1'b0;
  bit          doubt_is_profile;
  int          doubt_index;
  bit          doubt_old_known;
  logic [63:0] doubt_old_low;
  logic [63:0] doubt_old_high;
  logic [63:0] doubt_new_low;
  logic [63:0] doubt_new_high;

  // per-port scoreboard
  typedef struct {
    longint e_acc;
    logic [27:0] data;
    longint now;
    longint choice_slot;
    bit     wheel_exact;
    int     issue_delay;
  } inflight_t;

  typedef struct {
    int     queue;
    longint slot;
    longint due;
    longint due_hi;
    int     grade;
    longint e_acc;
    longint departure;
    longint first_pass;
    longint choice_slot;
    int     delay;
    longint drained_below;
    longint wheel_floor;
    bit     parked;
    bit     reached;
    bit     near;
    bit     wheel_exact;
    bit     has_alternative;
    longint alternative_slot;
    int     alternative_grade;
    qstate_t alternative_state;
    qstate_t main_state;
    int     tag;
  } entry_t;

  typedef struct {
    logic [27:0] data;
    longint at_edge;
    int     tag;
    int     patience;
    int     shown;
  } offer_t;

  // an accepted event until it leaves the port's buffer for the shared lookup, and the edge at
  // which evt_ready showed that it had left
  typedef struct {
    longint accept;
    longint base;
    longint issue;
    longint left;
  } buffered_t;

  qstate_t   queue_state [PORTS][QUEUES];
  longint    queue_last_abs [PORTS][QUEUES];
  bit        queue_unresolved [PORTS][QUEUES];
  inflight_t inflight [PORTS][$];
  entry_t    pending [PORTS][$];
  offer_t    offers [PORTS][$];
  buffered_t buffered [PORTS][$];
  longint    count_events [PORTS];
  longint    count_releases [PORTS];
  longint    count_clamps [PORTS];
  longint    count_drops [PORTS];
  int        credit_upper [PORTS];
  int        credit_lower [PORTS];
  longint    credit_young [PORTS][$];
  longint    credit_deadline [PORTS];
  longint    credit_deadline_pulse [PORTS];
  longint    credit_kept_until [PORTS];
  int        credit_checks [PORTS];
  longint    last_release [PORTS];
  longint    last_released_due [PORTS];
  longint    ready_loose_until [PORTS];
  longint    arbitration_seen [PORTS];
  longint    accept_history [PORTS][$];
  longint    settle_until [PORTS];
  bit        ready_seen [PORTS];
  longint    ready_edge [PORTS];
  longint    burst_last_accept [PORTS];
  bit        burst_full_seen [PORTS];
  longint    burst_full_edge [PORTS];
  bit        burst_running [PORTS];
  int        sched_owed [PORTS];
  bit        sched_hold [PORTS];
  bit        sched_auto [PORTS];
  bit        sched_grant_on_ready [PORTS];
  int        sched_delay [PORTS][$];
  longint    sched_pulse_edges [PORTS][$];
  int        next_tag = 1;
  int        release_log [PORTS][$];
  longint    release_edge [PORTS][QUEUES];
  longint    credit_ok_since [PORTS];
  bit        stuck_reported [PORTS];
  bit        reset_applied = 1'b0;
  int        core_reset_count = 0;

  // figures gathered by the latency run
  longint tick_latency_max = 0;
  longint event_latency_max = 0;
  int     tick_latency_count [PORTS];
  int     event_latency_count [PORTS];
  longint tick_latency_port [PORTS];
  longint event_latency_port [PORTS];

  // exact-expectation tags set by tests: 1 from the tick, 2 from the event, 3 a tick probe
  int     tag_kind [int];

  function automatic void model_core_reset();
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_state[port][queue].committed = 0;
        queue_state[port][queue].excess = 0;
        queue_state[port][queue].last = 0;
        queue_state[port][queue].aged = 1'b1;
        queue_state[port][queue].linked = 1'b0;
        queue_last_abs[port][queue] = 0;
        queue_unresolved[port][queue] = 1'b0;
      end
      inflight[port].delete();
      pending[port].delete();
      count_events[port] = 0;
      count_releases[port] = 0;
      count_clamps[port] = 0;
      count_drops[port] = 0;
      credit_upper[port] = 0;
      credit_lower[port] = 0;
      credit_young[port].delete();
      credit_deadline[port] = -1;
      credit_kept_until[port] = -1;
      last_release[port] = -100;
      last_released_due[port] = 0;
      buffered[port].delete();
      ready_loose_until[port] = 0;
      arbitration_seen[port] = -100;
      accept_history[port].delete();
      settle_until[port] = 0;
      ready_seen[port] = 1'b0;
      burst_running[port] = 1'b0;
      burst_full_seen[port] = 1'b0;
      burst_last_accept[port] = -100;
      credit_checks[port] = 0;
      credit_ok_since[port] = -1;
      stuck_reported[port] = 1'b0;
      sched_owed[port] = 0;
      sched_delay[port].delete();
      sched_pulse_edges[port].delete();
      release_log[port].delete();
      for (int queue = 0; queue < QUEUES; queue++)
        release_edge[port][queue] = -1;
    end
    core_reset_count++;
    core_reset_pending = 1'b1;
    core_active = 1'b0;
    core_assert_edge = edge_count;
    tick_known = 1'b0;
    period_choices.delete();
    period_reg = SLOT_PERIOD_RESET;
    slot_now = 0;
    race_active = 1'b0;
  endfunction

  task automatic finish_run();
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: %0d events, %0d releases, %0d drops, %0d clamps, %0d credit waits", port,
               count_events[port], count_releases[port], count_drops[port], count_clamps[port], credit_checks[port]);
    $display("%s: %0d clk edges", test_name, edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // scoreboard helpers
  function automatic longint arrival(entry_t entry);
    return entry.e_acc + LINK_EMPTY_BUCKET;
  endfunction

  // The bucket is chosen against the wheel's slot, which is the slot time three edges before
  // the choice while the wheel keeps up, also for an event that waited in the buffer. A link
  // whose slot the wheel has reached is due in the wheel's slot. A lagging wheel leaves the due
  // slot open between the link's own slot and the slot time at the choice. It stands no lower
  // than the due slot of the last release, and a link 256 laps or more ahead of it is cut to
  // 256 laps less one slot.
  function automatic entry_t placed(entry_t entry);
    longint due_tick;
    longint reach;
    reach = 256 * lap - 1;
    entry.reached = entry.wheel_exact && entry.slot <= entry.choice_slot;
    entry.due = entry.wheel_exact ? max2(entry.slot, entry.choice_slot) : entry.slot;
    entry.due_hi = max2(entry.slot, entry.choice_slot);
    if (!entry.wheel_exact && entry.slot - entry.wheel_floor > reach)
      entry.due = entry.wheel_floor + reach;
    if (!entry.wheel_exact && entry.slot - entry.choice_slot > reach)
      entry.due_hi = entry.choice_slot + reach;
    due_tick = tick_of(entry.due);
    entry.near = !entry.reached && (due_tick < 0 || due_tick <= entry.e_acc + NEAR_WINDOW + entry.delay);
    return entry;
  endfunction

  function automatic longint earliest(entry_t entry);
    longint due;
    due = tick_of(entry.due);
    if (due < 0)
      return -1;
    return max2(due + TICK_TO_RELEASE, entry.e_acc + EVENT_TO_RELEASE);
  endfunction

  function automatic bit lapped(entry_t entry);
    return entry.parked;
  endfunction

  // whether a lapped queue may come due close to the slot; a link whose due slot is open may
  // come due anywhere
  function automatic bit passes_near(entry_t entry, longint slot);
    longint pass;
    if (entry.parked && (entry.due != entry.due_hi || entry.departure < lap))
      return 1'b1;
    pass = entry.first_pass;
    while (pass < entry.slot) begin
      if (pass >= slot - 2 && pass <= slot)
        return 1'b1;
      pass += lap;
    end
    return 1'b0;
  endfunction

  // The accept and table histories grow in edge order, so the scans start at the newest entry
  // and stop below the window.
  function automatic bit other_port_active(int port, longint from_edge, longint to_edge);
    for (int other = 0; other < PORTS; other++) begin
      if (other == port)
        continue;
      for (int index = accept_history[other].size() - 1; index >= 0 && accept_history[other][index] >= from_edge;
           index--) begin
        if (accept_history[other][index] <= to_edge)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit own_port_active(int port, longint from_edge, longint to_edge, longint own_accept);
    for (int index = accept_history[port].size() - 1; index >= 0 && accept_history[port][index] >= from_edge;
         index--) begin
      if (accept_history[port][index] <= to_edge && accept_history[port][index] != own_accept)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // an access still open at the end of the list counts from its start on
  function automatic bit table_busy(longint from_edge, longint to_edge);
    int last;
    last = table_busy_edges.size() - 1;
    if (table_busy_edges.size() % 2 == 1) begin
      if (table_busy_edges[last] <= to_edge)
        return 1'b1;
      last--;
    end
    for (int index = last - 1; index >= 0 && table_busy_edges[index + 1] >= from_edge; index -= 2) begin
      if (table_busy_edges[index] <= to_edge)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // oldest due slot among the port's pending links, or -1
  function automatic longint oldest_due(int port);
    longint oldest;
    oldest = -1;
    for (int index = 0; index < pending[port].size(); index++)
      if (oldest < 0 || pending[port][index].due < oldest)
        oldest = pending[port][index].due;
    return oldest;
  endfunction

  // releases close to LAG_MAX slots behind the time base may have stopped the wheel
  function automatic bit lag_possible(int port);
    longint oldest;
    oldest = oldest_due(port);
    return oldest >= 0 && oldest <= slot_now - (LAG_MAX - LAG_MARGIN);
  endfunction

  // Whether another pending link of the port must leave before this one. Links go into a bucket
  // in event order. A lapped queue goes into its last bucket when its previous pass comes due,
  // so against a direct link it is judged only well clear of that tick.
  function automatic bit must_precede(entry_t other, entry_t entry);
    longint previous;
    if (other.due_hi < entry.due)
      return 1'b1;
    if (other.due != other.due_hi || entry.due != entry.due_hi || other.due != entry.due)
      return 1'b0;
    if (!lapped(other) && !lapped(entry))
      return other.e_acc < entry.e_acc;
    if (!lapped(other)) begin
      previous = tick_of(entry.slot - lap);
      return previous >= 0 && other.e_acc + LINK_BUSY_BOUND < previous;
    end
    if (!lapped(entry)) begin
      previous = tick_of(other.slot - lap);
      return previous >= 0 && entry.wheel_exact && other.slot - lap < entry.drained_below
             && entry.e_acc > previous + RELINK_WINDOW;
    end
    return 1'b0;
  endfunction

  // expected edge of a release when nothing contends, or -1
  function automatic longint exact_edge(int port, entry_t entry, int index);
    longint expected;
    if (!tick_known || entry.near || !entry.wheel_exact || entry.has_alternative || entry.due != entry.due_hi
        || entry.reached && entry.delay > 0)
      return -1;
    expected = entry.reached ? entry.e_acc + EVENT_TO_RELEASE : tick_of(entry.due) + TICK_TO_RELEASE;
    if (expected < settle_until[port])
      return -1;
    if (last_release[port] > expected - 8)
      return -1;
    if (credit_lower[port] < 1)
      return -1;
    if (other_port_active(port, expected - 30, expected) || own_port_active(port, expected - 30, expected, entry.e_acc))
      return -1;
    if (table_busy(expected - 30, expected))
      return -1;
    if (entry.reached && own_port_active(port, entry.e_acc - 8, entry.e_acc + 4, entry.e_acc))
      return -1;
    for (int other = 0; other < pending[port].size(); other++) begin
      if (other == index)
        continue;
      if (pending[port][other].due <= entry.due_hi)
        return -1;
      if (passes_near(pending[port][other], entry.due))
        return -1;
    end
    return expected;
  endfunction

  // The probe left at its tick plus TICK_TO_RELEASE under exactly one of the open schedules.
  // Its slot and its queue's last update follow that schedule.
  function automatic longint settle_period_choice(int port, entry_t entry, longint edge_now);
    longint now;
    longint slot;
    longint matched_slot;
    int     fits;
    longint matched;
    fits = 0;
    foreach (period_choices[index]) begin
      now = choice_slot_after(period_choices[index], entry.e_acc + 2);
      slot = now + entry.departure;
      if (choice_tick(period_choices[index], slot) + TICK_TO_RELEASE == edge_now) begin
        fits++;
        matched = period_choices[index];
        matched_slot = slot;
        queue_state[port][entry.queue].last = int'(now & 16'hFFFF);
        queue_last_abs[port][entry.queue] = now;
      end
    end
    if (fits != 1) begin
      fail($sformatf("port %0d: tick probe left at edge %0d, which fits %0d of %0d tick schedules", port, edge_now,
                     fits, period_choices.size()));
      matched = period_choices[period_choices.size() - 1];
      matched_slot = entry.slot;
    end
    if (trace)
      $display("period %0d applies after the tick of slot %0d", period_choice_value, matched);
    adopt_period_choice(matched);
    return matched_slot;
  endfunction

  function automatic void take_release(int port, longint edge_now, logic [9:0] data);
    int     queue;
    int     grade;
    int     found;
    entry_t entry;
    entry_t other_side;
    longint due;
    longint expected;

    queue = data[7:0];
    grade = data[9:8];
    if (edge_now - last_release[port] < 2)
      fail($sformatf("port %0d: releases at edges %0d and %0d", port, last_release[port], edge_now));
    count_releases[port]++;

    found = -1;
    for (int index = 0; index < pending[port].size(); index++) begin
      if (pending[port][index].queue == queue) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d: release of queue %0d at edge %0d that is not linked", port, queue, edge_now));
      last_release[port] = edge_now;
      return;
    end
    entry = pending[port][found];

    // a tick probe settles which tick took a new slot period
    if (tag_kind.exists(entry.tag) && tag_kind[entry.tag] == 3 && period_choices.size() > 0) begin
      entry.slot = settle_period_choice(port, entry, edge_now);
      entry.due = entry.slot;
      entry.due_hi = entry.slot;
      entry.first_pass = entry.slot;
    end

    // table race: pick the side that fits
    if (entry.has_alternative) begin
      other_side = entry;
      other_side.slot = entry.alternative_slot;
      other_side = placed(other_side);
      if (other_side.slot != entry.slot && earliest(other_side) >= 0 && edge_now >= earliest(other_side)
          && (earliest(entry) < 0 || edge_now < earliest(entry) || other_side.due > entry.due)) begin
        entry = other_side;
        entry.grade = entry.alternative_grade;
        entry.main_state = entry.alternative_state;
      end
      queue_state[port][queue].committed = entry.main_state.committed;
      queue_state[port][queue].excess = entry.main_state.excess;
      queue_unresolved[port][queue] = 1'b0;
    end

    if (grade != entry.grade)
      fail($sformatf("port %0d: queue %0d released with grade %0d, expected %0d", port, queue, grade, entry.grade));

    // never before its slot, never before the event path allows
    due = tick_of(entry.due);
    if (tick_known && (due < 0 || edge_now < due + TICK_TO_RELEASE))
      fail($sformatf("port %0d: queue %0d released at edge %0d before slot %0d (tick at %0d)",
                     port, queue, edge_now, entry.due, due));
    if (edge_now < entry.e_acc + EVENT_TO_RELEASE)
      fail($sformatf("port %0d: queue %0d released at edge %0d, event accepted at %0d",
                     port, queue, edge_now, entry.e_acc));

    // fixed latency without contention
    expected = exact_edge(port, entry, found);
    if (trace)
      $display("release port %0d queue %3d edge %0d due %0d tick %0d accepted %0d departure %0d%0s", port, queue,
               edge_now, entry.due, due, entry.e_acc, entry.departure, expected >= 0 ? " exact" : "");
    if (expected >= 0 && edge_now != expected)
      fail($sformatf("port %0d: queue %0d (due %0d, %0s) released at edge %0d, expected %0d", port, queue,
                     entry.due, entry.reached ? "slot reached at the choice" : "linked ahead", edge_now, expected));
    if (expected >= 0 && tag_kind.exists(entry.tag)) begin
      if (tag_kind[entry.tag] == 1 && !entry.reached) begin
        tick_latency_max = max2(tick_latency_max, edge_now - due);
        tick_latency_port[port] = max2(tick_latency_port[port], edge_now - due);
        tick_latency_count[port]++;
      end
      if (tag_kind[entry.tag] == 2 && entry.reached) begin
        event_latency_max = max2(event_latency_max, edge_now - entry.e_acc);
        event_latency_port[port] = max2(event_latency_port[port], edge_now - entry.e_acc);
        event_latency_count[port]++;
      end
    end else if (tag_kind.exists(entry.tag) && tag_kind[entry.tag] != 3) begin
      fail($sformatf("port %0d: queue %0d of a latency probe met contention", port, queue));
    end

    // order
    for (int other = 0; other < pending[port].size(); other++) begin
      if (other != found && must_precede(pending[port][other], entry))
        fail($sformatf("port %0d: queue %0d (due %0d) left at edge %0d ahead of queue %0d (due %0d)",
                       port, queue, entry.due, edge_now, pending[port][other].queue, pending[port][other].due));
    end

    pending[port].delete(found);
    queue_state[port][queue].linked = 1'b0;
    last_release[port] = edge_now;
    last_released_due[port] = max2(last_released_due[port], entry.due);
    stuck_reported[port] = 1'b0;
    release_log[port].push_back(queue);
    release_edge[port][queue] = edge_now;
    if (sched_auto[port])
      sched_delay[port].push_back(1 + $urandom_range(0, 5));
  endfunction

  function automatic profile_t profile_of(int port, int queue, bit use_race, bit old_side);
    int          map_index;
    int          profile_index;
    logic [31:0] map_word;
    logic [63:0] low;
    logic [63:0] high;

    map_index = 64 * port + queue / 4;
    map_word = map_table[map_index];
    if (use_race && !race_is_profile && race_index == map_index)
      map_word = old_side ? race_old_low[31:0] : race_new_low[31:0];
    else if (!map_known[map_index])
      fail($sformatf("port %0d: queue %0d has no map entry written", port, queue));
    profile_index = (map_word >> (8 * (queue % 4))) & 8'hFF;
    low = profile_low[profile_index];
    high = profile_high[profile_index];
    if (use_race && race_is_profile && race_index == profile_index) begin
      low = old_side ? race_old_low : race_new_low;
      high = old_side ? race_old_high : race_new_high;
    end else if (!profile_known[profile_index]) begin
      fail($sformatf("port %0d: queue %0d uses profile %0d that was never written", port, queue, profile_index));
    end
    return decode_profile(low, high);
  endfunction

  function automatic void take_event(int port, inflight_t item);
    int       kind;
    int       color;
    int       length;
    int       queue;
    qstate_t  state;
    outcome_t outcome;
    outcome_t other_outcome;
    entry_t   entry;
    bit       racing;
    int       now;

    kind = item.data[27:26];
    color = item.data[25:24];
    length = item.data[23:8];
    queue = item.data[7:0];
    now = int'(item.now & 16'hFFFF);
    if (kind > TYPE_CHARGE) begin
      count_drops[port]++;
      return;
    end
    if (queue_unresolved[port][queue])
      fail($sformatf("port %0d: test sent queue %0d before a table race settled", port, queue));

    state = queue_state[port][queue];
    if (item.now - queue_last_abs[port][queue] >= ELAPSED_CAP)
      state.aged = 1'b1;

    // an event that may meet a table write sees the whole old or the whole new entry
    racing = race_active && item.e_acc >= race_start - 16 && item.e_acc <= race_end;
    outcome = evaluate(state, profile_of(port, queue, racing, 1'b0), kind, color, length, now, slots);
    other_outcome = outcome;
    if (racing && race_old_known)
      other_outcome = evaluate(state, profile_of(port, queue, racing, 1'b1), kind, color, length, now, slots);

    if (outcome.dropped) begin
      count_drops[port]++;
      return;
    end
    if (outcome.clamped)
      count_clamps[port]++;
    if (outcome.clamped != other_outcome.clamped)
      fail("test construction: a table race changes the clamp count");

    if (color != COLOR_UNSHAPED)
      queue_last_abs[port][queue] = item.now;
    queue_state[port][queue] = outcome.state;
    if (!outcome.links)
      return;

    entry.queue = queue;
    entry.slot = item.now + outcome.departure;
    entry.grade = outcome.grade;
    entry.e_acc = item.e_acc;
    entry.departure = outcome.departure;
    entry.first_pass = item.now + outcome.departure % lap;
    entry.choice_slot = item.choice_slot;
    entry.delay = item.issue_delay + (table_busy(item.e_acc - 4, item.e_acc + 10) ? 2 : 0)
                  + (other_port_active(port, item.e_acc - 8, item.e_acc + 4) ? ARBITRATION_SLACK : 0);
    entry.wheel_exact = item.wheel_exact;
    entry.drained_below = oldest_due(port);
    if (entry.drained_below < 0 || entry.drained_below > item.choice_slot)
      entry.drained_below = item.choice_slot;

    // a link more than a lap ahead of the wheel is parked, also a short one while the wheel lags
    entry.wheel_floor = item.wheel_exact ? item.choice_slot : min2(last_released_due[port], item.choice_slot);
    entry.parked = outcome.departure >= lap || entry.slot - entry.wheel_floor >= lap - 2;
    entry = placed(entry);
    entry.has_alternative = other_outcome.departure != outcome.departure || other_outcome.grade != outcome.grade
                            || other_outcome.state.committed != outcome.state.committed
                            || other_outcome.state.excess != outcome.state.excess;
    entry.alternative_slot = item.now + other_outcome.departure;
    entry.alternative_grade = other_outcome.grade;
    entry.alternative_state = other_outcome.state;
    entry.main_state = outcome.state;
    entry.tag = 0;
    if (entry.has_alternative)
      queue_unresolved[port][queue] = 1'b1;
    pending[port].push_back(entry);
    if (trace)
      $display("link   port %0d queue %3d accepted %0d now %0d departure %0d slot %0d due %0d grade %0d%0s%0s", port,
               queue, item.e_acc, item.now, outcome.departure, entry.slot, entry.due, entry.grade,
               entry.reached ? " reached" : "", entry.wheel_exact ? " " : " lagging");
  endfunction

  // the pending entry for a queue, or -1
  function automatic int find_pending(int port, int queue);
    for (int index = 0; index < pending[port].size(); index++) begin
      if (pending[port][index].queue == queue)
        return index;
    end
    return -1;
  endfunction

  // monitor and drivers, once per cycle between edges
  event cycle_done;
  int          tag_of_event [longint];

  always @(negedge clk) begin
    longint edge_now;
    edge_now = edge_count;

    // core reset as the synchronizer sees it
    if (!sample_rst_n) begin
      core_reset_held = 1'b1;
      core_reset_pending = 1'b0;
      core_active = 1'b0;
    end else if (core_reset_held && !core_reset_pending) begin
      core_reset_held = 1'b0;
      reset_release_edge = edge_now;
      tick_edge.delete();
      tick_edge[0] = edge_now + 1;
      slot_now = 0;
      next_tick = edge_now + 1 + period_reg;
      tick_known = 1'b1;
    end
    if (!core_reset_held && !core_reset_pending && edge_now > reset_release_edge + 1 && reset_applied)
      core_active = 1'b1;

    // ticks
    if (!core_reset_held && !core_reset_pending && edge_now == next_tick) begin
      slot_now++;
      tick_edge[slot_now] = edge_now;
      next_tick = edge_now + period_reg;
    end

    if (scan_out !== 10'd0 && reset_applied)
      fail($sformatf("scan_out is %b in functional operation", scan_out));

    for (int port = 0; port < PORTS; port++) begin
      if (reset_applied)
        port_cycle(port, edge_now);

      // scheduler: one credit pulse a cycle
      for (int index = 0; index < sched_delay[port].size(); index++)
        sched_delay[port][index]--;
      while (sched_delay[port].size() > 0 && sched_delay[port][0] <= 0) begin
        void'(sched_delay[port].pop_front());
        sched_owed[port]++;
      end
      if (sched_pulse_edges[port].size() > 0 && sched_pulse_edges[port][0] <= edge_now + 1) begin
        rel_credit[port] <= sched_pulse_edges[port][0] == edge_now + 1;
        void'(sched_pulse_edges[port].pop_front());
      end else if (sched_owed[port] > 0 && !sched_hold[port]) begin
        rel_credit[port] <= 1'b1;
        sched_owed[port]--;
      end else begin
        rel_credit[port] <= 1'b0;
      end

      // event offers; an impatient one is withdrawn if the port has not taken it in time
      if (offers[port].size() > 0 && offers[port][0].patience > 0 && offers[port][0].shown >= offers[port][0].patience)
        void'(offers[port].pop_front());
      if (offers[port].size() > 0) begin
        if (offers[port][0].at_edge < 0 || offers[port][0].at_edge == edge_now + 1) begin
          evt_valid[port] <= 1'b1;
          evt_data[port] <= offers[port][0].data;
          offers[port][0].shown++;
        end else begin
          if (offers[port][0].at_edge <= edge_now) begin
            fail($sformatf("port %0d: timed event for edge %0d not accepted", port, offers[port][0].at_edge));
            offers[port].pop_front();
          end
          evt_valid[port] <= 1'b0;
          evt_data[port] <= 28'($urandom);
        end
      end else begin
        evt_valid[port] <= 1'b0;
        evt_data[port] <= 28'($urandom);
      end
    end
    -> cycle_done;
  end

  function automatic int recent_accepts(int port, longint edge_now, int span);
    int recent;
    recent = 0;
    for (int index = accept_history[port].size() - 1; index >= 0 && accept_history[port][index] > edge_now - span;
         index--)
      recent++;
    return recent;
  endfunction

  // a due link that would have left by now, with nothing unsettled in the wheel ahead of it
  function automatic bit release_waiting(int port, longint edge_now);
    longint ready_at;
    if (!tick_known || lag_possible(port) || edge_now < settle_until[port])
      return 1'b0;
    for (int index = 0; index < pending[port].size(); index++) begin
      if (lapped(pending[port][index]) && passes_near(pending[port][index], slot_now + 2))
        return 1'b0;
    end
    for (int index = 0; index < pending[port].size(); index++) begin
      ready_at = earliest(pending[port][index]);
      if (ready_at >= 0 && ready_at <= edge_now - (pending[port][index].near ? 12 : 4)
          && !pending[port][index].has_alternative)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The buffer holds one event. It leaves at the edge after its acceptance, or four edges after
  // the port's issue before, and evt_ready is 1 exactly when the buffer was empty after the
  // previous edge. Ports that issue together take turns at the shared lookup, so an event may stay
  // longer when other ports have issued lately. A table access may hold the pipeline, which leaves
  // ready unchecked for a while.
  function automatic int buffer_accept(int port, longint edge_now);
    buffered_t item;
    item.accept = edge_now;
    item.base = edge_now + 1;
    if (buffered[port].size() > 0) begin
      if (buffered[port][buffered[port].size() - 1].issue >= edge_now)
        fail($sformatf("port %0d: event accepted at edge %0d while the one accepted at %0d is in the buffer",
                       port, edge_now, buffered[port][buffered[port].size() - 1].accept));
      item.base = max2(item.base, buffered[port][buffered[port].size() - 1].issue + 4);
    end
    item.issue = item.base;
    item.left = -1;
    buffered[port].push_back(item);
    return int'(item.base - edge_now - 1);
  endfunction

  function automatic bit lookup_contended(int port, longint edge_now);
    for (int other = 0; other < PORTS; other++)
      if (other != port)
        for (int index = 0; index < buffered[other].size(); index++)
          if (buffered[other][index].issue >= edge_now - CONTENTION_WINDOW && buffered[other][index].base <= edge_now)
            return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_buffer(int port, longint edge_now);
    int waiting;
    int latest;
    while (buffered[port].size() > 0 && buffered[port][0].issue < edge_now - 16)
      void'(buffered[port].pop_front());
    if (table_busy(edge_now - 8, edge_now + 2))
      ready_loose_until[port] = edge_now + 16;
    if (sample_ready[port] && buffered[port].size() > 0 && buffered[port][buffered[port].size() - 1].left < 0) begin
      buffered[port][buffered[port].size() - 1].left = edge_now - 1;
      if (trace)
        $display("buffer port %0d: event accepted at %0d left at %0d", port, buffered[port][buffered[port].size() - 1].accept,
                 edge_now - 1);
    end
    waiting = 0;
    latest = -1;
    for (int index = 0; index < buffered[port].size(); index++) begin
      if (buffered[port][index].issue > edge_now - 1)
        waiting++;
      else
        latest = index;
    end
    if (!ready_seen[port] || !core_active || edge_now <= ready_loose_until[port])
      return;
    if (sample_ready[port] && waiting >= 1)
      fail($sformatf("port %0d: evt_ready is 1 at edge %0d with an event in the buffer", port, edge_now));
    if (sample_ready[port] || waiting >= 1)
      return;

    // the event that the model let go last is still in the buffer
    if (latest >= 0 && lookup_contended(port, edge_now)) begin
      buffered[port][latest].issue = edge_now;
      arbitration_seen[port] = edge_now;
    end else begin
      fail($sformatf("port %0d: evt_ready is 0 at edge %0d with the buffer empty", port, edge_now));
      ready_loose_until[port] = edge_now + 16;
    end
  endfunction

  function automatic void port_cycle(int port, longint edge_now);
    inflight_t item;
    longint    oldest;
    longint    due;
    longint    quiet;
    int        pending_count;
    bit        credit_in;
    bit        release_out;
    int        upper_before;

    // ready
    if ((!sample_rst_n || !core_active) && sample_ready[port] && edge_now > core_assert_edge)
      fail($sformatf("port %0d: evt_ready is 1 at edge %0d while the core is in reset", port, edge_now));
    if (!core_active && sample_release[port] && edge_now > core_assert_edge)
      fail($sformatf("port %0d: rel_valid is 1 at edge %0d while the core is in reset", port, edge_now));
    if (core_active && sample_ready[port] && !ready_seen[port]) begin
      ready_seen[port] = 1'b1;
      ready_edge[port] = edge_now;
      if (trace)
        $display("ready  port %0d %0d edges after reset", port, edge_now - reset_release_edge);
      if (edge_now - reset_release_edge < 256 || edge_now - reset_release_edge > 400)
        fail($sformatf("port %0d: ready %0d edges after reset", port, edge_now - reset_release_edge));
      if (sched_grant_on_ready[port])
        sched_owed[port] += CREDIT_COUNT_MAX;
    end
    if (ready_seen[port] && !sample_ready[port] && recent_accepts(port, edge_now, 20) < 1)
      fail($sformatf("port %0d: evt_ready is 0 at edge %0d with %0d events accepted in 20 edges",
                     port, edge_now, recent_accepts(port, edge_now, 20)));

    check_buffer(port, edge_now);

    // acceptance at this edge
    if (sample_accept[port]) begin
      if (!core_active || !ready_seen[port])
        fail($sformatf("port %0d: event accepted at edge %0d before the port is ready", port, edge_now));
      item.e_acc = edge_now;
      item.data = evt_data[port];
      item.now = 0;
      item.choice_slot = 0;
      item.wheel_exact = 1'b0;
      item.issue_delay = buffer_accept(port, edge_now);
      inflight[port].push_back(item);
      count_events[port]++;
      accept_history[port].push_back(edge_now);
      if (offers[port].size() > 0) begin
        tag_of_event[edge_now * 4 + port] = offers[port][0].tag;
        offers[port].pop_front();
      end
      if (recent_accepts(port, edge_now, 16) > 5)
        fail($sformatf("port %0d: %0d events accepted in 16 edges", port, recent_accepts(port, edge_now, 16)));

      // back-to-back offers are taken exactly every four edges once the port has refused one, unless
      // other ports share the lookup
      if (burst_running[port] && burst_full_seen[port] && burst_last_accept[port] > burst_full_edge[port]
          && edge_now - burst_last_accept[port] != 4 && !table_busy(edge_now - 12, edge_now)
          && arbitration_seen[port] < edge_now - 16 && !other_port_active(port, edge_now - 16, edge_now))
        fail($sformatf("port %0d: back-to-back events accepted %0d edges apart",
                       port, edge_now - burst_last_accept[port]));
      burst_last_accept[port] = edge_now;
    end
    while (accept_history[port].size() > 0 && accept_history[port][0] < edge_now - 200)
      void'(accept_history[port].pop_front());
    if (evt_valid[port] === 1'b1 && !sample_ready[port] && ready_seen[port] && !burst_full_seen[port]) begin
      burst_full_seen[port] = 1'b1;
      burst_full_edge[port] = edge_now;
    end
    if (evt_valid[port] !== 1'b1) begin
      burst_running[port] = 1'b0;
      burst_full_seen[port] = 1'b0;
    end else if (sample_accept[port]) begin
      burst_running[port] = 1'b1;
    end

    // slot time of events accepted two edges ago, and the wheel's slot at their bucket choice
    for (int index = 0; index < inflight[port].size(); index++) begin
      if (inflight[port][index].e_acc + 2 == edge_now)
        inflight[port][index].now = slot_now;
      if (inflight[port][index].e_acc + CHOICE_SLOT_EDGE == edge_now) begin
        inflight[port][index].choice_slot = slot_now;
        inflight[port][index].wheel_exact = tick_known && !lag_possible(port) && edge_now >= settle_until[port];
      end
    end

    // releases and credits at this edge
    credit_in = sample_credit[port] && sample_rst_n && core_active;
    release_out = 1'b0;
    if (rel_valid[port] === 1'b1) begin
      if (!core_active)
        fail($sformatf("port %0d: release at edge %0d while the core is in reset", port, edge_now));
      else
        release_out = 1'b1;
    end else if (rel_valid[port] !== 1'b0 && core_active) begin
      fail($sformatf("port %0d: rel_valid is unknown at edge %0d", port, edge_now));
    end
    if (release_out && credit_upper[port] < 1)
      fail($sformatf("port %0d: release of queue %0d at edge %0d without credit", port, rel_data[port][7:0], edge_now));
    if (release_out)
      take_release(port, edge_now, rel_data[port]);
    if (release_out && credit_deadline[port] >= 0)
      credit_deadline[port] = -1;
    if (credit_deadline[port] >= 0 && edge_now > credit_deadline[port]) begin
      fail($sformatf("port %0d: no release within %0d edges of the credit sampled at edge %0d",
                     port, CREDIT_TO_RELEASE, credit_deadline_pulse[port]));
      credit_deadline[port] = -1;
    end

    // the count: a credit and a release in one cycle leave it as it was, and a full count loses the credit
    upper_before = credit_upper[port];
    if (credit_in && upper_before == 0 && !release_out && credit_deadline[port] < 0
        && release_waiting(port, edge_now)) begin
      credit_deadline[port] = edge_now + CREDIT_TO_RELEASE;
      credit_deadline_pulse[port] = edge_now;
      credit_checks[port]++;
    end
    credit_upper[port] = upper_before + int'(credit_in) - int'(release_out);
    if (credit_upper[port] > CREDIT_COUNT_MAX)
      credit_upper[port] = CREDIT_COUNT_MAX;
    if (credit_upper[port] < 0)
      credit_upper[port] = 0;

    // The bound keeps a credit that met a full count if a release follows within two edges,
    // because the count may take the credit an edge or two after the pin.
    if (release_out && credit_kept_until[port] >= edge_now && credit_upper[port] < CREDIT_COUNT_MAX)
      credit_upper[port]++;
    if (release_out)
      credit_kept_until[port] = -1;
    if (credit_in && upper_before >= CREDIT_COUNT_MAX && !release_out)
      credit_kept_until[port] = edge_now + 2;

    // a lower bound that counts a credit once it has had time to reach the count
    if (credit_in && ready_seen[port] && !(upper_before >= CREDIT_COUNT_MAX && !release_out))
      credit_young[port].push_back(edge_now);
    while (credit_young[port].size() > 0 && credit_young[port][0] <= edge_now - CREDIT_TO_RELEASE) begin
      void'(credit_young[port].pop_front());
      if (credit_lower[port] < CREDIT_COUNT_MAX)
        credit_lower[port]++;
    end
    if (release_out && credit_lower[port] > 0)
      credit_lower[port]--;
    if (credit_lower[port] > credit_upper[port])
      credit_lower[port] = credit_upper[port];

    // events whose duplicate window has closed
    while (inflight[port].size() > 0 && inflight[port][0].e_acc + DUPLICATE_WINDOW <= edge_now) begin
      item = inflight[port].pop_front();
      pending_count = pending[port].size();
      take_event(port, item);
      if (pending[port].size() > pending_count && tag_of_event.exists(item.e_acc * 4 + port))
        pending[port][pending_count].tag = tag_of_event[item.e_acc * 4 + port];
    end

    if (!tick_known)
      return;

    // a wheel that may have stopped catches up after the backlog has gone
    oldest = oldest_due(port);
    if (lag_possible(port))
      settle_until[port] = max2(settle_until[port], edge_now + 2 * (slot_now - oldest) + 4 * pending[port].size() + 200);

    // a due queue with credit leaves in bounded time, and soon once the wheel keeps up
    oldest = -1;
    for (int index = 0; index < pending[port].size(); index++) begin
      due = tick_of(pending[port][index].due_hi);
      if (due < 0)
        continue;
      due = max2(due + TICK_TO_RELEASE, pending[port][index].e_acc + EVENT_TO_RELEASE + pending[port][index].delay)
            + (pending[port][index].near ? NEAR_WINDOW : 0);
      if (due <= edge_now && (oldest < 0 || due < oldest))
        oldest = due;
    end
    if (credit_lower[port] < 1)
      credit_ok_since[port] = -1;
    else if (credit_ok_since[port] < 0)
      credit_ok_since[port] = edge_now;
    if (oldest >= 0 && credit_lower[port] >= 1 && edge_now >= settle_until[port] && !stuck_reported[port]) begin
      quiet = edge_now - max2(max2(oldest, last_release[port]), credit_ok_since[port]);
      if (quiet > (lag_possible(port) ? 400 : PROGRESS_BOUND)) begin
        stuck_reported[port] = 1'b1;
        fail($sformatf("port %0d: no release for %0d edges with a due queue and credit", port, quiet));
      end
    end
  endfunction

  // test helpers
  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic until_edge(longint target);
    while (edge_count < target)
      @(cycle_done);
  endtask

  function automatic int offer(int port, logic [27:0] data, longint at_edge = -1, int kind = 0, int patience = 0);
    offer_t item;
    item.data = data;
    item.at_edge = at_edge;
    item.patience = patience;
    item.shown = 0;
    item.tag = next_tag++;
    if (kind != 0)
      tag_kind[item.tag] = kind;
    offers[port].push_back(item);
    return item.tag;
  endfunction

  task automatic wait_offers_taken(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while ((offers[0].size() + offers[1].size() + offers[2].size() + offers[3].size()) > 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit_cycles) begin
        fail("events not accepted in time");
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit_cycles = 20000);
    int waited;
    waited = 0;
    wait_offers_taken(limit_cycles);
    while ((pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size()
            + inflight[0].size() + inflight[1].size() + inflight[2].size() + inflight[3].size()) > 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit_cycles) begin
        for (int port = 0; port < PORTS; port++)
          $display("port %0d: slot %0d (tick schedule %0s), credit at most %0d, last release at edge %0d",
                   port, slot_now, tick_known ? "known" : "unknown", credit_upper[port], last_release[port]);
        for (int port = 0; port < PORTS; port++)
          for (int index = 0; index < pending[port].size(); index++)
            fail($sformatf("port %0d: queue %0d (slot %0d, event at %0d) never released", port,
                           pending[port][index].queue, pending[port][index].slot, pending[port][index].e_acc));
        return;
      end
    end
    cycles(8);
  endtask

  // APB master
  bit          apb_abandon = 1'b0;
  bit          apb_busy = 1'b0;
  bit          apb_started = 1'b0;
  longint      apb_start_edge;
  longint      apb_end_edge;
  bit          apb_start_active;
  int          apb_start_resets;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [3:0] strobes, output logic [31:0] read_data, output bit error,
                            output bit completed);
    int waits;
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    apb_started = 1'b0;
    @(posedge pclk);
    #1;
    if (presetn !== 1'b1 || apb_abandon)
      return;
    apb_started = 1'b1;
    psel = 1'b1;
    apb_busy = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : $urandom;
    pstrb = write ? strobes : 4'b0000;
    pprot = $urandom_range(0, 7);
    apb_start_edge = edge_count;
    apb_start_active = core_active;
    apb_start_resets = core_reset_count;
    @(posedge pclk);
    #1;
    if (apb_abandon || presetn !== 1'b1) begin
      psel = 1'b0;
      penable = 1'b0;
      apb_busy = 1'b0;
      return;
    end
    penable = 1'b1;
    waits = 0;

    // responses are sampled at the rising edge, as the slave's registers leave them
    forever begin
      @(posedge pclk);
      if (apb_abandon || presetn !== 1'b1) begin
        apb_busy = 1'b0;
        #1;
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (waits == 0 && pready !== 1'b0)
        fail($sformatf("APB access to 0x%03h completes without a wait state", address));
      if (pready === 1'b1) begin
        apb_busy = 1'b0;
        read_data = prdata;
        error = pslverr === 1'b1;
        if (pslverr !== 1'b0 && pslverr !== 1'b1)
          fail("pslverr is unknown at completion");
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to 0x%03h gets no pready", address));
        apb_busy = 1'b0;
        #1;
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
    end
    apb_end_edge = edge_count;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    completed = 1'b1;
  endtask

  // pready and pslverr are 0 while presetn is 0
  always @(negedge pclk) begin
    if (presetn === 1'b0 && (pready !== 1'b0 || pslverr !== 1'b0))
      fail($sformatf("pready %b pslverr %b while presetn is 0", pready, pslverr));
  end

  // register model
  logic [31:0] table_ctrl_reg = '0;
  logic [31:0] table_data_reg [4];
  bit          table_data_known [4];

  function automatic void model_registers_reset();
    table_ctrl_reg = '0;
    for (int index = 0; index < 4; index++) begin
      table_data_reg[index] = '0;
      table_data_known[index] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobes);
    logic [31:0] result;
    for (int index = 0; index < 4; index++)
      result[8 * index +: 8] = strobes[index] ? new_value[8 * index +: 8] : old_value[8 * index +: 8];
    return result;
  endfunction

  function automatic bit address_mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= 12'h020 || (word >= 12'h040 && word <= 12'h07C);
  endfunction

  function automatic bit address_writable(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDR_SLOT_PERIOD || (word >= ADDR_TABLE_CTRL && word <= 12'h020);
  endfunction

  function automatic longint counter_value(logic [11:0] word);
    int port;
    port = word[3:2];
    case (word[11:4])
      8'h04: return count_events[port];
      8'h05: return count_releases[port];
      8'h06: return count_clamps[port];
      default: return count_drops[port];
    endcase
  endfunction

  function automatic logic [31:0] status_value();
    logic [31:0] value;
    value = '0;
    for (int port = 0; port < PORTS; port++)
      value[port] = ready_seen[port];
    return value;
  endfunction

  // what the reset state around an access allows: 0 normal, 1 pslverr, 2 either
  function automatic int reset_outcome(bit active_at_start, int resets_at_start, longint start_edge);
    if (core_reset_count != resets_at_start)
      return 1;
    if (!active_at_start)
      return core_active && reset_release_edge + 2 >= start_edge - 4 ? 2 : 1;
    return reset_release_edge + 2 >= start_edge - 4 ? 2 : 0;
  endfunction

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobes, input bit expect_error);
    logic [31:0] read_data;
    logic [31:0] value;
    logic [11:0] word;
    bit          error;
    bit          completed;
    bit          command;
    int          old_period;
    int          outcome;
    longint      window_first_tick;

    word = {address[11:2], 2'b00};
    old_period = period_reg;
    window_first_tick = next_tick;
    value = merge_bytes(table_ctrl_reg, data, strobes);
    command = word == ADDR_TABLE_CTRL && strobes[2] && value[17:16] != 0;

    // a table write is open to events from the start of the access
    if (command && value[17:16] == 2'd1) begin
      race_active = 1'b1;
      race_start = edge_count;
      race_end = 64'h7FFF_FFFF_FFFF;
      race_index = value[7:0];
      race_is_profile = value[8];
      if (value[8]) begin
        race_old_known = profile_known[value[7:0]];
        race_old_low = profile_low[value[7:0]];
        race_old_high = profile_high[value[7:0]];
        race_new_low = {table_data_reg[1], table_data_reg[0]};
        race_new_high = {table_data_reg[3], table_data_reg[2]};
      end else begin
        race_old_known = map_known[value[7:0]];
        race_old_low = {32'd0, map_table[value[7:0]]};
        race_new_low = {32'd0, table_data_reg[0]};
      end
    end
    if (command)
      table_busy_edges.push_back(edge_count);
    apb_access(1'b1, address, data, strobes, read_data, error, completed);
    if (command)
      table_busy_edges.push_back(edge_count + 4);
    if (command && value[17:16] == 2'd1)
      race_end = edge_count;
    outcome = reset_outcome(apb_start_active, apb_start_resets, apb_start_edge);
    if (command && value[17:16] == 2'd1 && apb_started && (!completed || (error && outcome != 0))) begin
      doubt_active = 1'b1;
      doubt_is_profile = race_is_profile;
      doubt_index = race_index;
      doubt_old_known = race_old_known;
      doubt_old_low = race_old_low;
      doubt_old_high = race_old_high;
      doubt_new_low = race_new_low;
      doubt_new_high = race_new_high;
      if (race_is_profile)
        profile_known[race_index] = 1'b0;
      else
        map_known[race_index] = 1'b0;
    end
    if (!completed) begin
      race_active = 1'b0;
      return;
    end

    if (outcome == 1 && !error)
      fail($sformatf("write to 0x%03h with the core in reset ends without pslverr", address));
    if (outcome == 0 && error != (expect_error || !address_writable(address)))
      fail($sformatf("write to 0x%03h: pslverr %0d", address, error));
    if (error || !core_active) begin
      race_active = race_active && !command;
      return;
    end

    case (word)
      ADDR_SLOT_PERIOD: begin
        value = merge_bytes({16'd0, 16'(period_reg)}, data, strobes);
        period_reg = value[15:0] < SLOT_PERIOD_MIN ? SLOT_PERIOD_MIN : int'(value[15:0]);
        if (period_reg != old_period && window_first_tick <= apb_end_edge && tick_known) begin
          for (longint slot = slot_now; slot > 0 && tick_edge[slot] > apb_start_edge; slot--)
            if (tick_edge[slot] <= apb_end_edge)
              period_choices.push_front(slot);
          if (period_choices.size() > 0) begin
            period_choices.push_back(slot_now + 1);
            period_choice_value = period_reg;
            tick_known = 1'b0;
            if (trace)
              $display("[%0t] slot period %0d written across %0d ticks", $time, period_reg, period_choices.size() - 1);
          end
        end
      end
      ADDR_TABLE_CTRL: begin
        table_ctrl_reg = {23'd0, value[8:0]};
        if (command && value[17:16] == 2'd1)
          model_table_write();
        if (command && value[17:16] == 2'd2)
          model_table_read();
      end
      default: begin
        if (word >= ADDR_TABLE_DATA && word <= 12'h020)
          table_data_reg[(word - ADDR_TABLE_DATA) >> 2] = merge_bytes(table_data_reg[(word - ADDR_TABLE_DATA) >> 2],
                                                                      data, strobes);
      end
    endcase
  endtask

  function automatic void model_table_write();
    int index;
    index = table_ctrl_reg[7:0];
    if (table_ctrl_reg[8]) begin
      profile_low[index] = {table_data_reg[1], table_data_reg[0]};
      profile_high[index] = {table_data_reg[3], table_data_reg[2]};
      profile_known[index] = 1'b1;
    end else begin
      map_table[index] = table_data_reg[0];
      map_known[index] = 1'b1;
    end
  endfunction

  function automatic void model_table_read();
    int index;
    index = table_ctrl_reg[7:0];
    if (table_ctrl_reg[8]) begin
      table_data_reg[0] = profile_low[index][31:0];
      table_data_reg[1] = profile_low[index][63:32];
      table_data_reg[2] = profile_high[index][31:0];
      table_data_reg[3] = profile_high[index][63:32];
      for (int word = 0; word < 4; word++)
        table_data_known[word] = profile_known[index];
    end else begin
      table_data_reg[0] = map_table[index];
      table_data_known[0] = map_known[index];
      for (int word = 1; word < 4; word++)
        table_data_known[word] = 1'b0;
    end
  endfunction

  function automatic bit status_matches(logic [31:0] value);
    if (value[31:4] !== 28'd0)
      return 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (edge_count < reset_release_edge + 200 && value[port] !== 1'b0)
        return 1'b0;
      if (ready_seen[port] && edge_count > ready_edge[port] + 8 && value[port] !== 1'b1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic serve_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    logic [31:0] read_data;
    logic [11:0] word;
    bit          completed;
    int          outcome;
    longint      low_bound;
    longint      high_bound;
    longint      slot_low;
    bit          match;

    word = {address[11:2], 2'b00};
    low_bound = (word >= ADDR_EVENT_COUNT && word <= 12'h07C) ? counter_value(word) : 0;
    slot_low = slot_now;
    apb_access(1'b0, address, 32'd0, 4'd0, read_data, error, completed);
    value = read_data;
    if (!completed)
      return;
    outcome = reset_outcome(apb_start_active, apb_start_resets, apb_start_edge);
    if (outcome == 1 && !error)
      fail($sformatf("read of 0x%03h with the core in reset ends without pslverr", address));
    if (outcome == 0 && error != !address_mapped(address))
      fail($sformatf("read of 0x%03h: pslverr %0d", address, error));
    if (error && outcome == 0 && read_data !== 32'd0)
      fail($sformatf("read of unmapped 0x%03h returns 0x%08h", address, read_data));
    if (error || !core_active)
      return;

    case (word)
      ADDR_ID: match = read_data === ID_VALUE;
      ADDR_SLOT_PERIOD: match = read_data === 32'(period_reg);
      ADDR_SLOT_TIME: begin
        match = 1'b0;
        if (!tick_known || read_data[31:16] !== 16'd0) begin
          match = read_data[31:16] === 16'd0;
        end else begin
          for (longint slot = slot_low; slot <= slot_now; slot++)
            if (read_data[15:0] == slot[15:0])
              match = 1'b1;
        end
      end
      ADDR_STATUS: match = status_matches(read_data);
      ADDR_TABLE_CTRL: match = read_data === table_ctrl_reg;
      default: begin
        if (word >= ADDR_TABLE_DATA && word <= 12'h020) begin
          match = !table_data_known[(word - ADDR_TABLE_DATA) >> 2]
                  || read_data === table_data_reg[(word - ADDR_TABLE_DATA) >> 2];
        end else begin
          high_bound = counter_value(word);
          match = longint'(read_data) >= (low_bound & 32'hFFFFFFFF)
                  && longint'(read_data) <= (high_bound & 32'hFFFFFFFF);
        end
      end
    endcase
    if (!match)
      fail($sformatf("read of 0x%03h returns 0x%08h", address, read_data));
  endtask

  // read back an entry that a reset may have cut a write to, and keep what the table holds
  task automatic serve_table_check();
    logic [31:0] words [4];
    logic [63:0] low;
    logic [63:0] high;
    bit          error;
    bit          new_fits;
    bit          old_fits;
    if (!doubt_active)
      return;
    serve_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, doubt_is_profile, 8'(doubt_index)}, 4'hF, 1'b0);
    for (int index = 0; index < 4; index++) begin
      table_data_known[index] = 1'b0;
      words[index] = '0;
    end
    for (int index = 0; index < (doubt_is_profile ? 4 : 1); index++)
      serve_read(ADDR_TABLE_DATA + 4 * index, words[index], error);
    low = {words[1], words[0]};
    high = {words[3], words[2]};
    if (doubt_is_profile) begin
      new_fits = low === doubt_new_low && high === doubt_new_high;
      old_fits = doubt_old_known && low === doubt_old_low && high === doubt_old_high;
    end else begin
      new_fits = words[0] === doubt_new_low[31:0];
      old_fits = doubt_old_known && words[0] === doubt_old_low[31:0];
    end
    if (!new_fits && !old_fits)
      fail($sformatf("%0s entry %0d after a write cut by a reset is neither the old nor the new word",
                     doubt_is_profile ? "profile" : "map", doubt_index));
    if (trace)
      $display("%0s entry %0d after a write cut by a reset: %0s", doubt_is_profile ? "profile" : "map", doubt_index,
               new_fits ? "new" : "old");
    if (doubt_is_profile) begin
      profile_low[doubt_index] = new_fits ? doubt_new_low : doubt_old_low;
      profile_high[doubt_index] = new_fits ? doubt_new_high : doubt_old_high;
      profile_known[doubt_index] = new_fits || old_fits;
    end else begin
      map_table[doubt_index] = new_fits ? doubt_new_low[31:0] : doubt_old_low[31:0];
      map_known[doubt_index] = new_fits || old_fits;
    end
    for (int index = 0; index < (doubt_is_profile ? 4 : 1); index++) begin
      table_data_reg[index] = words[index];
      table_data_known[index] = 1'b1;
    end
    doubt_active = 1'b0;
  endtask

  task automatic serve_map(int index, logic [31:0] word);
    if (!table_data_known[0] || table_data_reg[0] !== word)
      serve_write(ADDR_TABLE_DATA, word, 4'hF, 1'b0);
    serve_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b0, 8'(index)}, 4'hF, 1'b0);
  endtask

  task automatic serve_profile(int index, logic [63:0] low, logic [63:0] high);
    serve_write(ADDR_TABLE_DATA, low[31:0], 4'hF, 1'b0);
    serve_write(ADDR_TABLE_DATA + 4, low[63:32], 4'hF, 1'b0);
    serve_write(ADDR_TABLE_DATA + 8, high[31:0], 4'hF, 1'b0);
    serve_write(ADDR_TABLE_DATA + 12, high[63:32], 4'hF, 1'b0);
    serve_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b1, 8'(index)}, 4'hF, 1'b0);
  endtask

  task automatic serve_counters();
    logic [31:0] value;
    bit error;
    for (int port = 0; port < PORTS; port++) begin
      serve_read(ADDR_EVENT_COUNT + 4 * port, value, error);
      serve_read(ADDR_RELEASE_COUNT + 4 * port, value, error);
      serve_read(ADDR_CLAMP_COUNT + 4 * port, value, error);
      serve_read(ADDR_DROP_COUNT + 4 * port, value, error);
    end
  endtask

  // Every access runs in one server process. The simulator expands each task call in place, so a bench
  // that called the access tasks directly would grow with every call site.
  typedef struct {
    int          kind;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    bit          expect_error;
    logic [63:0] low;
    logic [63:0] high;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int           apb_issued = 0;
  int           apb_served = 0;
  logic [31:0]  served_value;
  bit           served_error;
  bit           served_completed;

  event apb_requested;
  event apb_finished;

  initial begin
    apb_request_t request;
    forever begin
      while (apb_requests.size() == 0)
        @(apb_requested);
      request = apb_requests.pop_front();
      served_completed = 1'b1;
      case (request.kind)
        0: serve_write(request.address, request.data, request.strobes, request.expect_error);
        1: serve_read(request.address, served_value, served_error);
        3: serve_counters();
        4: serve_profile(request.data, request.low, request.high);
        5: serve_map(request.data, request.low[31:0]);
        6: serve_table_check();
        default: apb_access(request.write, request.address, request.data, request.strobes, served_value,
                            served_error, served_completed);
      endcase
      apb_served++;
      -> apb_finished;
    end
  end

  task automatic apb_call(input int kind, input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobes, input bit expect_error, output logic [31:0] value,
                          output bit error, output bit completed, input logic [63:0] table_low = '0,
                          input logic [63:0] table_high = '0);
    apb_request_t request;
    int ticket;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.expect_error = expect_error;
    request.low = table_low;
    request.high = table_high;
    apb_requests.push_back(request);
    ticket = ++apb_issued;
    -> apb_requested;
    while (apb_served < ticket)
      @(apb_finished);
    value = served_value;
    error = served_error;
    completed = served_completed;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF, input bit expect_error = 1'b0);
    logic [31:0] value;
    bit error;
    bit completed;
    apb_call(0, 1'b1, address, data, strobes, expect_error, value, error, completed);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit completed;
    apb_call(1, 1'b0, address, 32'd0, 4'd0, 1'b0, value, error, completed);
  endtask

  task automatic raw_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit error, output bit completed);
    apb_call(2, write, address, data, 4'hF, 1'b0, value, error, completed);
  endtask

  task automatic write_map(int index, logic [31:0] word);
    logic [31:0] value;
    bit error;
    bit completed;
    apb_call(5, 1'b1, 12'd0, index, 4'hF, 1'b0, value, error, completed, {32'd0, word});
  endtask

  task automatic write_profile(int index, logic [63:0] low, logic [63:0] high);
    logic [31:0] value;
    bit error;
    bit completed;
    apb_call(4, 1'b1, 12'd0, index, 4'hF, 1'b0, value, error, completed, low, high);
  endtask

  task automatic table_check();
    logic [31:0] value;
    bit error;
    bit completed;
    apb_call(6, 1'b0, 12'd0, 32'd0, 4'd0, 1'b0, value, error, completed);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] value;
    bit error;
    reg_read(address, value, error);
  endtask

  task automatic set_period(int value);
    reg_write(ADDR_SLOT_PERIOD, value);
  endtask



  function automatic logic [63:0] profile_low_word(longint cir, longint eir, longint cbs);
    return {2'b00, cbs[21:0], eir[19:0], cir[19:0]};
  endfunction

  function automatic logic [63:0] profile_high_word(longint inv_cir, longint inv_eir, longint ebs);
    return {ebs[21:0], inv_eir[20:0], inv_cir[20:0]};
  endfunction

  task automatic write_rate_profile(int index, longint cir, longint eir, longint cbs, longint ebs,
                                    longint inv_cir = -1, longint inv_eir = -1);
    longint inverse_cir;
    longint inverse_eir;
    inverse_cir = inv_cir >= 0 ? inv_cir : (cir == 0 ? 0 : ((64'sd1 << 20) + cir - 1) / cir);
    inverse_eir = inv_eir >= 0 ? inv_eir : (eir == 0 ? 0 : ((64'sd1 << 20) + eir - 1) / eir);
    write_profile(index, profile_low_word(cir, eir, cbs), profile_high_word(inverse_cir, inverse_eir, ebs));
  endtask

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    reset_applied = 1'b1;
    model_core_reset();
    model_registers_reset();
  endtask

  task automatic pulse_resets(bit core, bit apb, int core_cycles = 3, int apb_cycles = 3);
    @(cycle_done);
    if (core)
      assert_core_reset();
    if (apb) begin
      apb_abandon = 1'b1;
      presetn = 1'b0;
    end
    fork
      begin
        if (core) begin
          repeat (core_cycles) @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (apb) begin
          repeat (apb_cycles) @(posedge pclk);
          #3;
          presetn = 1'b1;
          apb_abandon = 1'b0;
        end
      end
    join
  endtask

  task automatic wait_core_active();
    int waited;
    waited = 0;
    while (!core_active) begin
      @(cycle_done);
      if (++waited > 100) begin
        fail("core does not leave reset");
        return;
      end
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3])) begin
      @(cycle_done);
      if (++waited > 2000) begin
        fail("ports do not become ready after reset");
        return;
      end
    end
  endtask

  // both resets, slot period, scheduler credits after ready
  task automatic start(int period, bit auto_credit = 1'b1);
    for (int port = 0; port < PORTS; port++) begin
      sched_auto[port] = auto_credit;
      sched_grant_on_ready[port] = auto_credit;
      sched_hold[port] = 1'b0;
    end
    pulse_resets(1'b1, 1'b1);
    wait_core_active();
    repeat (2) @(posedge pclk);
    if (period != SLOT_PERIOD_RESET)
      set_period(period);
  endtask

  // queue-to-profile map for a range of queues of every port
  task automatic map_queues(int first_queue, int last_queue, int profile_index);
    for (int port = 0; port < PORTS; port++)
      for (int word = first_queue / 4; word <= last_queue / 4; word++)
        write_map(64 * port + word, {4{8'(profile_index)}});
  endtask

  task automatic map_one(int port, int queue, int profile_index);
    logic [31:0] word;
    word = map_known[64 * port + queue / 4] ? map_table[64 * port + queue / 4] : 32'd0;
    word[8 * (queue % 4) +: 8] = 8'(profile_index);
    write_map(64 * port + queue / 4, word);
  endtask

  // slot time that an event accepted at this edge will see
  function automatic longint now_for_accept(longint accept_edge);
    longint slot;
    slot = slot_now;
    while (tick_of(slot + 1) <= accept_edge + 2)
      slot++;
    return slot;
  endfunction

  // event arithmetic against the reference model's vectors
  logic [31:0] arith_words [0:8191];

  task automatic check_arithmetic_vectors();
    string    file_name;
    int       count;
    qstate_t  state;
    profile_t profile;
    outcome_t outcome;
    int       base;
    logic [31:0] flags;
    int       mismatches;

    file_name = $sformatf("tests/cases/arith_s%0d.hex", slots);
    $readmemh(file_name, arith_words);
    count = arith_words[0];
    if (count <= 0 || count > 580) begin
      fail($sformatf("no arithmetic vectors in %s", file_name));
      return;
    end
    mismatches = 0;
    for (int record = 0; record < count; record++) begin
      base = 1 + 14 * record;
      state.committed = longint'(signed'(arith_words[base]));
      state.excess = longint'(signed'(arith_words[base + 1]));
      state.aged = arith_words[base + 2][31];
      state.linked = arith_words[base + 2][30];
      state.last = arith_words[base + 2][15:0];
      profile = decode_profile({arith_words[base + 5], arith_words[base + 4]},
                               {arith_words[base + 7], arith_words[base + 6]});
      outcome = evaluate(state, profile, arith_words[base + 8][27:26], arith_words[base + 8][25:24],
                         arith_words[base + 8][23:8], arith_words[base + 3][15:0], slots);
      flags = {outcome.dropped, outcome.clamped, outcome.links, 19'd0, 2'(outcome.grade), 6'd0, 2'(outcome.bucket)};
      if (32'(outcome.departure) !== arith_words[base + 9] || flags !== arith_words[base + 10]
          || 32'(outcome.state.committed) !== arith_words[base + 11]
          || 32'(outcome.state.excess) !== arith_words[base + 12]
          || {outcome.state.aged, outcome.state.linked, 14'd0, 16'(outcome.state.last)} !== arith_words[base + 13]) begin
        mismatches++;
        if (mismatches < 4)
          fail($sformatf("bench arithmetic differs from the model on vector %0d", record));
      end
    end
  endtask

  // queue with no link, no event in flight and no offer
  function automatic bit queue_free(int port, int queue);
    if (queue_state[port][queue].linked || queue_unresolved[port][queue])
      return 1'b0;
    for (int index = 0; index < inflight[port].size(); index++)
      if (inflight[port][index].data[7:0] == queue)
        return 1'b0;
    for (int index = 0; index < offers[port].size(); index++)
      if (offers[port][index].data[7:0] == queue)
        return 1'b0;
    return 1'b1;
  endfunction

  // position of the queue's latest release in the port's log, or -1
  function automatic int release_position(int port, int queue);
    for (int index = release_log[port].size() - 1; index >= 0; index--)
      if (release_log[port][index] == queue)
        return index;
    return -1;
  endfunction

  task automatic expect_counters();
    logic [31:0] value;
    bit error;
    bit completed;
    apb_call(3, 1'b0, 12'd0, 32'd0, 4'd0, 1'b0, value, error, completed);
  endtask

  // an event accepted at an exact edge on an idle port
  task automatic send_at(int port, logic [27:0] data, longint at_edge, int kind = 0);
    void'(offer(port, data, at_edge, kind));
    until_edge(at_edge + 1);
  endtask

  // ---------------------------------------------------------------- latency
  task automatic test_latency();
    longint target;
    int     queue;
    int     period;
    int     late;
    int     later;
    int     cases;

    period = 16;
    void'($value$plusargs("latency_period=%d", period));
    start(period);
    write_rate_profile(1, 16, 0, 0, 0);
    write_rate_profile(2, 1 << 19, 0, (1 << 22) - 1, 0);
    map_queues(0, 63, 1);
    map_queues(64, 127, 2);
    wait_ready();
    cycles(40);

    // tick to release: park a queue three slots ahead, one port at a time
    queue = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int phase = 0; phase < period; phase += 3) begin
        target = next_tick + phase;
        if (target <= edge_count + 2)
          target += period_reg;
        send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 3, queue), target, 1);
        queue = (queue + 1) % 64;
        wait_drained(2000);
        cycles(10);
      end
    end

    // event to release for a queue whose bucket is already due
    queue = 64;
    for (int port = 0; port < PORTS; port++) begin
      for (int phase = 0; phase < period; phase++) begin
        target = next_tick + phase;
        if (target <= edge_count + 2)
          target += period_reg;
        send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 64 + phase, queue), target, 2);
        queue = queue == 127 ? 64 : queue + 1;
        wait_drained(2000);
        cycles(6);
      end
    end

    // back-to-back offers on one port
    for (int index = 0; index < 12; index++)
      void'(offer(1, event_word(TYPE_LINK, COLOR_GREEN, 100, 64 + index)));
    wait_drained(4000);

    // a slot period written across a tick starts after that tick or the next, and a probe tells which
    for (int round = 0; round < 6; round++) begin
      until_edge(next_tick - 6 + round % 3);
      set_period(round % 2 == 0 ? 12 : 20);
      if (period_choices.size() == 0)
        fail("test construction: slot period write did not span a tick");
      void'(offer(round % PORTS, event_word(TYPE_LINK, COLOR_GREEN, 2, 40 + round), -1, 3));
      wait_drained(2000);
      if (period_choices.size() > 0)
        fail("tick probe left no release");
      cycles(20);
    end

    // in-flight links and charges of the port, with A's tick swept across them
    late = 0;
    cases = 0;
    in_flight_sweep(TICK_TO_RELEASE_BOUND, '{0, 1, 7, 8}, -17, 7, 1'b1, late, cases);
    in_flight_sweep(TICK_TO_RELEASE_BOUND, '{9}, -9, 7, 1'b1, late, cases);
    in_flight_sweep(TICK_TO_RELEASE_BOUND, '{2, 3, 4}, -17, 7, 1'b1, late, cases);
    in_flight_sweep(TICK_TO_RELEASE_BOUND, '{5}, -19, -8, 1'b1, late, cases);
    $display("in-flight sweep: %0d of %0d cases beyond %0d edges", late, cases, TICK_TO_RELEASE_BOUND);

    // a queue due alone behind bursts of links and of duplicates of its port
    for (int duplicates = 0; duplicates < 2; duplicates++) begin
      late = 0;
      later = 0;
      cases = 0;
      due_burst_sweep(duplicates[0], late, later, cases);
      burst_report(duplicates[0], late, later, cases);
    end

    for (int port = 0; port < PORTS; port++) begin
      if (tick_latency_count[port] == 0 || event_latency_count[port] == 0)
        fail($sformatf("port %0d: latency not measured", port));
      $display("port %0d: event latency %0d cycles, release latency %0d cycles", port,
               event_latency_port[port] - LINK_TO_RELEASE + 1, tick_latency_port[port]);
    end
    $display("FIGURE event_latency_cycles %0d", event_latency_max - LINK_TO_RELEASE + 1);
    $display("FIGURE release_latency_cycles %0d", tick_latency_max);
    expect_counters();
  endtask

  // A queue alone in its slot leaves seven edges after the tick while further events of its port
  // are in flight. Queue A has D = 4. A link B with D = 30 is accepted at an offset from A's tick,
  // and each variant puts one more event of the port behind it or none:
  //   0  none
  //   1  a link C with D = 40 on the second edge, which waits three edges in the event buffer
  //      because a charge of the next port takes the lookup first
  //   2  a charge of length 0 on the third edge, which waits one edge
  //   3  the same on the second edge, waiting two edges
  //   4  the same, waiting three edges behind a charge of the next port
  //   5  no B, and four charges of length 0 at the offset and 2, 9 and 14 edges later, which
  //      wait 0, 5, 3 and 4 edges because the other ports' charges take the lookup ahead of them
  //   6  no B, and four links of D = 30 to 42 offered back to back from the offset on, which the
  //      port takes at the offset and 2, 6 and 10 edges later, and which wait 0, 2, 2 and 2 edges
  //   7  a link C with D = 40 on the third edge, which waits one edge
  //   8  the same on the second edge, waiting two edges
  //   9  the link C of variant 7 on a queue with credit (64 and up, which the runs map to a profile
  //      with credit), so that it leaves in its choice slot
  // B and C go to later slots, except C of variant 9. A case is late when A leaves later than its
  // tick plus allowed edges: 8 in the latency run, whose figure counts every case, and exactly 7 in
  // the in_flight run.
  //
  // Variant 9 starts at offset -9, where A's tick reaches the port at C's refill edge, the edge at
  // which the late hold lane takes C's choice slot, here A's slot. A link that goes to a later slot
  // would move its hold to A's slot from either edge, so only one with credit shows a lane that
  // loads an edge early. At earlier offsets C's choice slot is the one before A's, and A rightly
  // leaves after C.
  //
  // The cases of one port step seven slots apart and rotate over the ports, so B and C never share
  // a slot with another case's A. With every_port set, each case runs on the four ports at once,
  // one slot apart, and the cases step nine slots, so that a fault in one port's shaper meets every
  // offset.
  // A charge on each of the next ports, which take the lookup ahead of the port's event due to
  // issue at the edge after, so that the event waits one more edge for each. The port must have
  // issued last. Each charge goes into the other port's offers in edge order.
  function automatic void contend(int port, longint at_edge, int count);
    offer_t item;
    int     other;
    int     place;
    for (int step = 1; step <= count; step++) begin
      other = (port + step) % PORTS;
      void'(offer(other, event_word(TYPE_CHARGE, COLOR_GREEN, 0, 60), at_edge));
      item = offers[other].pop_back();
      place = offers[other].size();
      while (place > 0 && offers[other][place - 1].at_edge > at_edge)
        place--;
      offers[other].insert(place, item);
    end
  endfunction

  task automatic in_flight_sweep(int allowed, int variants [$], int first_offset, int last_offset, bit every_port,
                                 ref int late, ref int cases);
    longint slot;
    longint lane_slot [PORTS];
    longint tick;
    int     lanes;
    int     port;
    int     queue;
    string  behind;

    start(SLOT_PERIOD_RESET);
    wait_ready();
    cycles(40);
    lanes = every_port ? PORTS : 1;
    slot = slot_now + 8;
    queue = 0;
    foreach (variants[index]) begin
      case (variants[index])
        0: behind = "a link accepted";
        1: behind = "two links accepted from";
        5: behind = "four charges accepted from";
        6: behind = "four links accepted from";
        7, 8: behind = $sformatf("two links, the second with a wait of %0d, accepted from", variants[index] - 6);
        9: behind = "two links, the second with credit and a wait of 1, accepted from";
        default: behind = $sformatf("a link and a charge with a wait of %0d accepted from", variants[index] - 1);
      endcase
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        for (int lane = 0; lane < lanes; lane++) begin
          port = every_port ? lane : cases % PORTS;
          lane_slot[lane] = slot + lane;
          tick = tick_of(lane_slot[lane]);
          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 4, queue), tick_of(lane_slot[lane] - 4) + 10));
          if (variants[index] == 5) begin
            void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 0, 60), tick + offset));
            void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 0, 60), tick + offset + 2));
            void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 0, 60), tick + offset + 9));
            void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 0, 60), tick + offset + 14));
          end else if (variants[index] == 6) begin
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 30, 20 + queue), tick + offset));
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 40, 40 + queue)));
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 41, 64 + queue)));
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 42, 84 + queue)));
          end else begin
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 30, 20 + queue), tick + offset));
          end
          if (variants[index] == 1)
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 40, 40 + queue), tick + offset + 2));
          if (variants[index] == 7 || variants[index] == 8)
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 40, 40 + queue), tick + offset + 10 - variants[index]));
          if (variants[index] == 9)
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 40, 64 + queue), tick + offset + 3));
          if (variants[index] >= 2 && variants[index] <= 4)
            void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 0, 60), tick + offset + (variants[index] == 4 ? 2 : 5 - variants[index])));
        end

        // the other ports' charges follow every lane's own offers
        for (int lane = 0; lane < lanes; lane++) begin
          port = every_port ? lane : cases % PORTS;
          tick = tick_of(lane_slot[lane]);
          if (variants[index] == 1 || variants[index] == 4)
            contend(port, tick + offset + 4, 1);
          if (variants[index] == 5) begin
            contend(port, tick + offset + 4, 3);
            contend(port, tick + offset + 11, 1);
            contend(port, tick + offset + 16, 2);
          end
        end
        until_edge(tick + TICK_TO_RELEASE + 20);

        for (int lane = 0; lane < lanes; lane++) begin
          port = every_port ? lane : cases % PORTS;
          tick = tick_of(lane_slot[lane]);
          if (release_edge[port][queue] < tick + TICK_TO_RELEASE || release_edge[port][queue] > tick + allowed) begin
            late++;
            fail($sformatf("port %0d: queue %0d due in slot %0d left at edge %0d, tick at %0d, %0s at %0d", port,
                           queue, lane_slot[lane], release_edge[port][queue], tick, behind, tick + offset));
          end
          if (release_edge[port][queue] >= 0) begin
            tick_latency_max = max2(tick_latency_max, release_edge[port][queue] - tick);
            tick_latency_port[port] = max2(tick_latency_port[port], release_edge[port][queue] - tick);
            tick_latency_count[port]++;
          end
          cases++;
        end
        queue = (queue + 1) % 20;
        slot += every_port ? 9 : 7;
      end
    end
    wait_drained(6000);
  endtask

  task automatic test_in_flight();
    int late;
    int cases;
    start(SLOT_PERIOD_RESET);
    write_rate_profile(1, 16, 0, 0, 0);
    write_rate_profile(2, 1 << 19, 0, (1 << 22) - 1, 0);
    map_queues(0, 63, 1);
    map_queues(64, 127, 2);
    late = 0;
    cases = 0;
    in_flight_sweep(TICK_TO_RELEASE, '{0, 1, 7, 8}, -17, 7, 1'b0, late, cases);
    in_flight_sweep(TICK_TO_RELEASE, '{9}, -9, 7, 1'b0, late, cases);
    $display("in-flight sweep: %0d of %0d cases beyond %0d edges", late, cases, TICK_TO_RELEASE);
    expect_counters();
  endtask

  // Links that wait in the event buffer while A's slot comes due, four back to back. Each may be
  // due in the slot before A's until its refill, so it holds the drain there, and one that waited
  // long holds it past A's tick.
  task automatic test_in_flight_link();
    int late;
    int cases;
    start(SLOT_PERIOD_RESET);
    write_rate_profile(1, 16, 0, 0, 0);
    map_queues(0, 127, 1);
    late = 0;
    cases = 0;
    in_flight_sweep(TICK_TO_RELEASE_BOUND, '{6}, -22, 7, 1'b0, late, cases);
    $display("in-flight sweep: %0d of %0d cases beyond %0d edges", late, cases, TICK_TO_RELEASE_BOUND);
    expect_counters();
  endtask

  // Charges that wait in the event buffer while A's slot comes due, one charge behind a link and
  // four back to back. A must still leave within the bound of 8 edges after its tick.
  task automatic test_in_flight_charge();
    int late;
    int cases;
    start(SLOT_PERIOD_RESET);
    write_rate_profile(1, 16, 0, 0, 0);
    map_queues(0, 63, 1);
    late = 0;
    cases = 0;
    in_flight_sweep(TICK_TO_RELEASE_BOUND, '{2, 3, 4}, -17, 7, 1'b0, late, cases);
    in_flight_sweep(TICK_TO_RELEASE_BOUND, '{5}, -19, -8, 1'b0, late, cases);
    $display("in-flight sweep: %0d of %0d cases beyond %0d edges", late, cases, TICK_TO_RELEASE_BOUND);
    expect_counters();
  endtask

  // ------------------------------------------------------------ due bursts
  // A queue A with D = 4 is due alone in its slot s while four events of its port are offered back
  // to back, the first accepted at t(s) + offset, swept from -21 to +3 on each port in turn. The
  // profile gives D = L with no credit for the length. The events are links of four other queues
  // with lengths 6 to 9, due after s, or, with duplicates set, links of a queue of length 3000 that
  // the port holds linked, so that each is dropped. A must leave at t(s) + 7. A case is late beyond
  // the bound of 8 edges, and the cases beyond 7 are counted as well.
  localparam int BURST_FIRST_OFFSET = -21;
  localparam int BURST_LAST_OFFSET = 3;
  localparam int BURST_HELD_QUEUE = 255;
  localparam int BURST_HELD_LENGTH = 3000;

  // The held queue's passes are kept clear of A's slot and of the burst.
  function automatic bit burst_pass_near(int port, longint slot);
    int held;
    held = find_pending(port, BURST_HELD_QUEUE);
    return held >= 0 && (passes_near(pending[port][held], slot - 1) || passes_near(pending[port][held], slot + 2));
  endfunction

  task automatic due_burst_sweep(bit duplicates, ref int late, ref int later, ref int cases);
    longint slot;
    longint tick;
    longint first_accept;
    int     index;
    int     queue;
    int     link_queue;

    start(SLOT_PERIOD_RESET);
    write_rate_profile(3, 1 << 19, 0, 0, 0, 1 << 16, 0);
    map_queues(0, QUEUES - 1, 3);
    wait_ready();
    cycles(40);
    index = 0;
    slot = slot_now + 8;
    for (int port = 0; port < PORTS; port++) begin
      if (duplicates) begin
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, BURST_HELD_LENGTH, BURST_HELD_QUEUE)));
        wait_offers_taken();
        cycles(DUPLICATE_WINDOW + 2);
        if (find_pending(port, BURST_HELD_QUEUE) < 0)
          fail($sformatf("test construction: port %0d holds no link of queue %0d", port, BURST_HELD_QUEUE));
        slot = max2(slot, slot_now + 8);
      end
      for (int offset = BURST_FIRST_OFFSET; offset <= BURST_LAST_OFFSET; offset++) begin
        while (burst_pass_near(port, slot))
          slot++;
        queue = index % 50;
        tick = tick_of(slot);
        first_accept = tick + offset;
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 4, queue), tick_of(slot - 4) + 10));
        for (int link = 0; link < 4; link++) begin
          link_queue = duplicates ? BURST_HELD_QUEUE : 50 + 4 * (index % 50) + link;
          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 6 + link, link_queue), link == 0 ? first_accept : -1));
        end
        until_edge(tick + TICK_TO_RELEASE + 20);

        if (release_edge[port][queue] < tick + TICK_TO_RELEASE || release_edge[port][queue] > tick + TICK_TO_RELEASE_BOUND) begin
          late++;
          fail($sformatf("port %0d: queue %0d due in slot %0d left at edge %0d, tick at %0d, four %0slinks accepted from %0d",
                         port, queue, slot, release_edge[port][queue], tick, duplicates ? "duplicate " : "", first_accept));
        end
        if (release_edge[port][queue] > tick + TICK_TO_RELEASE)
          later++;
        if (release_edge[port][queue] >= 0) begin
          tick_latency_max = max2(tick_latency_max, release_edge[port][queue] - tick);
          tick_latency_port[port] = max2(tick_latency_port[port], release_edge[port][queue] - tick);
          tick_latency_count[port]++;
        end
        cases++;
        index++;
        slot += 10;
      end
    end
  endtask

  function automatic void burst_report(bit duplicates, int late, int later, int cases);
    $display("%0s burst: %0d of %0d cases beyond %0d edges, %0d beyond %0d", duplicates ? "duplicate" : "link", late,
             cases, TICK_TO_RELEASE_BOUND, later, TICK_TO_RELEASE);
  endfunction

  task automatic test_link_burst();
    int late;
    int later;
    int cases;
    late = 0;
    later = 0;
    cases = 0;
    due_burst_sweep(1'b0, late, later, cases);
    wait_drained(6000);
    burst_report(1'b0, late, later, cases);
    expect_counters();
  endtask

  // The held queues leave 3000 slots after their links.
  task automatic test_duplicate_burst();
    int late;
    int later;
    int cases;
    late = 0;
    later = 0;
    cases = 0;
    due_burst_sweep(1'b1, late, later, cases);
    wait_drained(BURST_HELD_LENGTH * SLOT_PERIOD_RESET + 6000);
    burst_report(1'b1, late, later, cases);
    expect_counters();
  endtask

  // -------------------------------------------------------------- catch_up
  // Links made while the wheel catches up after a credit hold. Every port holds one due queue
  // without credit until its wheel has stopped and owes slots, then takes 15 credits, and in one
  // cycle every port is offered a new link with D = 0. Port 0 issues it at once and ports 1 to 3
  // after one to three edges in their event buffers. The cycle is swept from well before the
  // catch-up to after it. A new link leaves after the held queue and, at the latest, when the
  // event path allows or the catching-up wheel reaches its slot, whichever is later.
  task automatic catch_up_case(int hold_slots, int offset, ref int late);
    longint link_slot;
    longint credit_edge;
    longint offer_edge;
    longint owed;
    longint reach;
    longint bound;
    longint accept [PORTS];
    longint now [PORTS];

    start(8, 1'b0);
    wait_ready();
    cycles(20);
    for (int port = 0; port < PORTS; port++)
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 0, 0)));
    wait_offers_taken();
    link_slot = slot_now;
    credit_edge = tick_of(link_slot + hold_slots);
    offer_edge = credit_edge + offset;
    for (int port = 0; port < PORTS; port++) begin
      accept[port] = offer_edge;
      now[port] = now_for_accept(offer_edge);
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 0, 1), offer_edge));
    end
    until_edge(credit_edge);
    owed = slot_now - (link_slot + LAG_MAX);
    for (int port = 0; port < PORTS; port++)
      sched_owed[port] += CREDIT_COUNT_MAX;
    wait_drained(3000);

    for (int port = 0; port < PORTS; port++) begin
      // the held queue leaves first, and the wheel then moves one slot a cycle
      reach = release_edge[port][0] + (now[port] - (link_slot + LAG_MAX)) + 1;
      bound = max2(accept[port] + EVENT_TO_RELEASE + ARBITRATION_SLACK, reach + TICK_TO_RELEASE) + 2;
      if (release_edge[port][1] < release_edge[port][0] || release_edge[port][1] > bound) begin
        late++;
        fail($sformatf("port %0d: link accepted at edge %0d for slot %0d left at edge %0d, held queue at %0d, %0d slots owed at the credit (edge %0d), latest edge %0d",
                       port, accept[port], now[port], release_edge[port][1], release_edge[port][0], owed, credit_edge, bound));
      end else if (trace) begin
        $display("catch-up port %0d: link at %0d left at %0d, held queue at %0d, latest %0d", port, accept[port],
                 release_edge[port][1], release_edge[port][0], bound);
      end
    end
  endtask

  task automatic test_catch_up();
    int late;
    int cases;
    start(8, 1'b0);
    write_rate_profile(1, 16, 0, 0, 0);
    map_queues(0, 255, 1);
    late = 0;
    cases = 0;
    for (int hold_slots = 18; hold_slots <= 34; hold_slots += 4)
      for (int offset = -24; offset <= hold_slots; offset++) begin
        catch_up_case(hold_slots, offset, late);
        cases++;
      end
    $display("catch-up: %0d links of %0d cases late", late, cases);
    expect_counters();
  endtask

  // Links a lap or more ahead made while the wheel catches up. The profile gives D = L with no
  // credit for the length, and every port holds queue 0 as in catch_up. In one cycle each port
  // is offered a link of a queue not linked since reset, with a length from P - 1 to 2P + 3, and
  // the cycle is swept across the moment the catching-up wheel passes the slot of acceptance.
  // The wheel has caught up long before the link's slot T comes due, so the link must leave at
  // t(T) + 7, or t(T) + 8 behind a link of its port that waited in the event buffer, as for any
  // queue alone in its slot. A link a wheel turn late leaves 128 slots after that.
  //
  // Port 0 issues its link at once and takes every length of the range in turn. The links of
  // ports 1 to 3 wait one to three edges in their buffers, and their lengths follow the offset,
  // so that the first pass of the link falls one or two buckets past the slot that the wheel
  // passes as the bucket is chosen, one lap or two laps ahead.
  task automatic catch_up_lapped_case(int hold_slots, int offset, int index, ref int late, ref int cases);
    longint link_slot;
    longint credit_edge;
    longint offer_edge;
    longint owed;
    longint tick;
    int     queue;
    int     length [PORTS];
    longint slot [PORTS];

    start(8, 1'b0);
    wait_ready();
    cycles(20);
    for (int port = 0; port < PORTS; port++)
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 0, 0)));
    wait_offers_taken();
    link_slot = slot_now;
    credit_edge = tick_of(link_slot + hold_slots);
    owed = hold_slots - LAG_MAX;
    offer_edge = credit_edge + owed + offset;
    queue = 1 + index % (QUEUES - 1);
    for (int port = 0; port < PORTS; port++) begin
      if (port == 0) begin
        length[port] = int'(lap) - 1 + (37 * index) % (int'(lap) + 5);
      end else begin
        length[port] = 2 * int'(lap) + 1 + offset + (index + port) % 3 - 1;
        if (length[port] > 2 * int'(lap) + 3 || index % 2 == 1 && length[port] - int'(lap) >= int'(lap) - 1)
          length[port] -= int'(lap);
      end
      slot[port] = now_for_accept(offer_edge) + length[port];
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, length[port], queue), offer_edge));
    end
    until_edge(credit_edge);
    for (int port = 0; port < PORTS; port++)
      sched_owed[port] += CREDIT_COUNT_MAX;
    wait_drained(4000);

    for (int port = 0; port < PORTS; port++) begin
      tick = tick_of(slot[port]);
      cases++;
      if (release_edge[port][queue] < tick + TICK_TO_RELEASE || release_edge[port][queue] > tick + TICK_TO_RELEASE_BOUND) begin
        late++;
        fail($sformatf("port %0d: queue %0d (length %0d) accepted at edge %0d for slot %0d left at edge %0d, tick at %0d, held queue at %0d, credit at %0d",
                       port, queue, length[port], offer_edge, slot[port], release_edge[port][queue], tick,
                       release_edge[port][0], credit_edge));
      end
    end
  endtask

  task automatic test_catch_up_lapped();
    int late;
    int cases;
    int index;
    start(8, 1'b0);
    write_rate_profile(1, 1 << 19, 0, 0, 0, 1 << 16, 0);
    map_queues(0, 255, 1);
    late = 0;
    cases = 0;
    index = 0;
    for (int hold_slots = 18; hold_slots <= 34; hold_slots += 4)
      for (int offset = -25; offset < 25; offset++)
        catch_up_lapped_case(hold_slots, offset, index++, late, cases);
    $display("catch-up beyond a lap: %0d links of %0d late", late, cases);
    expect_counters();
  endtask

  // --------------------------------------------------------------- workload
  // Each load starts from reset. Every port parks PARKED_QUEUES queues over one lap, so that
  // their lap passes come one every four cycles on the mean: two to every slot of the lap, or
  // bunched three to a slot in two slots of three. Each stays parked until the first of its
  // passes after the window, so that the releases after the window take one lap.
  //
  // The other 34 queues take one link with D = 0 every four cycles. It goes to the first free queue
  // from a cursor on, and the cursor moves past that queue. Where no queue is free, the link goes
  // to a linked queue and is dropped, so that every port takes one event every four cycles whatever
  // its release rate. That queue is either the first from the cursor on with no event in flight,
  // and the cursor moves past it too, or the next of a round of its own over the 34 queues, which
  // may have an event in flight. Note that the cursor follows the links, so the first rule aims
  // most such links at the queue that was linked first, and most of them meet its release and
  // link it anew.
  //
  // The wheels fall behind the time base over the first few thousand cycles, and the releases slow
  // down until the backlog holds steady. The run logs the rates of every part of 4,000 cycles and
  // takes each load's figures over the parts after the settling ones. The figure is the worst port
  // of the worst load.
  localparam int PARKED_QUEUES = 222;
  localparam int PARKED_FIRST_PASS = 3;
  localparam int WORKLOAD_QUEUES = QUEUES - PARKED_QUEUES;
  localparam int WORKLOAD_PART = 4000;
  localparam int WORKLOAD_SETTLE_PARTS = 1;
  localparam int WORKLOAD_PARTS = 7;
  localparam int WORKLOAD_LOADS = 3;

  typedef struct {
    string name;
    bit    bunched;
    bit    duplicates_in_turn;
  } workload_load_t;

  function automatic workload_load_t workload_load(int index);
    workload_load_t load;
    load.bunched = index == 2;
    load.duplicates_in_turn = index == 1;
    case (index)
      0: load.name = "paired passes, duplicates clear of events in flight";
      1: load.name = "paired passes, duplicates in turn";
      default: load.name = "bunched passes, duplicates clear of events in flight";
    endcase
    return load;
  endfunction

  bit     workload_running = 1'b0;
  int     workload_credit_least [PORTS];
  longint workload_linked_offers [PORTS];
  longint workload_busy_offers [PORTS];

  // Parked queue k of port p is accepted at edge first_edge + 4k + p, so that no two ports meet at
  // the lookup. Its departure is chosen against the slot that it sees, which puts its bucket at
  // slot k / 2 of the lap, or 3 (k / 6) + k % 6 / 3 when bunched.
  task automatic workload_park(bit bunched, longint parked_until);
    longint first_edge;
    longint accept_edge;
    longint base;
    longint target;
    longint departure;
    first_edge = edge_count + 8;
    base = now_for_accept(first_edge) + PARKED_FIRST_PASS;
    for (int queue = 0; queue < PARKED_QUEUES; queue++) begin
      target = base + (bunched ? 3 * (queue / 6) + queue % 6 / 3 : queue / 2);
      target += lap * ((parked_until - target + lap - 1) / lap);
      for (int port = 0; port < PORTS; port++) begin
        accept_edge = first_edge + 4 * queue + port;
        departure = target - now_for_accept(accept_edge);
        if (departure < lap || departure > horizon(slots) || departure > 16'hFFFF)
          fail($sformatf("test construction: parked queue %0d of port %0d has departure %0d", queue, port, departure));
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(departure), queue), accept_edge));
      end
    end
    wait_offers_taken();
  endtask

  task automatic workload_port(int port, bit duplicates_in_turn);
    int cursor;
    int turn;
    int queue;
    cursor = PARKED_QUEUES;
    turn = PARKED_QUEUES;
    workload_credit_least[port] = CREDIT_COUNT_MAX;
    workload_linked_offers[port] = 0;
    workload_busy_offers[port] = 0;
    while (workload_running) begin
      if (credit_lower[port] < workload_credit_least[port])
        workload_credit_least[port] = credit_lower[port];
      if (offers[port].size() < 2) begin
        queue = -1;
        for (int step = 0; step < WORKLOAD_QUEUES; step++) begin
          int candidate;
          candidate = PARKED_QUEUES + (cursor - PARKED_QUEUES + step) % WORKLOAD_QUEUES;
          if (queue_free(port, candidate)) begin
            queue = candidate;
            break;
          end
        end
        if (queue >= 0) begin
          cursor = PARKED_QUEUES + (queue + 1 - PARKED_QUEUES) % WORKLOAD_QUEUES;
        end else if (duplicates_in_turn) begin
          queue = turn;
          turn = PARKED_QUEUES + (turn + 1 - PARKED_QUEUES) % WORKLOAD_QUEUES;
        end else begin
          for (int step = 0; step < WORKLOAD_QUEUES && queue < 0; step++) begin
            int candidate;
            candidate = PARKED_QUEUES + (cursor - PARKED_QUEUES + step) % WORKLOAD_QUEUES;
            if (queue_state[port][candidate].linked && !queue_unresolved[port][candidate]
                && !queue_busy(port, candidate))
              queue = candidate;
          end
          if (queue >= 0)
            cursor = PARKED_QUEUES + (queue + 1 - PARKED_QUEUES) % WORKLOAD_QUEUES;
        end
        if (queue >= 0) begin
          if (!queue_free(port, queue)) begin
            workload_linked_offers[port]++;
            if (queue_busy(port, queue))
              workload_busy_offers[port]++;
          end
          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 0, queue)));
        end
      end
      @(cycle_done);
    end
  endtask

  // queue with an event in flight or offered
  function automatic bit queue_busy(int port, int queue);
    foreach (inflight[port][index])
      if (inflight[port][index].data[7:0] == queue)
        return 1'b1;
    foreach (offers[port][index])
      if (offers[port][index].data[7:0] == queue)
        return 1'b1;
    return 1'b0;
  endfunction

  // lap passes of the port's parked queues whose ticks fall in the window
  function automatic int passes_in_window(int port, longint window_start, longint window_end);
    int     count;
    longint pass;
    longint pass_edge;
    count = 0;
    foreach (pending[port][index]) begin
      if (!pending[port][index].parked)
        continue;
      for (pass = pending[port][index].first_pass; pass < pending[port][index].slot; pass += lap) begin
        pass_edge = tick_of(pass);
        if (pass_edge >= window_start && pass_edge < window_end)
          count++;
      end
    end
    return count;
  endfunction

  // one load from reset; the worst interval of its ports
  task automatic workload_run(workload_load_t load, output real worst, output int worst_port);
    longint window_start;
    longint window_end;
    longint part_start;
    longint parked_until;
    longint accepts_before [PORTS];
    longint drops_before [PORTS];
    longint releases_before [PORTS];
    longint part_drops [PORTS];
    longint part_releases [PORTS];
    longint part_accepts [PORTS];
    longint linked_before [PORTS];
    longint busy_before [PORTS];
    real    interval;

    start(8);
    write_rate_profile(1, 16, 0, 0, 0);
    map_queues(0, QUEUES - 1, 1);
    wait_ready();
    cycles(40);
    $display("workload %s: parked queues %0s, an event that finds no free queue goes to %0s", load.name,
             load.bunched ? "three to a slot in two slots of three" : "two to every slot",
             load.duplicates_in_turn ? "the next queue of its own round" : "the first linked queue with no event in flight");

    // parked queues, then the events with D = 0
    parked_until = slot_now + lap + 2 * PARKED_FIRST_PASS + 6 + WORKLOAD_PARTS * WORKLOAD_PART / 8;
    workload_park(load.bunched, parked_until);
    workload_running = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      automatic int index = port;
      fork
        workload_port(index, load.duplicates_in_turn);
      join_none
    end

    // rates of each part
    part_start = ((edge_count + 7) / 8) * 8;
    until_edge(part_start);
    window_start = part_start + WORKLOAD_SETTLE_PARTS * WORKLOAD_PART;
    window_end = part_start + WORKLOAD_PARTS * WORKLOAD_PART;
    for (int part = 0; part < WORKLOAD_PARTS; part++) begin
      for (int port = 0; port < PORTS; port++) begin
        part_accepts[port] = count_events[port];
        part_drops[port] = count_drops[port];
        part_releases[port] = count_releases[port];
        if (part == WORKLOAD_SETTLE_PARTS) begin
          accepts_before[port] = count_events[port];
          drops_before[port] = count_drops[port];
          releases_before[port] = count_releases[port];
          linked_before[port] = workload_linked_offers[port];
          busy_before[port] = workload_busy_offers[port];
          workload_credit_least[port] = CREDIT_COUNT_MAX;
        end
      end
      until_edge(part_start + WORKLOAD_PART);
      for (int port = 0; port < PORTS; port++) begin
        longint insertions;
        longint releases;
        insertions = count_events[port] - part_accepts[port] - (count_drops[port] - part_drops[port]);
        releases = count_releases[port] - part_releases[port];
        $display("workload %s: port %0d, cycles %0d to %0d, %0s: %0d insertions, %0d releases, intervals %.3f and %.3f, oldest due link %0d slots behind",
                 load.name, port, part * WORKLOAD_PART, (part + 1) * WORKLOAD_PART,
                 part < WORKLOAD_SETTLE_PARTS ? "settling" : "window", insertions, releases,
                 real'(WORKLOAD_PART) / real'(insertions), real'(WORKLOAD_PART) / real'(releases),
                 oldest_due(port) < 0 ? 0 : slot_now - oldest_due(port));
      end
      part_start += WORKLOAD_PART;
    end

    // the window after the settling parts
    worst = 0.0;
    worst_port = 0;
    for (int port = 0; port < PORTS; port++) begin
      longint accepts;
      longint insertions;
      longint releases;
      int     passes;
      real    release_interval;
      accepts = count_events[port] - accepts_before[port];
      insertions = accepts - (count_drops[port] - drops_before[port]);
      releases = count_releases[port] - releases_before[port];
      passes = passes_in_window(port, window_start, window_end);
      if (4 * passes < window_end - window_start)
        fail($sformatf("test construction: port %0d has %0d lap passes in the window", port, passes));
      if (workload_credit_least[port] < 1)
        fail($sformatf("test construction: port %0d ran out of release credit in the window", port));
      if (insertions == 0 || releases == 0) begin
        fail($sformatf("port %0d: no traffic in the window", port));
        continue;
      end
      interval = real'(window_end - window_start) / real'(accepts);
      if (interval != 4.0)
        fail($sformatf("port %0d: mean acceptance interval %.3f at full event rate", port, interval));
      interval = real'(window_end - window_start) / real'(insertions);
      release_interval = real'(window_end - window_start) / real'(releases);
      $display("workload %s: port %0d, %0d events, %0d of them offered to a queue that was not free, %0d of those with an event in flight",
               load.name, port, accepts, workload_linked_offers[port] - linked_before[port],
               workload_busy_offers[port] - busy_before[port]);
      $display("workload %s: port %0d, %0d insertions, %0d releases, %0d lap passes due in %0d cycles after %0d of settling, intervals %.3f and %.3f",
               load.name, port, insertions, releases, passes, window_end - window_start,
               WORKLOAD_SETTLE_PARTS * WORKLOAD_PART, interval, release_interval);
      if (interval > worst) begin
        worst = interval;
        worst_port = port;
      end
      if (release_interval > worst) begin
        worst = release_interval;
        worst_port = port;
      end
    end
    workload_running = 1'b0;
    $display("workload %s: worst port %0d, interval %.3f", load.name, worst_port, worst);
    wait_drained(20000);
    expect_counters();
  endtask

  task automatic test_workload();
    workload_load_t load;
    real            interval;
    int             port;
    real            worst;
    string          worst_load;
    int             worst_port;
    worst = 0.0;
    for (int index = 0; index < WORKLOAD_LOADS; index++) begin
      load = workload_load(index);
      workload_run(load, interval, port);
      if (interval > worst) begin
        worst = interval;
        worst_load = load.name;
        worst_port = port;
      end
    end
    $display("workload: worst load %s, port %0d", worst_load, worst_port);
    $display("FIGURE op_interval_cycles %.3f", worst);
  endtask

  // ------------------------------------------------------------------- laps
  logic [31:0] lap_words [0:1023];

  // While the scrub ages the queues left alone, the queues charged meanwhile must stay fresh.
  // Every queue left alone for 33,768 slots or more is charged 300 bytes past a full bucket and
  // linked 260 slots after the last charge, so that the scrub ages queue 90 in between. Queue 90
  // is kept for the check at the end of the run. The link length follows the time the charges
  // took, which puts each departure about 30 slots out and keeps few links pending.
  task automatic scrub_window_sweep();
    bit     chosen [PORTS][QUEUES];
    longint charge_start;
    longint link_length;
    write_rate_profile(2, 16, 0, 1 << 19, 0);
    for (int word = 0; word < 256; word++)
      write_map(word, {4{8'd2}});
    for (int port = 0; port < PORTS; port++)
      map_one(port, 90, 1);

    charge_start = slot_now;
    for (int queue = 0; queue < QUEUES; queue++)
      for (int port = 0; port < PORTS; port++) begin
        chosen[port][queue] = queue != 90 && find_pending(port, queue) < 0
                              && slot_now - queue_last_abs[port][queue] >= ELAPSED_CAP + 1000;
        if (chosen[port][queue])
          void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 32768 + 300, queue)));
      end
    wait_offers_taken();
    link_length = max2(16, slot_now - charge_start - 10);
    until_edge(edge_count + 260 * period_reg);

    for (int queue = 0; queue < QUEUES; queue++)
      for (int port = 0; port < PORTS; port++)
        if (chosen[port][queue])
          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(link_length), queue)));
    wait_near_drained(1000);
  endtask

  task automatic test_laps();
    string  file_name;
    int     count;
    int     port;
    int     queue;
    int     index;
    longint departure;
    int     grade;
    int     found;
    longint first_slot;
    longint cut_slot;
    int     probe_round;
    longint touched_slot;
    longint probe_slots [4] = '{32768 - 60, 32768 + 600, 44000, 54000};
    int     probe_gaps [4] = '{300, 40, 100, 140};
    int     probe_queues [4] = '{235, 232, 238, 241};
    longint accept_edge;
    bit     window_swept;

    start(8);
    file_name = $sformatf("tests/cases/laps_s%0d.hex", slots);
    $readmemh(file_name, lap_words);
    count = lap_words[0];
    if (count <= 0 || count > 100) begin
      fail($sformatf("no lap cases in %s", file_name));
      return;
    end
    for (int record = 0; record < count; record++) begin
      index = 1 + 8 * record;
      write_profile(16 + record, {lap_words[index + 2], lap_words[index + 1]},
                    {lap_words[index + 4], lap_words[index + 3]});
      map_one(lap_words[index][29:28], lap_words[index][7:0], 16 + record);
    end
    write_rate_profile(1, 16, 0, 0, 0);
    for (int other = 0; other < PORTS; other++)
      map_one(other, 100, 1);
    map_one(0, 101, 1);
    map_one(0, 102, 1);
    map_one(0, 103, 1);
    write_rate_profile(3, 0, 0, 0, 0);
    map_one(1, 103, 3);
    for (int word = 26; word < 32; word++)
      write_map(64 + word, {4{8'd1}});
    for (int other = 0; other < PORTS; other++)
      map_one(other, 90, 1);
    wait_ready();
    cycles(40);

    // queue state touched now, for the background ageing checks below
    for (int other = 0; other < PORTS; other++)
      void'(offer(other, event_word(TYPE_CHARGE, COLOR_GREEN, 1000, 90)));
    state_probes(20, 232);
    touched_slot = slot_now;

    // one case at a time, cross-checked with the model's departure
    for (int record = 0; record < count; record++) begin
      index = 1 + 8 * record;
      port = lap_words[index][29:28];
      queue = lap_words[index][7:0];
      departure = lap_words[index + 5];
      grade = lap_words[index + 6][23:16];
      void'(offer(port, lap_words[index][27:0]));
      wait_offers_taken();
      cycles(DUPLICATE_WINDOW + 1);
      found = find_pending(port, queue);
      if (found < 0 && departure > 2)
        fail($sformatf("lap case %0d: queue %0d not linked", record, queue));
      if (found >= 0 && (pending[port][found].departure != departure || pending[port][found].grade != grade))
        fail($sformatf("lap case %0d: bench departure %0d grade %0d, model %0d grade %0d", record,
                       pending[port][found].departure, pending[port][found].grade, departure, grade));
      cycles(24);
    end

    // a lapped queue comes back ahead of a later direct link into its slot
    release_log[0].delete();
    void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, lap + 20, 101)));
    wait_offers_taken();
    cycles(DUPLICATE_WINDOW + 1);
    first_slot = pending[0][find_pending(0, 101)].slot;
    until_edge(tick_of(first_slot - lap + 30) + 3);
    accept_edge = edge_count + 3;
    send_at(0, event_word(TYPE_LINK, COLOR_GREEN, int'(first_slot - now_for_accept(accept_edge)), 102), accept_edge);

    // two lapped queues keep the order of their previous pass
    void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, 2 * lap + 5, 103)));
    wait_offers_taken();
    cycles(DUPLICATE_WINDOW + 1);
    first_slot = pending[0][find_pending(0, 103)].slot;
    until_edge(tick_of(first_slot - 2 * lap + 1) + 3);
    accept_edge = edge_count + 3;
    send_at(0, event_word(TYPE_LINK, COLOR_GREEN, int'(first_slot - now_for_accept(accept_edge)), 100), accept_edge);

    wait_drained(600000);
    if (release_position(0, 101) < 0 || release_position(0, 102) < release_position(0, 101))
      fail("lapped queue 101 is not released ahead of queue 102 linked later into its slot");
    if (release_position(0, 103) < 0 || release_position(0, 100) < release_position(0, 103))
      fail("lapped queue 103 is not released ahead of queue 100 that joined it a lap later");

    // A link while the wheel is held, whose distance from the held slot reaches 256 laps, is cut
    // to 256 laps less one slot and leaves early.
    sched_hold[1] = 1'b1;
    for (int index = 0; index < 20; index++)
      void'(offer(1, event_word(TYPE_LINK, COLOR_GREEN, 3, 104 + index)));
    wait_offers_taken();
    until_edge(edge_count + 300 * period_reg);
    void'(offer(1, event_word(TYPE_LINK, COLOR_GREEN, 64, 103)));
    wait_offers_taken();
    cycles(DUPLICATE_WINDOW + 1);
    found = find_pending(1, 103);
    first_slot = found >= 0 ? pending[1][found].slot : 0;
    cut_slot = found >= 0 ? pending[1][found].due : 0;
    if (found < 0 || pending[1][found].departure != horizon(slots))
      fail("cut setup: queue 103 not linked at the horizon");
    sched_hold[1] = 1'b0;

    // Meanwhile probes of queue state run while the background ageing marks the queues touched
    // at the start, and then on those queues again, and the slot time reads as the bench counts it.
    probe_round = 0;
    while (find_pending(1, 103) >= 0 && slot_now < cut_slot - 4) begin
      if (!window_swept && slot_now >= touched_slot + 36000) begin
        scrub_window_sweep();
        window_swept = 1'b1;
      end
      if (probe_round < 4 && slot_now >= touched_slot + probe_slots[probe_round]) begin
        state_probes(probe_gaps[probe_round], probe_queues[probe_round]);
        reg_check(ADDR_SLOT_TIME);
        probe_round++;
      end
      cycles(64);
    end
    while (find_pending(1, 103) >= 0 && slot_now < first_slot + 8)
      cycles(1);
    if (slot_now < cut_slot || slot_now > cut_slot + LAG_MAX + 4 || slot_now > first_slot - 100)
      fail($sformatf("port 1: queue 103, linked at the horizon behind a held wheel, left at slot %0d, cut slot %0d",
                     slot_now, cut_slot));

    // A queue left alone for more than 65,536 slots refills as aged, though its slot time has
    // wrapped: queue 90, charged 1,000 bytes at the start, departs 100 slots out and not 1,098.
    until_edge(tick_of(queue_last_abs[0][90] + 65536 + 2));
    reg_check(ADDR_SLOT_TIME);
    for (int other = 0; other < PORTS; other++)
      void'(offer(other, event_word(TYPE_LINK, COLOR_GREEN, 100, 90)));
    wait_drained(4000);
    expect_counters();

    // queue state: aged flags of every flag group, with another idle position than the ageing
    // run's, so that the ageing run's idle queues are charged here;
    // the queues of the state probes go back to the profile of the other queues
    for (int other = 0; other < PORTS; other++)
      for (int word = 58; word < 64; word++)
        write_map(64 * other + word, {4{8'd2}});
    aged_phase("laps", 0, FLAG_GROUP - 1, -1, -1, FLAG_GROUPS);
  endtask

  // ------------------------------------------------------ queue state phases
  // The aged, linked and grade flags are kept in groups of 16 queues, each flag under its own
  // queue compare and each group under its own clock gate. These phases follow runs that leave
  // the flags in a known state: the aged flag phase comes after the ageing and the laps runs,
  // where queues have been left alone long enough for the scrub to age them, and the excess and
  // grade phases come after the shaping run. The choices are made in functions and the tasks
  // only wait.

  localparam int     FLAG_GROUP = 16;
  localparam int     FLAG_GROUPS = QUEUES / FLAG_GROUP;
  localparam longint AGED_PHASE_PREPARE = 2000;
  localparam longint AGED_PHASE_CHARGING = 160;
  localparam longint AGED_PHASE_SCRUB = 400;
  localparam longint AGED_PHASE_EARLIEST = 6000;
  localparam longint AGED_PHASE_DEPARTURE = 48;
  localparam int     AGED_PHASE_LINK_BYTES = 16;
  localparam int     PHASE_SPACING = 4;
  localparam int     QUEUE_STATE_FRAME = 100;
  localparam int     QUEUE_STATE_PROFILE = 5;
  localparam int     EXCESS_FIRST = 128;
  localparam int     EXCESS_QUEUES = 4;
  localparam longint GRADE_DELAY = 48;
  // The shaping run leaves links parked near the horizon, so its phases wait for the links due
  // within this many slots, as the shaping run does.
  localparam longint PHASE_NEAR = 1600;

  bit     phase_chosen [PORTS][QUEUES];
  int     phase_log_start [PORTS];
  int     phase_targets [PORTS];
  int     phase_groups [PORTS];
  int     phase_unshaped [PORTS];
  longint phase_link_edge [PORTS][QUEUES];
  int     phase_idle [PORTS][FLAG_GROUPS];

  function automatic bit phase_skipped(int queue, int skip_first, int skip_last);
    return queue >= skip_first && queue <= skip_last;
  endfunction

  // credit of one bucket in bytes that an event seeing the given slot time would find
  function automatic longint refilled_at(int port, int queue, bit excess_bucket, longint now_slot);
    qstate_t  state;
    outcome_t outcome;
    state = queue_state[port][queue];
    if (now_slot - queue_last_abs[port][queue] >= ELAPSED_CAP)
      state.aged = 1'b1;
    outcome = evaluate(state, profile_of(port, queue, 1'b0, 1'b0), TYPE_CHARGE,
                       excess_bucket ? COLOR_YELLOW : COLOR_COMMITTED, 0, int'(now_slot & 16'hFFFF), slots);
    return (excess_bucket ? outcome.state.excess : outcome.state.committed) >>> 4;
  endfunction

  // A queue whose last update lies behind the given slot by ELAPSED_CAP slots or more, and by
  // less than the wrap of the 16-bit slot time, is aged by the scrub when the scrub reaches it.
  function automatic bit scrub_ages(int port, int queue, longint from_slot, longint to_slot);
    longint last;
    last = queue_last_abs[port][queue];
    return from_slot - last >= ELAPSED_CAP && to_slot - last < 65536 - 64;
  endfunction

  // The idle position of every flag group, the skipped queues aside, takes a charge of no bytes,
  // so that the scrub ages it again in the window of the aged flag phase at the end of the run.
  function automatic void aged_phase_touch(int idle_position, int skip_first, int skip_last);
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        if (queue % FLAG_GROUP == idle_position && !phase_skipped(queue, skip_first, skip_last))
          void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 0, queue)));
  endfunction

  task automatic aged_phase_prepare(int idle_position, int skip_first, int skip_last);
    aged_phase_touch(idle_position, skip_first, skip_last);
    wait_offers_taken();
  endtask

  // the slot of the links: a full scrub pass after the charges and after the idle queues can age
  function automatic longint aged_phase_link_slot(int idle_position, int skip_first, int skip_last,
                                                  longint charge_slot);
    longint link_slot;
    longint ready_slot;
    link_slot = charge_slot + AGED_PHASE_CHARGING + AGED_PHASE_SCRUB;
    for (int port = 0; port < PORTS; port++)
      for (int idle = 0; idle < QUEUES; idle++) begin
        if (idle % FLAG_GROUP != idle_position)
          continue;
        ready_slot = queue_last_abs[port][idle] + ELAPSED_CAP + AGED_PHASE_SCRUB;
        if (ready_slot > link_slot && ready_slot <= charge_slot + AGED_PHASE_EARLIEST && queue_free(port, idle)
            && !phase_skipped(idle, skip_first, skip_last))
          link_slot = ready_slot;
      end
    return link_slot;
  endfunction

  // Every free queue of a group whose idle queue the scrub ages before the links is charged at
  // an edge of its own, so that its link, as many slots after link_slot as the charge is after
  // charge_slot, to the edge, departs AGED_PHASE_DEPARTURE slots out, well inside a lap. A
  // queue already too deep in deficit for that is left out. The lengths assume a committed
  // rate of one byte a slot.
  function automatic void aged_phase_charges(int idle_position, int avoid_position, int skip_first, int skip_last,
                                             longint charge_slot, longint link_slot);
    longint charge_edge;
    longint gap_slots;
    int     index;
    int     position;
    longint at_edge;
    longint length;
    charge_edge = tick_of(charge_slot) + 3;
    gap_slots = link_slot - charge_slot;
    for (int port = 0; port < PORTS; port++) begin
      phase_targets[port] = 0;
      phase_groups[port] = 0;
      phase_log_start[port] = release_log[port].size();
      for (int group = 0; group < FLAG_GROUPS; group++)
        phase_idle[port][group] = -1;
      // the idle queue of each group: the given position, else the first other one that the scrub
      // ages in the window, other than the avoided position
      for (int step = 0; step < QUEUES; step++) begin
        int queue;
        position = (step % FLAG_GROUP + idle_position) % FLAG_GROUP;
        queue = FLAG_GROUP * (step / FLAG_GROUP) + position;
        if (phase_idle[port][queue / FLAG_GROUP] >= 0 || position != idle_position && position == avoid_position)
          continue;
        if (queue_free(port, queue) && !phase_skipped(queue, skip_first, skip_last)
            && scrub_ages(port, queue, link_slot - AGED_PHASE_SCRUB, link_slot + AGED_PHASE_DEPARTURE)) begin
          phase_idle[port][queue / FLAG_GROUP] = position;
          phase_groups[port]++;
          if (position != idle_position)
            $display("aged flag phase: port %0d group %0d takes queue %0d as its idle queue", port, queue / FLAG_GROUP, queue);
        end
      end
      // one loop over all queues, which stays a loop in the compiled bench
      index = 0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        phase_chosen[port][queue] = phase_idle[port][queue / FLAG_GROUP] >= 0
                                    && queue % FLAG_GROUP != phase_idle[port][queue / FLAG_GROUP]
                                    && queue_free(port, queue) && !phase_skipped(queue, skip_first, skip_last);
        if (!phase_chosen[port][queue])
          continue;
        at_edge = charge_edge + PHASE_SPACING * index + port;
        length = refilled_at(port, queue, 1'b0, now_for_accept(at_edge)) + gap_slots + AGED_PHASE_DEPARTURE
                 - AGED_PHASE_LINK_BYTES;
        if (length < 0) begin
          phase_chosen[port][queue] = 1'b0;
          continue;
        end
        if (profile_of(port, queue, 1'b0, 1'b0).cir != 16 || length > 65535) begin
          fail($sformatf("test construction: port %0d queue %0d needs a charge of %0d bytes at a committed rate of %0d",
                         port, queue, length, profile_of(port, queue, 1'b0, 1'b0).cir));
          phase_chosen[port][queue] = 1'b0;
          continue;
        end
        void'(offer(port, event_word(TYPE_CHARGE, COLOR_COMMITTED, int'(length), queue), at_edge));
        phase_link_edge[port][queue] = at_edge + gap_slots * period_reg;
        phase_targets[port]++;
        index++;
      end
    end
  endfunction

  function automatic void aged_phase_links();
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        if (phase_chosen[port][queue])
          void'(offer(port, event_word(TYPE_LINK, COLOR_COMMITTED, AGED_PHASE_LINK_BYTES, queue),
                      phase_link_edge[port][queue]));
  endfunction

  // A charged queue that leaves in the first half of its departure refilled as if aged. Returns
  // whether charged queues are still to leave.
  function automatic bit aged_phase_watch();
    int queue;
    bit waiting;
    waiting = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      for (; phase_log_start[port] < release_log[port].size(); phase_log_start[port]++) begin
        queue = release_log[port][phase_log_start[port]];
        if (phase_chosen[port][queue] && edge_count < phase_link_edge[port][queue]
                                                      + AGED_PHASE_DEPARTURE * period_reg / 2)
          fail($sformatf("port %0d: queue %0d, charged while the scrub aged queue %0d of its group, refills as aged",
                         port, queue, FLAG_GROUP * (queue / FLAG_GROUP) + phase_idle[port][queue / FLAG_GROUP]));
        if (phase_chosen[port][queue])
          phase_chosen[port][queue] = 1'b0;
      end
      for (queue = 0; queue < QUEUES; queue++)
        waiting |= phase_chosen[port][queue];
    end
    return waiting;
  endfunction

  function automatic void aged_phase_report(string run_name, int idle_position, int least_groups);
    for (int port = 0; port < PORTS; port++) begin
      $display("aged flag phase after the %s run: port %0d, %0d queues in %0d groups, idle position %0d", run_name,
               port, phase_targets[port], phase_groups[port], idle_position);
      for (int group = 0; group < FLAG_GROUPS; group++)
        if (phase_idle[port][group] < 0)
          $display("aged flag phase after the %s run: port %0d group %0d left out, queue %0d last updated in slot %0d",
                   run_name, port, group, FLAG_GROUP * group + idle_position,
                   queue_last_abs[port][FLAG_GROUP * group + idle_position]);
      if (phase_groups[port] < least_groups)
        fail($sformatf("test construction: port %0d: the aged flag phase reaches %0d groups, planned %0d", port,
                       phase_groups[port], least_groups));
    end
  endfunction

  // Every queue of a group but the idle one is charged with a deficit that lasts past the link,
  // the scrub is given a full pass in which it ages the idle queue, and then every charged queue
  // is linked. Each must wait for its own refill: its aged flag, cleared by its charge, stays
  // clear while the scrub ages another queue of its group. Groups whose idle queue the scrub
  // does not age in that window, and queues in use, are left out and counted; a group whose
  // idle position is in use takes another idle queue, never the avoided position. Charges and
  // links are offered at fixed edges, four edges apart on each port.
  task automatic aged_phase(string run_name, int idle_position, int avoid_position, int skip_first, int skip_last,
                            int least_groups);
    longint charge_slot;
    longint link_slot;
    int     waited;
    if (!tick_known)
      fail("test construction: the aged flag phase needs a known tick schedule");
    charge_slot = slot_now + 2;
    link_slot = aged_phase_link_slot(idle_position, skip_first, skip_last, charge_slot);
    aged_phase_charges(idle_position, avoid_position, skip_first, skip_last, charge_slot, link_slot);
    wait_offers_taken();
    if (slot_now + AGED_PHASE_SCRUB > link_slot)
      fail($sformatf("test construction: charges taken at slot %0d leave the scrub no full pass before slot %0d",
                     slot_now, link_slot));
    aged_phase_links();
    waited = 0;
    while (aged_phase_watch() && waited < 40000) begin
      @(cycle_done);
      waited++;
    end
    wait_drained(8000);
    aged_phase_report(run_name, idle_position, least_groups);
    expect_counters();
  endtask

  // Both buckets of every free queue are filled before the excess and grade phases: a charge of
  // no bytes under a profile that refills 32,768 bytes a slot brings each bucket to its burst
  // of 100 bytes, whatever the shaping run left. Then that profile becomes the profile of the
  // phases, whose buckets hold 100 bytes and refill one byte a slot.
  function automatic void refresh_offers();
    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++)
        if (queue_free(port, queue) && find_pending(port, queue) < 0)
          void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 0, queue)));
  endfunction

  task automatic queue_state_refresh();
    write_rate_profile(QUEUE_STATE_PROFILE, 1 << 19, 1 << 19, 1600, 1600);
    for (int word = 0; word < 256; word++)
      write_map(word, {4{8'(QUEUE_STATE_PROFILE)}});
    cycles(40);
    refresh_offers();
    wait_offers_taken();
    cycles(DUPLICATE_WINDOW + 8);
    write_rate_profile(QUEUE_STATE_PROFILE, 16, 16, 1600, 1600);
    cycles(40);
  endtask

  // Excess write-back: a yellow frame empties the excess bucket, and a second yellow frame some
  // slots later must wait for the excess refill of those slots alone. Then a green frame
  // charged to the committed bucket leaves the excess bucket full for a yellow frame behind it.
  // Both buckets hold 100 bytes and refill one byte a slot.
  function automatic void excess_check_free();
    for (int port = 0; port < PORTS; port++)
      for (int queue = EXCESS_FIRST; queue < EXCESS_FIRST + EXCESS_QUEUES; queue++)
        if (!queue_free(port, queue) || find_pending(port, queue) >= 0)
          fail($sformatf("test construction: port %0d: queue %0d in use before the excess phase", port, queue));
  endfunction

  function automatic void excess_offers(int kind, int color, int queue);
    for (int port = 0; port < PORTS; port++)
      void'(offer(port, event_word(kind, color, QUEUE_STATE_FRAME, queue)));
  endfunction

  function automatic void excess_check_released();
    for (int port = 0; port < PORTS; port++)
      for (int queue = EXCESS_FIRST; queue < EXCESS_FIRST + EXCESS_QUEUES; queue++)
        if (release_position(port, queue) < 0)
          fail($sformatf("port %0d: queue %0d of the excess phase never released", port, queue));
  endfunction

  task automatic excess_writeback();
    int gaps [EXCESS_QUEUES] = '{2, 9, 37, 83};
    excess_check_free();
    for (int index = 0; index < EXCESS_QUEUES; index++) begin
      excess_offers(TYPE_LINK, COLOR_YELLOW, EXCESS_FIRST + index);
      wait_near_drained(PHASE_NEAR, 2000);
      until_edge(edge_count + gaps[index] * period_reg);
      excess_offers(TYPE_LINK, COLOR_YELLOW, EXCESS_FIRST + index);
      wait_near_drained(PHASE_NEAR, 20 * QUEUE_STATE_FRAME * period_reg);
    end
    excess_offers(TYPE_CHARGE, COLOR_GREEN, EXCESS_FIRST);
    excess_offers(TYPE_LINK, COLOR_GREEN, EXCESS_FIRST);
    excess_offers(TYPE_LINK, COLOR_YELLOW, EXCESS_FIRST + 1);
    wait_near_drained(PHASE_NEAR, 20 * QUEUE_STATE_FRAME * period_reg);
    excess_check_released();
    expect_counters();
  endtask

  // Grade flags: group by group, the queues of one half of the group are linked with a grade
  // that changes from block to block of four and from group to group, committed or excess,
  // departing GRADE_DELAY slots out, and the queues of the other half are linked unshaped and
  // leave at once. Before its own release each flag has seen departures of its group with
  // another grade, and departures of its position in the next groups with the other grade.
  // Queues in use, and queues whose bucket is more than GRADE_DELAY bytes in deficit, stay out
  // and are counted.
  function automatic void grade_offers(int half);
    bit     excess_bucket;
    longint length;
    for (int port = 0; port < PORTS; port++) begin
      phase_targets[port] = 0;
      phase_unshaped[port] = 0;
      // the queues of a group in order, its graded half first
      for (int step = 0; step < QUEUES; step++) begin
        int queue;
        queue = FLAG_GROUP * (step / FLAG_GROUP) + (step % FLAG_GROUP + (half == 1 ? FLAG_GROUP / 2 : 0)) % FLAG_GROUP;
        if (!queue_free(port, queue) || find_pending(port, queue) >= 0)
          continue;
        if (queue % FLAG_GROUP / (FLAG_GROUP / 2) != half) begin
          void'(offer(port, event_word(TYPE_LINK, COLOR_UNSHAPED, QUEUE_STATE_FRAME, queue)));
          phase_unshaped[port]++;
          continue;
        end
        excess_bucket = (queue / FLAG_GROUP + queue % FLAG_GROUP / 4) % 2 == 1;
        length = GRADE_DELAY + refilled_at(port, queue, excess_bucket, slot_now + 1);
        if (length < 0)
          continue;
        void'(offer(port, event_word(TYPE_LINK, excess_bucket ? COLOR_YELLOW : COLOR_COMMITTED, int'(length), queue)));
        phase_targets[port]++;
      end
    end
  endfunction

  function automatic void grade_report(int half);
    for (int port = 0; port < PORTS; port++) begin
      $display("grade flag phase, half %0d: port %0d, %0d links with a grade, %0d unshaped", half, port,
               phase_targets[port], phase_unshaped[port]);
      if (phase_targets[port] < QUEUES / 2 - 8)
        fail($sformatf("test construction: port %0d: %0d graded links in half %0d", port, phase_targets[port], half));
    end
  endfunction

  task automatic grade_phase();
    for (int half = 1; half >= 0; half--) begin
      grade_offers(half);
      wait_near_drained(PHASE_NEAR, 40000);
      grade_report(half);
      expect_counters();
    end
  endtask

  // ----------------------------------------------------------------- ageing
  // The aged flags are set in the background whatever the traffic. Ports 0 and 1 take one event
  // in every slot, timed so that the state table is busy at the first edge at which a tick lets
  // the background pass read it, four edges after the tick. Port 0's unshaped charge, accepted
  // one edge after the tick, reads there, and port 1's charge, accepted six edges before the
  // next tick, writes back there. At a slot period of 8 no third port can be timed like that.
  // Queues 64 to 79 of every port are charged 300 bytes past a full bucket before the load and
  // left alone for more than 65,536 slots, so a link of 100 bytes must leave at once, as aged,
  // and not some 400 slots later.
  localparam int AGEING_FIRST = 64;
  localparam int AGEING_QUEUES = 16;

  task automatic test_ageing();
    longint oldest;
    longint newest;
    longint load_start;
    longint load_end;
    longint tick_at;
    longint charged [PORTS][AGEING_QUEUES];
    int     index;

    start(8);
    write_rate_profile(1, 16, 0, 1 << 19, 0);
    map_queues(0, 127, 1);
    wait_ready();
    cycles(40);

    for (int queue = AGEING_FIRST; queue < AGEING_FIRST + AGEING_QUEUES; queue++)
      for (int port = 0; port < PORTS; port++)
        void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 32768 + 300, queue)));
    wait_offers_taken();
    cycles(DUPLICATE_WINDOW + 1);
    oldest = queue_last_abs[0][AGEING_FIRST];
    newest = oldest;
    for (int queue = 0; queue < AGEING_QUEUES; queue++)
      for (int port = 0; port < PORTS; port++) begin
        charged[port][queue] = queue_last_abs[port][AGEING_FIRST + queue];
        oldest = min2(oldest, charged[port][queue]);
        newest = max2(newest, charged[port][queue]);
      end

    // queue state: the idle position of each flag group is touched once in the quiet slots
    map_queues(128, 255, 1);
    until_edge(tick_of(oldest + AGED_PHASE_PREPARE));
    aged_phase_prepare(FLAG_GROUP - 1, AGEING_FIRST, AGEING_FIRST + AGEING_QUEUES - 1);

    // quiet until the first of them can age, then the load, whose last slots carry the links
    load_start = oldest + ELAPSED_CAP - 4;
    load_end = newest + 2 * ELAPSED_CAP + 1 + AGEING_QUEUES;
    for (longint slot = load_start; slot < load_end; slot++) begin
      tick_at = tick_of(slot);
      until_edge(tick_at - 4);
      index = int'(slot - (load_end - AGEING_QUEUES));
      if (index < 0) begin
        void'(offer(0, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 64, 0), tick_at + 1));
        void'(offer(1, event_word(TYPE_CHARGE, COLOR_GREEN, 0, 1), tick_at + 2));
      end else begin
        for (int port = 0; port < PORTS; port++)
          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 100, AGEING_FIRST + index), tick_at + 1 + port));
      end
    end
    wait_offers_taken();
    cycles(EVENT_TO_RELEASE + PROGRESS_BOUND);
    for (int queue = 0; queue < AGEING_QUEUES; queue++)
      for (int port = 0; port < PORTS; port++)
        if (release_position(port, AGEING_FIRST + queue) < 0)
          fail($sformatf("port %0d: queue %0d, charged at slot %0d and left alone under load, does not refill as aged",
                         port, AGEING_FIRST + queue, charged[port][queue]));
    wait_drained(8000);
    expect_counters();

    // queue state: aged flags of every flag group but that of the queues above
    aged_phase("ageing", FLAG_GROUP - 1, -1, AGEING_FIRST, AGEING_FIRST + AGEING_QUEUES - 1, FLAG_GROUPS - 1);
  endtask

  // ----------------------------------------------------------- credit stall
  typedef struct {
    int port;
    int events;
    int low;
    int high;
    int lapped_percent;
  } links_request_t;

  links_request_t links_requests [$];

  // random link events, served in one place
  event links_requested;

  initial begin
    links_request_t request;
    forever begin
      while (links_requests.size() == 0)
        @(links_requested);
      request = links_requests.pop_front();
      serve_links(request.port, request.events, request.low, request.high, request.lapped_percent);
    end
  end

  function automatic void random_links(int port, int events, int low, int high, int lapped_percent);
    links_request_t request;
    request.port = port;
    request.events = events;
    request.low = low;
    request.high = high;
    request.lapped_percent = lapped_percent;
    links_requests.push_back(request);
    -> links_requested;
  endfunction

  function automatic void serve_links(int port, int events, int low, int high, int lapped_percent);
    int queue;
    int departure;
    for (int index = 0; index < events; index++) begin
      queue = -1;
      for (int attempt = 0; attempt < 200 && queue < 0; attempt++) begin
        int candidate;
        candidate = $urandom_range(0, 127);
        if (queue_free(port, candidate))
          queue = candidate;
      end
      if (queue < 0)
        continue;
      departure = $urandom_range(low, high);
      if ($urandom_range(0, 99) < lapped_percent)
        departure = int'(lap) * $urandom_range(1, 2) + $urandom_range(0, int'(lap) - 1);
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, departure, queue)));
    end
  endfunction

  task automatic test_credit_stall();
    longint stall_start;
    start(8);
    write_rate_profile(1, 16, 0, 0, 0);
    map_queues(0, 127, 1);
    wait_ready();
    cycles(40);

    // normal traffic
    for (int port = 0; port < PORTS; port++)
      random_links(port, 20, 1, 60, 20);
    cycles(600);

    // the scheduler keeps every credit for longer than a wheel turn
    for (int port = 0; port < PORTS; port++)
      sched_hold[port] = 1'b1;
    stall_start = edge_count;
    for (int port = 0; port < PORTS; port++)
      random_links(port, 25, 0, 40, 20);
    cycles(400);
    for (int port = 0; port < PORTS; port++) begin
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(lap) - 1, 120)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(lap), 121)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(lap) + 1, 122)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 2 * int'(lap) + 3, 123)));
    end
    cycles(1000);
    for (int port = 0; port < PORTS; port++)
      random_links(port, 10, 0, int'(lap) - 1, 0);
    while (edge_count < stall_start + slots * period_reg + 1200)
      cycles(1);
    for (int port = 0; port < PORTS; port++)
      if (credit_upper[port] != 0)
        fail($sformatf("port %0d: credits left after the stall", port));

    // credits come back, and bursts on every port meet the wheel while it catches up
    for (int port = 0; port < PORTS; port++)
      sched_hold[port] = 1'b0;
    for (int round = 0; round < 25; round++) begin
      if (round % 2 == 1)
        table_read_aside(round);
      cycles(round % 13);
      burst_offers(3 + round % 2);
      cycles(20 - round % 13);
    end
    random_traffic(800);
    cycles(1500);
    for (int port = 0; port < PORTS; port++)
      random_links(port, 12, 2, 80, 0);
    wait_drained(30000);
    expect_counters();

    // Bursts of three events on all four ports at once wait in the buffers and at the shared
    // lookup, with ticks, and the wheel's turn from its last bucket to its first, close by.
    // Bursts of random length on all ports at random times wait longer at the lookup, also
    // across the wheel's turn from its last bucket to its first.
    random_traffic(6000);
    random_traffic(3000, 0);
    for (int round = 0; round < 8; round++) begin
      until_edge(tick_of(slot_now + slots - slot_now % slots) - 48);
      random_traffic(96, round % PORTS);
    end
    wait_drained(30000);

    // A table access while they wait holds them longer.
    for (int round = 0; round < 64; round++) begin
      longint tick_slot;
      longint burst_edge;
      tick_slot = slot_now + 3;
      if (round % 4 == 3)
        tick_slot += slots - 1 - (slot_now + 2) % slots + round % 3;
      burst_edge = tick_of(tick_slot) - 1 - round % 12;
      until_edge(burst_edge - 1 - (5 * round) % 17);
      table_read_aside(round);
      until_edge(burst_edge);
      burst_offers(3 + round % 2);
      cycles(16);
    end
    wait_drained(30000);
    expect_counters();
  endtask

  // Short bursts at random times on every port, and now and then a table read. The quiet port
  // gets rare bursts of three for far slots, so its wheel has nothing due while they wait.
  task automatic random_traffic(int span, int quiet_port = -1);
    for (int cycle = 0; cycle < span; cycle++) begin
      for (int port = 0; port < PORTS; port++)
        if (port == quiet_port ? offers[port].size() == 0 && $urandom_range(0, 99) < 4
                               : offers[port].size() == 0 && $urandom_range(0, 99) < 18)
          burst_offers_port(port, port == quiet_port ? 3 : $urandom_range(1, 4), port == quiet_port ? 40 : 0);
      if ($urandom_range(0, 79) == 0)
        table_read_aside(cycle);
      @(cycle_done);
    end
  endtask

  // a table read in the background, which holds the event pipeline for a cycle
  task automatic table_read_aside(int index);
    fork
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'(index % 2), 8'(index)});
    join_none
  endtask

  // back-to-back offers, each for a free queue due within a few slots of the given distance
  function automatic void burst_offers_port(int port, int count, int distance = 0);
    int queue;
    for (int index = 0; index < count; index++) begin
      queue = -1;
      for (int attempt = 0; attempt < 200 && queue < 0; attempt++) begin
        int candidate;
        candidate = $urandom_range(0, 127);
        if (queue_free(port, candidate))
          queue = candidate;
      end
      if (queue >= 0)
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, distance + $urandom_range(0, 8), queue)));
    end
  endfunction

  function automatic void burst_offers(int count);
    for (int port = 0; port < PORTS; port++)
      burst_offers_port(port, count);
  endfunction

  // ------------------------------------------------------------- collisions
  task automatic race_release(int port, int queue, int offset);
    longint accept_edge;
    longint release_edge;
    int     found;
    accept_edge = edge_count + 2;
    send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 12, queue), accept_edge);
    cycles(DUPLICATE_WINDOW + 1);
    found = find_pending(port, queue);
    if (found < 0) begin
      fail("race setup: queue not linked");
      return;
    end
    release_edge = tick_of(pending[port][found].slot) + TICK_TO_RELEASE;
    send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 5, queue), release_edge + offset);
    wait_drained(2000);
    void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 3, queue)));
    wait_drained(2000);
  endtask

  task automatic profile_race();
    fork
      begin
        for (int index = 0; index < 24; index++)
          void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, 80, 128 + index)));
      end
      begin
        reg_write(ADDR_TABLE_DATA, profile_low_word(32, 0, 640)[31:0]);
        reg_write(ADDR_TABLE_DATA + 4, profile_low_word(32, 0, 640)[63:32]);
        reg_write(ADDR_TABLE_DATA + 8, profile_high_word(32768, 0, 0)[31:0]);
        reg_write(ADDR_TABLE_DATA + 12, profile_high_word(32768, 0, 0)[63:32]);
        cycles(20);
        reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b1, 8'd4});
      end
    join
  endtask

  task automatic map_race();
    fork
      begin
        for (int index = 0; index < 16; index++)
          void'(offer(1, event_word(TYPE_LINK, COLOR_GREEN, 20, 128 + (index % 4) + 4 * (index / 4))));
      end
      begin
        cycles(12);
        write_map(64 * 1 + 33, 32'h01010101);
      end
    join
  endtask

  task automatic test_collisions();
    longint target;
    longint bucket_slot;
    longint accept_edge;
    longint releases;
    int     queue;
    int     found;
    int     checks;

    for (int port = 0; port < PORTS; port++)
      sched_grant_on_ready[port] = port != 0;
    start(16, 1'b1);
    sched_grant_on_ready[0] = 1'b0;
    write_rate_profile(1, 16, 0, 0, 0);
    write_rate_profile(2, 1 << 19, 0, (1 << 22) - 1, 0);
    write_rate_profile(4, 256, 0, 0, 0);
    write_rate_profile(5, 0, 1 << 19, 0, (1 << 22) - 1);
    map_queues(0, 63, 1);
    map_queues(64, 127, 2);
    map_queues(128, 191, 4);
    map_one(0, 72, 5);
    map_one(3, 72, 5);
    wait_ready();
    cycles(40);

    // credit count saturates at 15
    sched_auto[0] = 1'b0;
    sched_owed[0] = 20;
    cycles(60);
    for (int index = 0; index < 17; index++)
      void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, 64, 64 + index)));
    wait_offers_taken();
    cycles(400);
    if (count_releases[0] != 15)
      fail($sformatf("port 0: %0d releases on 15 credits after 20 pulses", count_releases[0]));
    sched_owed[0] = 1;
    cycles(40);
    if (count_releases[0] != 16)
      fail($sformatf("port 0: %0d releases after one more credit", count_releases[0]));
    sched_auto[0] = 1'b1;
    sched_owed[0] = 14;
    wait_drained(2000);
    sched_owed[0] = 1;
    cycles(40);

    // a credit and a release in one cycle leave a full count full
    sched_auto[0] = 1'b0;
    sched_owed[0] = 20;
    cycles(60);
    if (credit_lower[0] != CREDIT_COUNT_MAX)
      fail("test construction: port 0 credit count is not full");
    releases = count_releases[0];
    send_at(0, event_word(TYPE_LINK, COLOR_GREEN, 3, 8), edge_count + 3);
    cycles(DUPLICATE_WINDOW + 1);
    found = find_pending(0, 8);
    if (found < 0) begin
      fail("credit setup: queue not linked");
    end else begin
      target = tick_of(pending[0][found].due) + TICK_TO_RELEASE;
      sched_pulse_edges[0].push_back(target);
      until_edge(target + 2);
      if (release_position(0, 8) < 0)
        fail("port 0: queue 8 not released at its slot with a full count");
    end
    for (int index = 0; index < 16; index++)
      void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, 1, 10 + index)));
    wait_offers_taken();
    cycles(100);
    if (count_releases[0] - releases != 16)
      fail($sformatf("port 0: %0d releases on a full count and one credit sent with a release",
                     count_releases[0] - releases));

    // a release that waits for credit leaves at most 10 edges after its credit
    checks = credit_checks[0];
    for (int index = 0; index < 6; index++) begin
      sched_owed[0] = 1;
      cycles(20);
      void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, 2, 30 + index)));
      cycles(30 + 13 * index);
    end
    if (credit_checks[0] - checks < 5)
      fail($sformatf("test construction: %0d credits met a waiting release", credit_checks[0] - checks));
    sched_auto[0] = 1'b1;
    sched_owed[0] = CREDIT_COUNT_MAX;
    wait_drained(2000);

    // A link whose slot the wheel has reached is due in the wheel's slot. Three links wait for the
    // slot of tick t. A link for the slot before, whose bucket is chosen before t, goes ahead of
    // them, and one whose bucket is chosen after t joins behind them.
    queue = 40;
    for (int round = 0; round < 8; round++) begin
      int port;
      longint tick_slot;
      port = round % 3;
      tick_slot = slot_now + 4;
      target = tick_of(tick_slot);
      for (int index = 0; index < 3; index++) begin
        accept_edge = target - 34 + 4 * index;
        send_at(port, event_word(TYPE_LINK, COLOR_GREEN, int'(tick_slot - now_for_accept(accept_edge)), queue + index),
                accept_edge);
      end
      accept_edge = target - 10 + round % 4;
      send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 0, queue + 3), accept_edge);
      send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 0, queue + 4), accept_edge + 4);
      wait_drained(2000);
      if (release_position(port, queue + 3) > release_position(port, queue)
          || release_position(port, queue + 4) < release_position(port, queue + 2))
        fail($sformatf("port %0d: links around the tick at edge %0d left in the order %0d %0d %0d %0d %0d", port,
                       target, release_position(port, queue), release_position(port, queue + 1),
                       release_position(port, queue + 2), release_position(port, queue + 3),
                       release_position(port, queue + 4)));
      queue = queue == 55 ? 40 : queue + 5;
    end

    // two events for one queue four edges apart
    accept_edge = edge_count + 4;
    void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, 10, 1), accept_edge));
    void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, 20, 1), accept_edge + 4));
    void'(offer(1, event_word(TYPE_CHARGE, COLOR_GREEN, 50, 2), accept_edge));
    void'(offer(1, event_word(TYPE_LINK, COLOR_GREEN, 10, 2), accept_edge + 4));
    void'(offer(2, event_word(TYPE_LINK, COLOR_COMMITTED, 30, 3), accept_edge));
    void'(offer(2, event_word(TYPE_CHARGE, COLOR_YELLOW, 30, 3), accept_edge + 4));
    until_edge(accept_edge + 60);
    void'(offer(2, event_word(TYPE_LINK, COLOR_GREEN, 30, 3)));
    void'(offer(3, event_word(TYPE_LINK, COLOR_UNSHAPED, 3000, 4)));
    wait_drained(3000);

    // charges back to back, each seeing the one before in flight, run both credits to their floor
    for (int port = 0; port < PORTS; port += 3) begin
      for (int index = 0; index < 24; index++)
        void'(offer(port, event_word(TYPE_CHARGE, COLOR_COMMITTED, 65535, 70)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_COMMITTED, 1000, 70)));
      wait_drained(3000);
      for (int index = 0; index < 24; index++)
        void'(offer(port, event_word(index % 5 ? TYPE_CHARGE : TYPE_LINK, COLOR_YELLOW, 65535, 72)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_YELLOW, 1000, 72)));
      wait_drained(3000);
    end

    // release against a new link of the same queue around the duplicate window
    for (int port = 0; port < PORTS; port++)
      for (int offset = -12; offset <= -4; offset++)
        race_release(port, 22 + offset, offset);

    // Insertion into a bucket while it is released, one and two queues already in it. In every
    // other round the new queue is the bucket's last one plus 128, whose profile takes 16 bytes
    // a slot, so that the two differ in one bit only.
    queue = 20;
    for (int index = 0; index < 4 * 14 * 2 * 2; index++) begin
      int offset;
      int depth;
      int port;
      int newcomer;
      offset = (index / 4) % 14 - 12;
      depth = 1 + index % 2;
      port = index / 56;
      accept_edge = edge_count + 2;
      send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 6, queue), accept_edge);
      if (depth == 2)
        send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 6, queue + 1), accept_edge + 4);
      cycles(DUPLICATE_WINDOW + 1);
      found = find_pending(port, queue);
      if (found < 0) begin
        fail("bucket setup: queue not linked");
        continue;
      end
      bucket_slot = pending[port][found].slot;
      target = tick_of(bucket_slot) + offset;
      until_edge(target - 2);
      newcomer = (index / 2) % 2 ? queue + depth - 1 + 128 : queue + 2;
      send_at(port, event_word(TYPE_LINK, COLOR_GREEN, (newcomer >= 128 ? 16 : 1) * int'(bucket_slot - now_for_accept(target)),
                               newcomer), target);
      wait_drained(2000);
      queue = queue + 3 > 60 ? 20 : queue + 3;
    end

    // queues linked into a due bucket that still holds waiting queues
    sched_hold[2] = 1'b1;
    cycles(40);
    for (int index = 0; index < 18; index++)
      void'(offer(2, event_word(TYPE_LINK, COLOR_GREEN, 64, 64 + index)));
    wait_offers_taken();
    cycles(200);
    sched_hold[2] = 1'b0;
    wait_drained(3000);

    // reserved event types
    for (int port = 0; port < PORTS; port++) begin
      void'(offer(port, event_word(2, COLOR_GREEN, 64, 5)));
      void'(offer(port, event_word(3, COLOR_YELLOW, 64, 6)));
    end
    wait_drained(1000);

    // a profile written while events use it: whole old or whole new entry
    profile_race();
    wait_drained(4000);
    for (int index = 0; index < 8; index++)
      void'(offer(0, event_word(TYPE_LINK, COLOR_GREEN, 80, 160 + index)));

    // a map word rewritten while events use it
    map_race();
    wait_drained(4000);
    expect_counters();
    delayed_duplicates();
  endtask

  // A link held in the buffer is a duplicate when its queue leaves more than eight edges after
  // the acceptance, also if the release lands while the link waits, and the queue is free again
  // after that release. On every queue of every port a link with D = 0 is followed, 9 to 11
  // edges before its release, by an unshaped charge of the next queue and a second link, which
  // the charge and a charge of the next port hold back for three edges. A third link after the
  // release must link again.
  task automatic delayed_duplicates();
    longint accept_edge;
    int     gap;
    for (int word = 0; word < 256; word++)
      write_map(word, {4{8'd2}});

    for (int port = 0; port < PORTS; port++)
      for (int queue = 0; queue < QUEUES; queue++) begin
        gap = 9 + queue % 3;
        accept_edge = edge_count + 4;
        send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 12, queue), accept_edge);
        accept_edge += EVENT_TO_RELEASE - gap;
        void'(offer(port, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 12, (queue + 1) % QUEUES), accept_edge - 2));
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 12, queue), accept_edge));
        contend(port, accept_edge + 2, 1);
        wait_drained(200);
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 12, queue)));
        wait_drained(200);
      end
    expect_counters();
  endtask

  // ----------------------------------------------------------------- order
  // A link with D = 0 that waits long in the event buffer still leaves ahead of the queues due
  // in the next slot. The probed port takes three events, at x - 1, x + 1 and x + 8, and the
  // other ports take one event each at x + 3 and x + 10. They come due together and win three
  // turns ahead of the probed port twice, so the second and third events wait five edges each,
  // and six when a table read takes one more turn. The third leaves the buffer at x + 14. Eight witness queues are due in the slots around
  // the tick that the pattern is swept across.
  int order_witness = 0;
  int order_link = 64;

  function automatic int next_order_link(int port);
    for (int attempt = 0; attempt < 64; attempt++) begin
      order_link = order_link == 127 ? 64 : order_link + 1;
      if (queue_free(port, order_link))
        return order_link;
    end
    return -1;
  endfunction

  task automatic order_pattern(int port, int phase, int table_offset, bit link_ahead);
    longint first_slot;
    longint accept_edge;
    longint x;
    int     target;
    int     found;
    int     witness;
    longint due;

    first_slot = slot_now + 7;
    accept_edge = edge_count + 2;
    for (int index = 0; index < 8; index++) begin
      send_at(port, event_word(TYPE_LINK, COLOR_GREEN, int'(first_slot + index - now_for_accept(accept_edge)),
                               order_witness), accept_edge);
      order_witness = (order_witness + 1) % 64;
      accept_edge += 4;
    end

    x = tick_of(first_slot + 1) - phase;
    void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 64, 130), x - 1));
    if (link_ahead)
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 64, next_order_link(port)), x + 1));
    else
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 64, 131), x + 1));
    target = next_order_link(port);
    void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 64, target), x + 8));
    for (int other = 0; other < PORTS; other++) begin
      if (other == port)
        continue;
      void'(offer(other, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 64, 200), x + 3));
      void'(offer(other, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 64, 201), x + 10));
    end
    if (table_offset >= 0) begin
      fork
        automatic longint table_edge = x + table_offset;
        begin
          until_edge(table_edge);
          reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b1, 8'd2});
        end
      join_none
    end

    until_edge(x + 8 + DUPLICATE_WINDOW + 1);
    found = find_pending(port, target);
    if (found < 0) begin
      fail($sformatf("order pattern: port %0d queue %0d not linked", port, target));
      wait_drained(3000);
      return;
    end
    due = pending[port][found].due;
    witness = -1;
    for (int index = 0; index < pending[port].size(); index++)
      if (pending[port][index].due == due + 1)
        witness = pending[port][index].queue;
    wait_drained(3000);
    if (witness >= 0 && release_position(port, witness) < release_position(port, target))
      fail($sformatf("order pattern: port %0d queue %0d due %0d left after queue %0d due %0d", port, target, due,
                     witness, due + 1));
  endtask

  task automatic test_order();
    start(8, 1'b1);
    write_rate_profile(1, 16, 0, 0, 0);
    write_rate_profile(2, 1 << 19, 0, (1 << 22) - 1, 0);
    map_queues(0, 63, 1);
    map_queues(64, 255, 2);
    wait_ready();
    cycles(40);

    for (int link_ahead = 0; link_ahead < 2; link_ahead++)
      for (int table_offset = -1; table_offset < 24; table_offset++)
        for (int phase = 0; phase < 16; phase++)
          order_pattern((phase + table_offset + 1) % PORTS, phase, table_offset, link_ahead);
    expect_counters();
  endtask

  // A link A with D = 0 that waits long in the event buffer, behind a link with D = 2 and no credit
  // for its length, must still leave ahead of a queue B due one slot later. B is linked with D = 1
  // early in slot s - 1. From 24 to 11 edges before the tick of s, the probed port is offered back
  // to back two unshaped charges, the link with D = 2 and A, so that A is taken on both sides of
  // t(s) - 7. It is due in s - 1 when taken at t(s) - 7 or earlier.
  //
  // The other ports take unshaped charges back to back and the APB master reads map entries back
  // to back, so the probed port waits at the shared lookup. The other ports pause after each case
  // and start again at an edge swept from 4 before the pattern to 16 into it, so that their first
  // events meet the probed port's at the lookup at every step of the pattern.
  bit     order_wait_running = 1'b0;
  int     order_wait_port = 0;
  longint order_wait_resume = 0;

  task automatic order_wait_traffic();
    while (order_wait_running) begin
      for (int port = 0; port < PORTS; port++)
        if (port != order_wait_port && offers[port].size() < 2 && edge_count >= order_wait_resume)
          void'(offer(port, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 64, 200 + port)));
      @(cycle_done);
    end
  endtask

  task automatic order_wait_reads();
    int index;
    index = 0;
    while (order_wait_running) begin
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b0, 8'(index)});
      index = (index + 1) % 256;
    end
  endtask

  task automatic order_wait_case(int port, int lead, int traffic_start, int index, ref int wrong, ref int cases,
                                 ref int longest);
    longint slot;
    longint since;
    longint first_edge;
    longint due_a;
    longint due_b;
    longint accept_a;
    int     queue_a;
    int     queue_b;
    int     queue_held;
    int     waited;
    int     wait_a;

    queue_a = 100 + index % 50;
    queue_b = 150 + index % 50;
    queue_held = 50 + index % 50;
    if (!queue_free(port, queue_a) || !queue_free(port, queue_b) || !queue_free(port, queue_held)) begin
      fail($sformatf("test construction: port %0d queues %0d, %0d or %0d still linked", port, queue_a, queue_b,
                     queue_held));
      return;
    end
    slot = slot_now + 2;
    if (tick_of(slot - 1) + 2 <= edge_count + 2)
      slot++;
    since = edge_count;
    first_edge = tick_of(slot) - lead;
    order_wait_resume = first_edge + traffic_start;
    void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 1, queue_b), tick_of(slot - 1) + 2));
    void'(offer(port, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 64, 130), first_edge));
    void'(offer(port, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 64, 131)));
    void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 2, queue_held)));
    void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 0, queue_a)));

    due_a = -1;
    due_b = -1;
    accept_a = -1;
    wait_a = -1;
    waited = 0;
    while (release_edge[port][queue_a] <= since || release_edge[port][queue_b] <= since
           || release_edge[port][queue_held] <= since) begin
      if (due_a < 0 && find_pending(port, queue_a) >= 0) begin
        due_a = pending[port][find_pending(port, queue_a)].due;
        accept_a = pending[port][find_pending(port, queue_a)].e_acc;
        foreach (buffered[port][item])
          if (buffered[port][item].accept == accept_a)
            wait_a = int'(buffered[port][item].left - accept_a - 1);
      end
      if (due_b < 0 && find_pending(port, queue_b) >= 0)
        due_b = pending[port][find_pending(port, queue_b)].due;
      @(cycle_done);
      if (++waited > 2000) begin
        fail($sformatf("order wait: port %0d queues %0d and %0d not released", port, queue_a, queue_b));
        return;
      end
    end
    if (due_b != slot)
      fail($sformatf("test construction: port %0d queue %0d due in %0d, not %0d", port, queue_b, due_b, slot));
    if (trace)
      $display("order wait port %0d: others from %0d, pattern from t(s) - %0d, A at t(s) %0d waited %0d due %0d left at %0d, B left at %0d",
               port, traffic_start, lead, accept_a - tick_of(slot), wait_a, due_a, release_edge[port][queue_a],
               release_edge[port][queue_b]);
    if (due_a < 0 || due_a >= due_b)
      return;
    cases++;
    longest = wait_a > longest ? wait_a : longest;
    if (release_edge[port][queue_a] > release_edge[port][queue_b]) begin
      wrong++;
      fail($sformatf("order wait: port %0d queue %0d accepted at edge %0d (due %0d) left at edge %0d after queue %0d (due %0d) at edge %0d, tick of %0d at %0d",
                     port, queue_a, accept_a, due_a, release_edge[port][queue_a], queue_b, due_b,
                     release_edge[port][queue_b], slot, tick_of(slot)));
    end
  endtask

  task automatic test_order_wait();
    int wrong;
    int cases;
    int index;
    int port_cases;
    int longest;
    start(SLOT_PERIOD_RESET);
    write_rate_profile(1, 1 << 19, 0, 0, 0, 1 << 16, 0);
    map_queues(0, QUEUES - 1, 1);
    wait_ready();
    cycles(40);

    wrong = 0;
    cases = 0;
    index = 0;
    longest = -1;
    order_wait_running = 1'b1;
    fork
      order_wait_traffic();
      order_wait_reads();
    join_none
    for (int port = 0; port < PORTS; port++) begin
      order_wait_port = port;
      port_cases = cases;
      while (offers[port].size() > 0)
        @(cycle_done);
      cycles(16);
      for (int traffic_start = -4; traffic_start <= 16; traffic_start++)
        for (int lead = 24; lead >= 11; lead--)
          order_wait_case(port, lead, traffic_start, index++, wrong, cases, longest);
      if (cases == port_cases)
        fail($sformatf("test construction: port %0d never took A ahead of B's slot", port));
    end
    order_wait_running = 1'b0;
    if (longest < 6)
      fail($sformatf("test construction: A waited at most %0d edges, never the 6 of a buffered link's choice", longest));
    wait_drained(4000);
    $display("order wait: %0d of %0d cases with A due ahead of B out of order", wrong, cases);
    $display("order wait: A waited up to %0d edges in the event buffer", longest);
    expect_counters();
  endtask

  // --------------------------------------------------------------- shaping
  // departure that a link would get if it were accepted now, or -1 for a charge
  function automatic longint predicted_departure(int port, logic [27:0] data);
    qstate_t  state;
    outcome_t outcome;
    int       queue;
    queue = data[7:0];
    state = queue_state[port][queue];
    if (slot_now + 1 - queue_last_abs[port][queue] >= ELAPSED_CAP)
      state.aged = 1'b1;
    outcome = evaluate(state, profile_of(port, queue, 1'b0, 1'b0), data[27:26], data[25:24], data[23:8],
                       int'((slot_now + 1) & 16'hFFFF), slots);
    return outcome.links ? outcome.departure : -1;
  endfunction

  // wait until every link due within the given number of slots has left
  task automatic wait_near_drained(longint horizon_slots, int limit_cycles = 60000);
    int  waited;
    bit  busy;
    waited = 0;
    wait_offers_taken(limit_cycles);
    do begin
      busy = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        busy |= inflight[port].size() > 0;
        for (int index = 0; index < pending[port].size(); index++)
          busy |= pending[port][index].due <= slot_now + horizon_slots;
      end
      @(cycle_done);
      if (++waited > limit_cycles) begin
        fail("links due soon are not released");
        busy = 1'b0;
      end
    end while (busy);
    cycles(8);
  endtask

  task automatic shaping_extremes();
    longint rates [8] = '{1, 3, 16, 255, 4096, 65535, 500000, 1048575};
    longint bursts [5] = '{0, 1, 16000, 1 << 21, (1 << 22) - 1};
    int     lengths [7] = '{0, 1, 64, 1500, 9000, 65535, 0};
    longint cir;
    longint eir;
    longint inverses [2];
    logic [27:0] data;
    longint departure;
    int     queue;
    int     port;

    for (int index = 0; index < 16; index++) begin
      cir = rates[$urandom_range(0, 7)];
      eir = index % 5 == 0 ? 0 : rates[$urandom_range(0, 7)];
      inverses[0] = ((64'sd1 << 20) + cir - 1) / cir;
      inverses[1] = eir == 0 ? longint'($urandom_range(0, (1 << 21) - 1)) : ((64'sd1 << 20) + eir - 1) / eir;
      case (index % 4)
        1: inverses[0] = $urandom_range(0, (1 << 21) - 1);
        2: inverses[1] = index % 8 == 2 ? 0 : (1 << 21) - 1;
        default: ;
      endcase
      write_rate_profile(48 + index, cir, eir, bursts[$urandom_range(0, 4)], bursts[$urandom_range(0, 4)],
                         inverses[0], inverses[1]);
    end
    for (port = 0; port < PORTS; port++)
      for (int word = 16; word < 58; word += word == 31 ? 17 : 1)
        write_map(64 * port + word, {8'(48 + $urandom_range(0, 15)), 8'(48 + $urandom_range(0, 15)),
                                     8'(48 + $urandom_range(0, 15)), 8'(48 + $urandom_range(0, 15))});

    // mostly port 0, whose partition is also checked on its own
    for (int index = 0; index < 600; index++) begin
      port = index % 3 == 0 ? $urandom_range(1, 3) : 0;
      queue = $urandom_range(0, 1) ? 64 + $urandom_range(0, 63) : 192 + $urandom_range(0, 39);
      lengths[6] = $urandom_range(0, 65535);
      data = event_word($urandom_range(0, 9) < 5 ? TYPE_LINK : ($urandom_range(0, 19) == 0 ? 3 : TYPE_CHARGE),
                        $urandom_range(0, 3), lengths[$urandom_range(0, 6)], queue);
      if (queue_unresolved[port][queue] || !queue_free(port, queue) && $urandom_range(0, 3) != 0)
        continue;
      departure = predicted_departure(port, data);
      if (departure > 1500 && !(departure == horizon(slots) && $urandom_range(0, 15) == 0))
        data[27:26] = TYPE_CHARGE;
      void'(offer(port, data, -1, 0, $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0));
      cycles($urandom_range(1, 12));
    end
    wait_near_drained(1600);
  endtask

  // every queue of every port leaves with each grade but the clamped one, at once and after a lap
  task automatic queue_sweep();
    int colors [5] = '{COLOR_GREEN, COLOR_YELLOW, COLOR_UNSHAPED, COLOR_GREEN, COLOR_YELLOW};
    write_rate_profile(15, 1 << 19, 1 << 19, (1 << 22) - 1, (1 << 22) - 1);
    write_rate_profile(13, 16, 16, 0, 0);
    for (int word = 0; word < 256; word++)
      write_map(word, {4{8'd15}});
    wait_ready();
    cycles(40);
    foreach (colors[round]) begin
      if (round == 3)
        for (int word = 0; word < 256; word++)
          write_map(word, {4{8'd13}});
      for (int queue = 0; queue < QUEUES; queue++)
        for (int port = 0; port < PORTS; port++)
          void'(offer(port, event_word(TYPE_LINK, colors[round], round < 3 ? 64 : int'(lap) + 2 + queue % 3,
                                       (queue + 64 * port) % QUEUES)));
      wait_drained(20000);
    end
  endtask

  // Straight after reset every queue is charged 4 bytes past a full bucket of 32,768 bytes and
  // linked at once, so it waits for the refill only if its own charge cleared its aged flag. A
  // second link right behind is a duplicate. Queues are taken in pairs so that queues two apart
  // never fall between each other's charge and link.
  task automatic aged_flag_sweep();
    int queue;
    write_rate_profile(2, 16, 0, 1 << 19, 0);
    for (int word = 0; word < 256; word++)
      write_map(word, {4{8'd2}});
    wait_ready();
    cycles(40);

    for (int pair = 0; pair < 128; pair++) begin
      queue = 4 * (pair / 2) + 2 * (pair % 2);
      for (int port = 0; port < PORTS; port++) begin
        void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 32768 + 4, queue)));
        void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 32768 + 4, queue + 1)));
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 16, queue)));
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 16, queue + 1)));
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 16, queue)));
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 16, queue + 1)));
      end
    end
    wait_drained(20000);
    expect_counters();
  endtask

  // Two queues are charged deep. Two slots later each meets, back to back, events that must
  // leave its state alone (unshaped, reserved, duplicate) followed by ones that use it. After a
  // gap a link on each departs by the refill over the gap. Queues 232 to 255 of every port
  // take part.
  task automatic state_probes(int gap_slots, int first_queue);
    write_rate_profile(14, 1600, 0, 0, 0);
    for (int port = 0; port < PORTS; port++)
      for (int word = 58; word < 64; word++)
        write_map(64 * port + word, {4{8'd14}});
    for (int port = 0; port < PORTS; port++) begin
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 8000, first_queue)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_UNSHAPED, 300, first_queue + 1)));
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_COMMITTED, 3000 + 1000 * port, first_queue + 1)));
    end
    wait_offers_taken();
    until_edge(edge_count + 2 * period_reg);
    for (int port = 0; port < PORTS; port++) begin
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 500, first_queue)));
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_YELLOW, 100, first_queue)));
      void'(offer(port, event_word(2, COLOR_GREEN, 2000, first_queue)));
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_YELLOW, 50, first_queue)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 100, first_queue + 1)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 1000, first_queue + 1)));
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_COMMITTED, 200, first_queue + 1)));
    end
    wait_offers_taken();
    until_edge(edge_count + gap_slots * period_reg);
    for (int port = 0; port < PORTS; port++) begin
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 1000, first_queue)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 900, first_queue + 1)));
    end
    wait_offers_taken();
  endtask

  task automatic test_shaping();
    int queue;
    int kind;
    int color;
    int length;
    longint rates_c [4] = '{160, 800, 2560, 8000};
    longint rates_e [4] = '{160, 640, 1600, 4000};
    longint bursts [3] = '{0, 16000, 64000};

    start(8);
    aged_flag_sweep();
    queue_sweep();
    for (int index = 0; index < 16; index++) begin
      longint cir;
      longint eir;
      cir = rates_c[$urandom_range(0, 3)];
      eir = rates_e[$urandom_range(0, 3)];
      write_rate_profile(32 + index, cir, eir, bursts[$urandom_range(0, 2)], bursts[$urandom_range(0, 2)],
                         ((64'sd1 << 20) + cir - 1) / cir + $urandom_range(0, 1),
                         ((64'sd1 << 20) + eir - 1) / eir);
    end
    for (int port = 0; port < PORTS; port++)
      for (int word = 0; word < 16; word++)
        write_map(64 * port + word, {8'(32 + $urandom_range(0, 15)), 8'(32 + $urandom_range(0, 15)),
                                     8'(32 + $urandom_range(0, 15)), 8'(32 + $urandom_range(0, 15))});
    wait_ready();
    cycles(40);

    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 40; index++) begin
          queue = $urandom_range(0, 63);
          kind = $urandom_range(0, 99) < 75 ? TYPE_LINK : ($urandom_range(0, 9) < 8 ? TYPE_CHARGE : 2);
          color = $urandom_range(0, 9) < 5 ? COLOR_GREEN : $urandom_range(1, 3);
          length = $urandom_range(0, 9) == 0 ? 9000 : $urandom_range(40, 1600);
          if (kind == TYPE_LINK && !queue_free(port, queue)) begin
            int found;
            found = find_pending(port, queue);
            if (found < 0 || earliest(pending[port][found]) < edge_count + 40 || earliest(pending[port][found]) < 0
                || color == COLOR_UNSHAPED)
              continue;
          end
          if (queue_unresolved[port][queue])
            continue;
          void'(offer(port, event_word(kind, color, length, queue)));
          cycles($urandom_range(4, 20));
        end
        wait_offers_taken();
        cycles(300);
      end
    end
    wait_drained(40000);
    expect_counters();
    shaping_extremes();
    expect_counters();
    for (int gap = 1; gap <= 7; gap++)
      state_probes(gap * gap, 232 + 3 * gap);
    wait_near_drained(1600);
    expect_counters();

    // queue state: excess write-back and the grade flags of every flag group
    queue_state_refresh();
    excess_writeback();
    grade_phase();
  endtask

  // -------------------------------------------------------------- registers
  task automatic test_registers();
    logic [31:0] value;
    bit error;

    // reset values
    start(SLOT_PERIOD_RESET);
    reg_check(ADDR_ID);
    reg_check(ADDR_SLOT_PERIOD);
    reg_check(ADDR_SLOT_TIME);
    reg_read(ADDR_STATUS, value, error);
    if (value !== 32'd0)
      fail($sformatf("STATUS reads 0x%08h right after reset", value));
    reg_check(ADDR_TABLE_CTRL);
    for (int index = 0; index < 4; index++)
      reg_check(ADDR_TABLE_DATA + 4 * index);
    expect_counters();

    // read-only and unmapped addresses
    reg_write(ADDR_ID, 32'h12345678);
    reg_write(ADDR_SLOT_TIME, 32'hFFFF);
    reg_write(ADDR_STATUS, 32'hF);
    reg_write(ADDR_EVENT_COUNT + 8, 32'h55);
    reg_write(ADDR_DROP_COUNT + 12, 32'h55);
    reg_write(12'h024, 32'h1);
    reg_write(12'h080, 32'h1);
    reg_check(12'h024);
    reg_check(12'h03C);
    reg_check(12'h080);
    reg_check(12'hFFC);
    reg_check(ADDR_ID);
    expect_counters();

    // byte strobes, address bits 1:0 and the period floor
    reg_write(ADDR_SLOT_PERIOD, 32'hAABB1234, 4'b0001);
    reg_check(ADDR_SLOT_PERIOD);
    reg_write(ADDR_SLOT_PERIOD, 32'h00000200, 4'b0010);
    reg_check(ADDR_SLOT_PERIOD);
    reg_write(ADDR_SLOT_PERIOD | 12'h003, 32'h00000030, 4'b0011);
    reg_check(ADDR_SLOT_PERIOD | 12'h001);
    for (int period = 0; period <= 9; period++) begin
      reg_write(ADDR_SLOT_PERIOD, period);
      reg_check(ADDR_SLOT_PERIOD);
    end
    reg_write(ADDR_SLOT_PERIOD, 32'hFFFF0003);
    reg_check(ADDR_SLOT_PERIOD);
    reg_write(ADDR_SLOT_PERIOD, 32'h0000FFFF);
    reg_check(ADDR_SLOT_PERIOD);
    reg_write(ADDR_SLOT_PERIOD, 32);
    for (int index = 0; index < 4; index++) begin
      reg_write(ADDR_TABLE_DATA + 4 * index, 32'hFFFFFFFF);
      reg_write(ADDR_TABLE_DATA + 4 * index, 32'h5A00C300 + index, 4'b1 << index);
      reg_check(ADDR_TABLE_DATA + 4 * index);
    end
    reg_write(ADDR_TABLE_CTRL, 32'hFFFC_FEFF & ~32'h00030000);
    reg_check(ADDR_TABLE_CTRL);

    // table writes and reads back
    wait_ready();
    write_profile(7, 64'hC123_4567_89AB_CDEF, 64'h8765_4321_0FED_CBA9);
    write_profile(8, 64'h0000_0000_0000_0001, 64'hFFFF_FFFF_FFFF_FFFF);
    write_map(5, 32'hDEAD_BEEF);
    write_map(200, 32'h0102_0304);
    for (int index = 0; index < 4; index++)
      reg_write(ADDR_TABLE_DATA + 4 * index, 32'h0);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b1, 8'd7});
    reg_check(ADDR_TABLE_CTRL);
    for (int index = 0; index < 4; index++)
      reg_check(ADDR_TABLE_DATA + 4 * index);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b1, 8'd8});
    for (int index = 0; index < 4; index++)
      reg_check(ADDR_TABLE_DATA + 4 * index);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b0, 8'd5});
    reg_check(ADDR_TABLE_DATA);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b0, 8'd200});
    reg_check(ADDR_TABLE_DATA);
    reg_write(ADDR_TABLE_CTRL, {13'd0, 3'b010, 7'd0, 1'b1, 8'd7}, 4'b0011);
    reg_check(ADDR_TABLE_CTRL);
    for (int index = 0; index < 4; index++)
      reg_write(ADDR_TABLE_DATA + 4 * index, 32'h600D_0000 + index);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd3, 7'd0, 1'b1, 8'd7});
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd0, 7'd0, 1'b0, 8'd5});
    for (int index = 0; index < 4; index++)
      reg_check(ADDR_TABLE_DATA + 4 * index);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b1, 8'd7});
    for (int index = 0; index < 4; index++)
      reg_check(ADDR_TABLE_DATA + 4 * index);

    // status and a running slot time
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SLOT_TIME);
    cycles(300);
    reg_check(ADDR_SLOT_TIME);

    // counters follow traffic
    write_rate_profile(1, 16, 0, 0, 0);
    write_rate_profile(3, 0, 0, 0, 0);
    map_queues(0, 7, 1);
    map_one(2, 9, 3);
    for (int port = 0; port < PORTS; port++) begin
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 2, 1)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 2, 1)));
      void'(offer(port, event_word(3, COLOR_GREEN, 2, 2)));
    end
    void'(offer(2, event_word(TYPE_LINK, COLOR_GREEN, 2, 9)));
    wait_offers_taken();
    cycles(200);
    expect_counters();

    // accesses while the core is in reset end with pslverr and do nothing
    @(cycle_done);
    assert_core_reset();
    reg_write(ADDR_SLOT_PERIOD, 100);
    reg_write(ADDR_TABLE_DATA, 32'h1234);
    reg_read(ADDR_ID, value, error);
    reg_read(ADDR_SLOT_PERIOD, value, error);
    @(cycle_done);
    rst_n = 1'b1;
    wait_core_active();
    cycles(4);
    reg_check(ADDR_SLOT_PERIOD);
    reg_check(ADDR_TABLE_DATA);
    expect_counters();
  endtask

  // ----------------------------------------------------------------- resets
  task automatic traffic_burst(int events);
    for (int port = 0; port < PORTS; port++)
      random_links(port, events, 0, 40, 15);
  endtask

  // an access in the first cycle after rst_n ends
  task automatic read_while_core_starts();
    logic [31:0] value;
    bit error;
    fork
      begin
        reg_read(ADDR_SLOT_PERIOD, value, error);
        if (!error && value !== 32'd64)
          fail($sformatf("SLOT_PERIOD reads %0d after core reset", value));
      end
      begin
        wait_core_active();
      end
    join
  endtask

  task automatic apb_reset_during_read();
    logic [31:0] value;
    bit error;
    fork
      begin
        reg_read(ADDR_ID, value, error);
      end
      begin
        repeat (2) @(posedge pclk);
        #4;
        apb_abandon = 1'b1;
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        repeat (3) @(posedge pclk);
        #2;
        presetn = 1'b1;
        apb_abandon = 1'b0;
      end
    join
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    longint charge_slot;

    start(8);
    write_rate_profile(1, 16, 0, 0, 0);
    write_rate_profile(2, 0, 16, 0, 0);
    map_queues(0, 127, 1);
    for (int port = 0; port < PORTS; port++)
      map_one(port, 121, 2);
    wait_ready();

    // Queue state does not survive a core reset: queues charged deep just before it are fresh
    // and aged again a few slots after it, at a later slot time.
    for (int port = 0; port < PORTS; port++) begin
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 65535, 120)));
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_YELLOW, 65535, 121)));
    end
    wait_offers_taken();
    charge_slot = slot_now;
    cycles(DUPLICATE_WINDOW + 2);
    pulse_resets(1'b1, 1'b0);
    wait_core_active();
    set_period(8);
    wait_ready();
    while (slot_now < charge_slot + 3)
      cycles(8);
    for (int port = 0; port < PORTS; port++) begin
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 1, 120)));
      void'(offer(port, event_word(TYPE_LINK, COLOR_YELLOW, 1, 121)));
    end
    wait_drained(2000);
    cycles(40);

    // core reset alone in mid-traffic, credits pulsed while it is held
    traffic_burst(30);
    cycles(300);
    @(cycle_done);
    assert_core_reset();
    for (int port = 0; port < PORTS; port++) begin
      offers[port].delete();
      sched_owed[port] = 3;
      sched_grant_on_ready[port] = 1'b0;
    end
    repeat (3) @(cycle_done);
    for (int port = 0; port < PORTS; port++)
      sched_owed[port] = 0;
    rst_n = 1'b1;
    for (int port = 0; port < PORTS; port++)
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 3, 7)));
    read_while_core_starts();
    set_period(8);
    reg_check(ADDR_STATUS);
    expect_counters();
    wait_ready();

    // no credit survives the reset: the new links wait for the scheduler
    cycles(150);
    for (int port = 0; port < PORTS; port++) begin
      if (count_releases[port] != 0)
        fail($sformatf("port %0d: released before any credit after reset", port));
      sched_grant_on_ready[port] = 1'b1;
      sched_owed[port] = CREDIT_COUNT_MAX;
    end
    cycles(60);
    traffic_burst(20);
    cycles(600);

    // APB reset alone in mid-traffic: shaping goes on
    traffic_burst(20);
    cycles(100);
    apb_reset_during_read();
    reg_check(ADDR_SLOT_PERIOD);
    reg_check(ADDR_TABLE_DATA);
    cycles(400);

    // psel is ignored while presetn is 0
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = ADDR_SLOT_PERIOD;
    pwdata = 32'd77;
    pstrb = 4'hF;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    repeat (3) @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    presetn = 1'b1;
    reg_check(ADDR_SLOT_PERIOD);
    wait_drained(20000);
    expect_counters();

    // both resets at their minimum lengths, with an access right after
    traffic_burst(20);
    cycles(200);
    pulse_resets(1'b1, 1'b1);
    reg_read(ADDR_SLOT_PERIOD, value, error);
    if (!error && value !== 32'd64)
      fail($sformatf("SLOT_PERIOD reads %0d after both resets", value));
    wait_core_active();
    set_period(8);
    expect_counters();
    wait_ready();
    cycles(40);

    // the tables survive: the same queues shape as before
    traffic_burst(20);
    wait_drained(20000);
    expect_counters();

    // Core resets in heavy traffic, some in the cycle after a release has left: nothing leaves
    // and nothing is taken while the core is in reset, and every port starts afresh.
    for (int round = 0; round < 12; round++) begin
      traffic_burst(10 + round);
      cycles(40 + (37 * round) % 150);
      if (round % 2 == 0)
        reset_after_release(round / 2 % PORTS);
      else
        assert_core_reset();
      for (int port = 0; port < PORTS; port++)
        offers[port].delete();
      repeat (3 + round % 3) @(negedge clk);
      rst_n = 1'b1;
      wait_core_active();
      set_period(8);
      wait_ready();
      cycles(20);
    end
    traffic_burst(20);
    wait_drained(20000);
    expect_counters();
    reset_in_drain();
    reset_between_edges();
  endtask

  // A core reset in the middle of a bucket's drain leaves nothing of it behind. Six queues due
  // in bucket 100 are cut off after the first has left port 0, and the first queue linked into
  // bucket 100 after the reset must leave alone. Queues 0 to 127 refill 1 byte a slot from an
  // empty bucket after reset, so a link of L bytes departs L slots out.
  task automatic reset_in_drain();
    longint due_slot;
    longint accept_edge;

    pulse_resets(1'b1, 1'b0);
    wait_core_active();
    set_period(8);
    wait_ready();
    while ((slot_now + 60) % slots != 100)
      @(cycle_done);
    due_slot = slot_now + 60;
    for (int index = 0; index < 6; index++) begin
      accept_edge = edge_count + 4 + 4 * index;
      for (int port = 0; port < PORTS; port++)
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(due_slot - now_for_accept(accept_edge + port)), 10 + index),
                    accept_edge + port));
    end
    until_edge(tick_of(due_slot) - 2);
    reset_after_release(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_core_active();
    set_period(8);
    wait_ready();

    while ((slot_now + 50) % slots != 100)
      @(cycle_done);
    due_slot = slot_now + 50;
    accept_edge = edge_count + 4;
    for (int port = 0; port < PORTS; port++)
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(due_slot - now_for_accept(accept_edge)), 20),
                  accept_edge));
    wait_drained(2000);
    expect_counters();
  endtask

  // assert rst_n right after a release of the port has left, or after a while without one
  task automatic reset_after_release(int port);
    int waited;
    waited = 0;
    while (last_release[port] != edge_count && waited < 400) begin
      @(cycle_done);
      waited++;
    end
    assert_core_reset();
  endtask

  // Core resets asserted between edges, at points across the clock period, each with a release
  // due at the next edge and an event offered there on every port. Then queues wait in the
  // wheel's last group of buckets when rst_n falls, and more resets fall in every cycle of the
  // state clear that follows while events wait at every port.
  task automatic reset_between_edges();
    real    fractions [6] = '{0.05, 0.25, 0.47, 0.55, 0.75, 0.95};
    longint slot;
    longint release_edge;
    longint accept_edge;

    foreach (fractions[round]) begin
      slot = slot_now + 6;
      accept_edge = edge_count + 3;
      for (int port = 0; port < PORTS; port++)
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(slot - now_for_accept(accept_edge + port)), 30 + round),
                    accept_edge + port));
      release_edge = tick_of(slot) + TICK_TO_RELEASE;
      until_edge(release_edge - 2);
      for (int port = 0; port < PORTS; port++)
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 5, 40 + round), -1, 0, 1));
      @(posedge clk);
      #(fractions[round] * period_ns);
      if (edge_count != release_edge - 1)
        fail("test construction: reset not placed before a release");
      assert_core_reset();
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      wait_core_active();
      set_period(8);
      wait_ready();
      cycles(20);
    end

    // queues wait in buckets 116 to 122 when rst_n falls
    while (slot_now % slots != 60)
      @(cycle_done);
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 4; index++)
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 56 + 2 * index, 50 + index)));
    wait_offers_taken();
    cycles(DUPLICATE_WINDOW + 8);
    @(posedge clk);
    #(2.3);
    assert_core_reset();
    for (int clear_cycle = 0; clear_cycle < 258; clear_cycle++) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      if (clear_cycle == 0)
        for (int port = 0; port < PORTS; port++)
          for (int index = 0; index < 3; index++)
            void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 3 + index, 60 + index)));
      repeat (clear_cycle + 1) @(negedge clk);
      #(1.1);
      assert_core_reset();
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_core_active();
    set_period(8);
    wait_ready();
    wait_offers_taken();

    // the same buckets again
    while (slot_now % slots != 60)
      @(cycle_done);
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 4; index++)
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 56 + 2 * index, 70 + index)));
    wait_drained(4000);
    expect_counters();
  endtask

  // -------------------------------------------------------- APB reset sweep
  // one reset at a given point of the next access, if that access is still under way
  task automatic interrupt_access(bit core, int cycle_index, real offset_ns, output bit fired);
    fired = 1'b0;
    @(posedge psel);
    repeat (cycle_index) @(posedge pclk);
    #(offset_ns);
    if (!apb_busy)
      return;
    fired = 1'b1;
    if (core) begin
      assert_core_reset();
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      apb_abandon = 1'b1;
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      repeat (3) @(posedge pclk);
      #2;
      presetn = 1'b1;
      apb_abandon = 1'b0;
    end
  endtask

  // a table write cut by either reset leaves the whole old or the whole new entry
  task automatic sweep_table_write(bit core, bit profile, int cycle_index);
    logic [63:0] old_low;
    logic [63:0] old_high;
    logic [63:0] new_low;
    logic [63:0] new_high;
    int          index;
    bit          reset_fired;

    index = 32 + 2 * cycle_index + int'(core);
    old_low = {$urandom, $urandom};
    old_high = {$urandom, $urandom};
    new_low = ~old_low;
    new_high = {old_high[31:0], old_high[63:32]};
    if (profile)
      write_profile(index, old_low, old_high);
    else
      write_map(index, old_low[31:0]);
    for (int word = 0; word < (profile ? 4 : 1); word++)
      reg_write(ADDR_TABLE_DATA + 4 * word, word < 2 ? new_low[32 * word +: 32] : new_high[32 * (word - 2) +: 32]);
    fork
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, profile, 8'(index)});
      interrupt_access(core, cycle_index, 3.7 + 2.3 * (cycle_index % 5), reset_fired);
    join
    if (core && reset_fired) begin
      wait_core_active();
      cycles(3);
    end
    table_check();
    if (!reset_fired && (profile ? !profile_known[index] || profile_low[index] !== new_low : map_table[index] !== new_low[31:0]))
      fail($sformatf("undisturbed table write in sweep cycle %0d not modelled", cycle_index));
  endtask

  task automatic sweep_access(bit write, bit core, int cycle_index, real offset_ns, logic [15:0] new_value);
    logic [31:0] value;
    logic [31:0] old_value;
    bit error;
    bit completed;
    bit reset_fired;

    old_value = 32'(period_reg);
    fork
      raw_access(write, ADDR_SLOT_PERIOD, {16'd0, new_value}, value, error, completed);
      interrupt_access(core, cycle_index, offset_ns, reset_fired);
    join

    if (core && reset_fired && completed && !error)
      fail($sformatf("access with rst_n falling in pclk cycle %0d ends without pslverr", cycle_index));
    if (!core && reset_fired && completed)
      fail($sformatf("access with presetn falling in pclk cycle %0d is not abandoned", cycle_index));
    if (!reset_fired && (!completed || error))
      fail($sformatf("undisturbed access in sweep cycle %0d fails", cycle_index));

    // the whole write, or none of it
    if (!reset_fired && write) begin
      period_reg = new_value < SLOT_PERIOD_MIN ? SLOT_PERIOD_MIN : new_value;
      tick_known = 1'b0;
    end

    // an access in the first cycle after the reset ends
    if (!core && reset_fired)
      raw_access(1'b0, ADDR_SLOT_PERIOD, 32'd0, value, error, completed);
    else
      reg_read(ADDR_SLOT_PERIOD, value, error);
    if (core && reset_fired) begin
      if (!error && value !== 32'd64)
        fail($sformatf("SLOT_PERIOD reads 0x%08h after rst_n in cycle %0d", value, cycle_index));
      wait_core_active();
      cycles(3);
      reg_check(ADDR_SLOT_PERIOD);
    end
    if (!core && reset_fired) begin
      if (error)
        fail("read after presetn ends with pslverr");
      if (write && value !== old_value && value !== {16'd0, new_value})
        fail($sformatf("SLOT_PERIOD reads 0x%08h after an abandoned write of 0x%04h over 0x%08h", value,
                       new_value, old_value));
      if (!write && value !== old_value)
        fail($sformatf("SLOT_PERIOD reads 0x%08h after an abandoned read", value));
      if (value[15:0] >= SLOT_PERIOD_MIN)
        period_reg = value[15:0];
      tick_known = 1'b0;
      reg_check(ADDR_SLOT_PERIOD);
    end
  endtask

  task automatic test_apb_reset_sweep();
    real offsets [3] = '{0.5, 7.3, 13.9};
    start(SLOT_PERIOD_RESET);
    for (int core = 1; core >= 0; core--)
      for (int write = 1; write >= 0; write--)
        for (int cycle_index = 0; cycle_index <= 8; cycle_index++)
          foreach (offsets[index])
            sweep_access(write, core, cycle_index, offsets[index],
                         16'h1111 * (1 + (cycle_index + index) % 9) ^ 16'h0F0F);
    for (int core = 1; core >= 0; core--)
      for (int cycle_index = 0; cycle_index <= 8; cycle_index++)
        sweep_table_write(core, cycle_index % 3 == 2, cycle_index);
    for (int index = 32; index < 50; index++) begin
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b0, 8'(index)});
      reg_check(ADDR_TABLE_DATA);
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b1, 8'(index)});
      for (int word = 0; word < 4; word++)
        reg_check(ADDR_TABLE_DATA + 4 * word);
    end
    reg_write(ADDR_SLOT_PERIOD, 64);
    reg_check(ADDR_SLOT_PERIOD);
  endtask

  // ------------------------------------------------- table writes cut by rst_n
  // Every map and profile entry is filled, then table writes are cut by a core reset at points
  // across the access and the clk period, and every entry is read back. Only the written entry
  // may hold another word than before, and then exactly the new one. In zero-delay simulation
  // the reset never falls inside the SRAMs' setup or hold window, so this run shows the
  // intended behaviour only, and the structure behind it is left to make table-reset-check.
  int table_cuts = 0;

  task automatic table_write_cut(bit profile, int index, int cycle_index, real offset_ns);
    logic [63:0] new_low;
    logic [63:0] new_high;
    bit          reset_fired;

    new_low = {$urandom, $urandom};
    new_high = {$urandom, $urandom};
    for (int word = 0; word < (profile ? 4 : 1); word++)
      reg_write(ADDR_TABLE_DATA + 4 * word, word < 2 ? new_low[32 * word +: 32] : new_high[32 * (word - 2) +: 32]);
    fork
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, profile, 8'(index)});
      interrupt_access(1'b1, cycle_index, offset_ns, reset_fired);
    join
    if (reset_fired) begin
      table_cuts++;
      wait_core_active();
      cycles(3);
    end
    table_check();
  endtask

  task automatic read_back_tables();
    for (int index = 0; index < 256; index++) begin
      if (!map_known[index] || !profile_known[index])
        fail($sformatf("table entry %0d is not known before the read-back", index));
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b0, 8'(index)});
      reg_check(ADDR_TABLE_DATA);
      reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b1, 8'(index)});
      for (int word = 0; word < 4; word++)
        reg_check(ADDR_TABLE_DATA + 4 * word);
    end
  endtask

  task automatic test_table_reset();
    real offsets [4] = '{0.5, 5.1, 11.3, 16.7};
    int  round;

    start(SLOT_PERIOD_RESET);
    for (int index = 0; index < 256; index++) begin
      write_map(index, $urandom);
      write_profile(index, {$urandom, $urandom}, {$urandom, $urandom});
    end
    read_back_tables();

    round = 0;
    for (int cycle_index = 0; cycle_index <= 8; cycle_index++)
      foreach (offsets[offset]) begin
        table_write_cut(1'b0, (37 * round + 5) % 256, cycle_index, offsets[offset]);
        table_write_cut(1'b1, (53 * round + 11) % 256, cycle_index, offsets[offset]);
        round++;
      end
    if (table_cuts < round)
      fail($sformatf("test construction: only %0d of %0d table writes cut by the reset", table_cuts, 2 * round));
    read_back_tables();
    $display("%0d of %0d table writes cut by rst_n, 256 map and 256 profile entries read back twice", table_cuts,
             2 * round);
  endtask

  // ----------------------------------------------------- random start state
  task automatic test_reset_random();
    // the design runs from whatever state it started in, then both resets are applied
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(negedge clk);
    start(16);
    reg_check(ADDR_ID);
    reg_check(ADDR_SLOT_PERIOD);
    reg_check(ADDR_TABLE_CTRL);
    expect_counters();
    write_rate_profile(1, 16, 0, 0, 0);
    write_rate_profile(2, 1 << 19, 0, (1 << 22) - 1, 0);
    map_queues(0, 7, 1);
    map_queues(64, 71, 2);
    wait_ready();
    cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 3, 1), next_tick + 2, 1);
      wait_drained(2000);
      send_at(port, event_word(TYPE_LINK, COLOR_GREEN, 64, 65), next_tick + 5, 2);
      wait_drained(2000);
    end
    for (int port = 0; port < PORTS; port++)
      if (tick_latency_count[port] == 0 || event_latency_count[port] == 0)
        fail($sformatf("port %0d: no exact release after the random start", port));
    expect_counters();
  endtask

  // ----------------------------------------------------------- bucket drain
  localparam int DRAIN_QUEUES = 8;

  task automatic test_bucket_drain();
    longint accept_at;
    longint now;
    longint due_tick;
    longint expected;
    longint seen;
    longint leave [$];
    int     waited;

    start(64);
    write_rate_profile(1, 16, 0, 0, 0);
    map_queues(0, 63, 1);
    wait_ready();
    cycles(40);

    // The links of one slot share a bucket, and the last insertion names the bucket that drains
    for (int port = 0; port < PORTS; port++) begin
      for (int round = 0; round < 2; round++) begin
        accept_at = next_tick + 2;
        if (accept_at <= edge_count + 2)
          accept_at += period_reg;
        now = now_for_accept(accept_at);
        if (now_for_accept(accept_at + 4 * (DRAIN_QUEUES - 1)) != now)
          fail("test construction: the links of a bucket span a tick");
        for (int index = 0; index < DRAIN_QUEUES; index++)
          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 3, 16 * round + index), accept_at + 4 * index));
        due_tick = tick_of(now + 3);

        leave.delete();
        seen = last_release[port];
        waited = 0;
        while (leave.size() < DRAIN_QUEUES && waited < 1000) begin
          @(cycle_done);
          waited++;
          if (last_release[port] != seen) begin
            seen = last_release[port];
            leave.push_back(seen);
          end
        end
        for (int index = 0; index < DRAIN_QUEUES; index++) begin
          expected = due_tick + TICK_TO_RELEASE + 2 * index;
          if (index >= leave.size())
            fail($sformatf("port %0d: release %0d of a bucket of %0d due at slot %0d missing", port, index,
                           DRAIN_QUEUES, now + 3));
          else if (leave[index] != expected)
            fail($sformatf("port %0d: release %0d of a bucket of %0d due at slot %0d left at edge %0d, expected %0d at two edges a queue",
                           port, index, DRAIN_QUEUES, now + 3, leave[index], expected));
        end
        wait_drained(2000);
        cycles(20);
      end
    end
    expect_counters();
  endtask

  // ------------------------------------------------------------------ scrub
  // The scrub ages one queue a slot. An event that changes no queue state must not keep it
  // from a queue, and events at any rate on one queue must not keep it from the others.
  localparam int     STARVED_QUEUE = 5;
  localparam int     STARVE_PORTS = 3;
  localparam int     TYPE_RESERVED = 2;
  localparam int     BUSY_QUEUE = 6;
  localparam longint DUPLICATE_LEAD = 20;
  localparam longint DUPLICATE_SPREAD = 85;
  localparam longint LINKED_HOLD = ELAPSED_CAP - 8;
  localparam longint FULL_RATE_LEAD = 300;

  // One event a slot, in the same phase, for a queue charged past a full bucket, until its slot
  // time has wrapped. Its next link must leave at once, as aged.
  task automatic scrub_hold_off(logic [27:0] held, string held_by);
    longint charged [PORTS];
    longint oldest;
    longint newest;
    longint tick_at;
    longint link_slot;
    int     offset;

    // accepted two edges before the tick, so that the event is in its read, state or elapse step
    // when the scrub reads the table after the tick
    offset = -2;
    void'($value$plusargs("starve_offset=%d", offset));
    start(8);
    write_rate_profile(1, 16, 0, 1 << 19, 0);
    map_queues(0, 15, 1);
    wait_ready();
    cycles(40);

    for (int port = 0; port < STARVE_PORTS; port++)
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 32768 + 300, STARVED_QUEUE)));
    wait_offers_taken();
    cycles(DUPLICATE_WINDOW + 1);
    oldest = queue_last_abs[0][STARVED_QUEUE];
    newest = oldest;
    for (int port = 0; port < STARVE_PORTS; port++) begin
      charged[port] = queue_last_abs[port][STARVED_QUEUE];
      oldest = min2(oldest, charged[port]);
      newest = max2(newest, charged[port]);
    end

    for (longint slot = oldest + ELAPSED_CAP - 4; slot <= newest + 2 * ELAPSED_CAP; slot++) begin
      tick_at = tick_of(slot);
      until_edge(tick_at + offset - 4);
      for (int port = 0; port < STARVE_PORTS; port++)
        void'(offer(port, held, tick_at + offset + port));
    end
    wait_offers_taken();

    link_slot = newest + 2 * ELAPSED_CAP + 16;
    until_edge(tick_of(link_slot) + 2);
    for (int port = 0; port < STARVE_PORTS; port++)
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 100, STARVED_QUEUE)));
    wait_offers_taken();
    cycles(EVENT_TO_RELEASE + PROGRESS_BOUND);
    for (int port = 0; port < STARVE_PORTS; port++)
      if (release_position(port, STARVED_QUEUE) < 0)
        fail($sformatf("port %0d: queue %0d, not updated since slot %0d, does not refill as aged after %s",
                       port, STARVED_QUEUE, charged[port], held_by));
    wait_drained(8000);
    expect_counters();
  endtask

  task automatic test_scrub_starvation();
    scrub_hold_off(event_word(TYPE_CHARGE, COLOR_UNSHAPED, 64, STARVED_QUEUE), "an unshaped charge every slot");
  endtask

  task automatic test_scrub_dropped();
    scrub_hold_off(event_word(TYPE_RESERVED, COLOR_GREEN, 64, STARVED_QUEUE), "a dropped event every slot");
  endtask

  // A duplicate link needs a linked queue, and a link that writes the state leaves within the
  // horizon, long before the slot time wraps. So an unshaped link, which writes nothing, links
  // the queue just before it could age, and the scheduler keeps every credit of the port for
  // LINKED_HOLD slots, just under the limit of 32,768. A duplicate link follows in every slot
  // until the credit comes. The ports start DUPLICATE_SPREAD slots apart, so that the scrub
  // visits at most one of them in the few slots left before the wrap.
  task automatic test_scrub_duplicate();
    longint charged [PORTS];
    longint first_slot;
    longint last_slot;
    longint since;
    longint tick_at;
    longint settled;
    int     logged [PORTS];
    int     offset;
    int     waited;

    offset = -2;
    void'($value$plusargs("starve_offset=%d", offset));
    start(8, 1'b0);
    write_rate_profile(1, 32, 0, 1 << 19, 0);
    map_queues(0, 15, 1);
    wait_ready();
    cycles(40);

    first_slot = slot_now + 4;
    for (int port = 0; port < STARVE_PORTS; port++) begin
      until_edge(tick_of(first_slot + DUPLICATE_SPREAD * port) + 2);
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 65535, STARVED_QUEUE)));
      wait_offers_taken();
      cycles(DUPLICATE_WINDOW + 1);
      charged[port] = queue_last_abs[port][STARVED_QUEUE];
    end

    // unshaped link, duplicates, then one credit and the credits back
    last_slot = charged[STARVE_PORTS - 1] + ELAPSED_CAP - DUPLICATE_LEAD + LINKED_HOLD;
    for (longint slot = charged[0] + ELAPSED_CAP - DUPLICATE_LEAD; slot <= last_slot; slot++) begin
      tick_at = tick_of(slot);
      until_edge(tick_at + offset - 4);
      for (int port = 0; port < STARVE_PORTS; port++) begin
        since = slot - charged[port] - (ELAPSED_CAP - DUPLICATE_LEAD);
        if (since == 0)
          void'(offer(port, event_word(TYPE_LINK, COLOR_UNSHAPED, 64, STARVED_QUEUE), tick_at + offset + port));
        else if (since > 0 && since < LINKED_HOLD - 2)
          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 64, STARVED_QUEUE), tick_at + offset + port));
        else if (since == LINKED_HOLD) begin
          sched_auto[port] = 1'b1;
          sched_owed[port] = 1;
        end
      end
    end
    wait_offers_taken();
    waited = 0;
    while (waited < 100 && (release_position(0, STARVED_QUEUE) < 0 || release_position(1, STARVED_QUEUE) < 0
                            || release_position(2, STARVED_QUEUE) < 0)) begin
      @(cycle_done);
      waited++;
    end

    // the wheels catch up on the slots they owe before the shaped link
    settled = 0;
    for (int port = 0; port < STARVE_PORTS; port++) begin
      settled = max2(settled, settle_until[port]);
      logged[port] = release_log[port].size();
    end
    until_edge(settled + 16);
    for (int port = 0; port < STARVE_PORTS; port++)
      if (slot_now - charged[port] < 2 * ELAPSED_CAP || slot_now - charged[port] >= 3 * ELAPSED_CAP)
        fail($sformatf("test construction: port %0d links at slot %0d, charged at slot %0d", port, slot_now,
                       charged[port]));
    for (int port = 0; port < STARVE_PORTS; port++)
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 100, STARVED_QUEUE)));
    wait_offers_taken();
    cycles(EVENT_TO_RELEASE + PROGRESS_BOUND);
    for (int port = 0; port < STARVE_PORTS; port++)
      if (release_position(port, STARVED_QUEUE) < logged[port])
        fail($sformatf("port %0d: queue %0d, charged at slot %0d and kept linked, does not refill as aged after a duplicate link every slot",
                       port, STARVED_QUEUE, charged[port]));
    wait_drained(12000);
    expect_counters();
  endtask

  // Port 0 takes a charge of its busy queue every four cycles from a scrub pass before the idle
  // queue can age until its slot time has wrapped. A scrub that waits for the busy queue never
  // reaches the idle one.
  task automatic test_scrub_full_rate();
    longint charged;
    longint link_slot;
    longint first_edge;
    longint first_count;
    longint span;
    int     link_tag;
    longint taken_at;

    start(8);
    write_rate_profile(1, 16, 0, 1 << 19, 0);
    write_rate_profile(2, 64, 0, 1 << 19, 0);
    map_queues(0, 15, 1);
    map_one(0, BUSY_QUEUE, 2);
    wait_ready();
    cycles(40);

    void'(offer(0, event_word(TYPE_CHARGE, COLOR_GREEN, 32768 + 300, STARVED_QUEUE)));
    wait_offers_taken();
    cycles(DUPLICATE_WINDOW + 1);
    charged = queue_last_abs[0][STARVED_QUEUE];

    until_edge(tick_of(charged + ELAPSED_CAP - FULL_RATE_LEAD));
    link_slot = charged + 2 * ELAPSED_CAP + 16;
    first_edge = edge_count;
    first_count = count_events[0];
    while (slot_now < link_slot) begin
      while (offers[0].size() < 2)
        void'(offer(0, event_word(TYPE_CHARGE, COLOR_GREEN, 1, BUSY_QUEUE)));
      @(cycle_done);
    end

    // the idle queue's link goes in among the charges, which go on until it has had time to leave
    link_tag = offer(0, event_word(TYPE_LINK, COLOR_GREEN, 100, STARVED_QUEUE));
    taken_at = -1;
    while (taken_at < 0 || edge_count < taken_at + EVENT_TO_RELEASE + PROGRESS_BOUND) begin
      while (offers[0].size() < 2)
        void'(offer(0, event_word(TYPE_CHARGE, COLOR_GREEN, 1, BUSY_QUEUE)));
      @(cycle_done);
      if (taken_at < 0 && (offers[0].size() == 0 || offers[0][0].tag > link_tag))
        taken_at = edge_count;
    end
    span = edge_count - first_edge;
    if (count_events[0] - first_count < span / 4 - 4)
      fail($sformatf("test construction: port 0 took %0d events in %0d edges, below one every four",
                     count_events[0] - first_count, span));
    if (release_position(0, STARVED_QUEUE) < 0)
      fail($sformatf("port 0: queue %0d, not updated since slot %0d, does not refill as aged while queue %0d takes charges at full rate",
                     STARVED_QUEUE, charged, BUSY_QUEUE));
    wait_drained(8000);
    expect_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "latency": test_latency();
      "workload": test_workload();
      "laps": test_laps();
      "ageing": test_ageing();
      "credit_stall": test_credit_stall();
      "collisions": test_collisions();
      "order": test_order();
      "order_wait": test_order_wait();
      "shaping": test_shaping();
      "registers": test_registers();
      "resets": test_resets();
      "apb_reset_sweep": test_apb_reset_sweep();
      "reset_random": test_reset_random();
      "table_reset": test_table_reset();
      "bucket_drain": test_bucket_drain();
      "scrub_starvation": test_scrub_starvation();
      "scrub_dropped": test_scrub_dropped();
      "scrub_duplicate": test_scrub_duplicate();
      "scrub_full_rate": test_scrub_full_rate();
      "catch_up": test_catch_up();
      "catch_up_lapped": test_catch_up_lapped();
      "in_flight": test_in_flight();
      "in_flight_charge": test_in_flight_charge();
      "in_flight_link": test_in_flight_link();
      "link_burst": test_link_burst();
      "duplicate_burst": test_duplicate_burst();
      default: fail($sformatf("unknown test %s", name));
    endcase
    cycles(20);
  endtask

  // run selection and watchdog
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      evt_valid[port] = 1'b0;
      evt_data[port] = '0;
      rel_credit[port] = 1'b0;
      sched_auto[port] = 1'b1;
      sched_grant_on_ready[port] = 1'b1;
      sched_hold[port] = 1'b0;
      tick_latency_count[port] = 0;
      event_latency_count[port] = 0;
      tick_latency_port[port] = 0;
      event_latency_port[port] = 0;
    end
    for (int index = 0; index < 256; index++) begin
      map_known[index] = 1'b0;
      profile_known[index] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("errors_shown=%d", error_shown));
    void'($urandom(seed));
    lap = lap_length(slots);
    model_core_reset();
    model_registers_reset();
    check_arithmetic_vectors();

    run_test(test_name);
    finish_run();
  end

  initial begin
    string  name;
    longint watchdog_ns;
    name = "latency";
    void'($value$plusargs("test=%s", name));
    watchdog_ns = name == "laps" || name == "ageing" ? 6_000_000 : 2_000_000;
    if (name == "scrub_starvation" || name == "scrub_dropped" || name == "scrub_duplicate" || name == "scrub_full_rate"
        || name == "catch_up_lapped" || name == "latency" || name == "duplicate_burst")
      watchdog_ns = 6_000_000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: %s still running after %0d ns", name, watchdog_ns));
    finish_run();
  end

endmodule
