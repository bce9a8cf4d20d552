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

  // an accepted event until it leaves the port's buffer for the shared lookup
  typedef struct {
    longint accept;
    longint base;
    longint issue;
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
  longint    credit_ok_since [PORTS];
  bit        stuck_reported [PORTS];
  bit        reset_applied = 1'b0;
  int        core_reset_count = 0;

  // figures gathered by the latency run
  longint tick_latency_max = 0;
  longint event_latency_max = 0;
  int     tick_latency_count [PORTS];
  int     event_latency_count [PORTS];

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
        tick_latency_count[port]++;
      end
      if (tag_kind[entry.tag] == 2 && entry.reached) begin
        event_latency_max = max2(event_latency_max, edge_now - entry.e_acc);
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

  // The buffer holds two events. Each leaves it at the edge after its acceptance, or four edges
  // after the one before, and evt_ready shows the room after the previous edge. Ports that issue
  // together take turns at the shared lookup, so an event may stay longer when other ports have
  // issued lately, since a wait passes on to the events behind it. A table access may hold the
  // pipeline, which leaves ready unchecked for a while.
  function automatic int buffer_accept(int port, longint edge_now);
    buffered_t item;
    item.accept = edge_now;
    item.base = edge_now + 1;
    if (buffered[port].size() > 0)
      item.base = max2(item.base, buffered[port][buffered[port].size() - 1].issue + 4);
    item.issue = item.base;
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
    int first;
    while (buffered[port].size() > 0 && buffered[port][0].issue < edge_now - 16)
      void'(buffered[port].pop_front());
    if (table_busy(edge_now - 8, edge_now + 2))
      ready_loose_until[port] = edge_now + 16;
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
    if (sample_ready[port] && waiting >= 2)
      fail($sformatf("port %0d: evt_ready is 1 at edge %0d with two events in the buffer", port, edge_now));
    if (sample_ready[port] || waiting >= 2)
      return;

    // the events that the model let go last are still in the buffer
    if (latest + waiting >= 1 && lookup_contended(port, edge_now)) begin
      first = latest + waiting - 1;
      buffered[port][first].issue = edge_now;
      arbitration_seen[port] = edge_now;
      for (int index = first + 1; index < buffered[port].size(); index++) begin
        buffered[port][index].base = max2(buffered[port][index].accept + 1, buffered[port][index - 1].issue + 4);
        buffered[port][index].issue = max2(buffered[port][index].issue, buffered[port][index].base);
      end
    end else begin
      fail($sformatf("port %0d: evt_ready is 0 at edge %0d with %0d event in the buffer", port, edge_now, waiting));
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
    if (ready_seen[port] && !sample_ready[port] && recent_accepts(port, edge_now, 20) < 2)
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
      if (recent_accepts(port, edge_now, 16) > 7)
        fail($sformatf("port %0d: %0d events accepted in 16 edges", port, recent_accepts(port, edge_now, 16)));

      // back-to-back offers are taken exactly every four edges once the buffer has filled, unless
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

    for (int port = 0; port < PORTS; port++) begin
      if (tick_latency_count[port] == 0 || event_latency_count[port] == 0)
        fail($sformatf("port %0d: latency not measured", port));
    end
    $display("FIGURE event_latency_cycles %0d", event_latency_max - LINK_TO_RELEASE + 1);
    $display("FIGURE release_latency_cycles %0d", tick_latency_max);
    expect_counters();
  endtask

  // --------------------------------------------------------------- workload
  bit workload_long = 1'b0;
  bit workload_running = 1'b0;

  task automatic workload_port(int port);
    int     cursor;
    int     queue;
    int     count;
    longint departure;
    cursor = 0;
    count = 0;
    while (workload_running) begin
      if (offers[port].size() < 2) begin
        queue = -1;
        for (int step = 0; step < 128; step++) begin
          if (queue_free(port, (cursor + step) % 128)) begin
            queue = (cursor + step) % 128;
            break;
          end
        end
        if (queue >= 0) begin
          cursor = (queue + 1) % 128;
          departure = 4;
          if (workload_long && count % 4 == port % 4)
            departure = lap * (1 + $urandom_range(0, 2)) + $urandom_range(1, 60);
          void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 16 * departure, queue)));
          count++;
        end
      end
      @(cycle_done);
    end
  endtask

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint accepts_before [PORTS];
    longint releases_before [PORTS];
    real    interval;
    real    worst;

    start(8);
    write_rate_profile(1, 256, 0, 0, 0);
    map_queues(0, 127, 1);
    wait_ready();
    cycles(40);

    // warm-up with queues parked for one to three laps
    workload_long = 1'b1;
    workload_running = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      automatic int index = port;
      fork
        workload_port(index);
      join_none
    end
    cycles(1200);
    workload_long = 1'b0;

    // measurement window
    window_start = ((edge_count + 7) / 8) * 8;
    until_edge(window_start);
    for (int port = 0; port < PORTS; port++) begin
      accepts_before[port] = count_events[port];
      releases_before[port] = count_releases[port];
    end
    window_end = window_start + 6000;
    until_edge(window_end);
    worst = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      longint accepts;
      longint releases;
      accepts = count_events[port] - accepts_before[port];
      releases = count_releases[port] - releases_before[port];
      if (accepts == 0 || releases == 0) begin
        fail($sformatf("port %0d: no traffic in the window", port));
        continue;
      end
      interval = real'(window_end - window_start) / real'(accepts);
      if (interval > worst)
        worst = interval;
      if (interval != 4.0)
        fail($sformatf("port %0d: mean insertion interval %.3f at full event rate", port, interval));
      $display("port %0d: %0d insertions, %0d releases in %0d cycles", port, accepts, releases,
               window_end - window_start);
      interval = real'(window_end - window_start) / real'(releases);
      if (interval > worst)
        worst = interval;
    end
    workload_running = 1'b0;
    $display("FIGURE op_interval_cycles %.3f", worst);
    wait_drained(20000);
    expect_counters();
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
  // the charge holds back for three edges. A third link after the release must link again.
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
        void'(offer(port, event_word(TYPE_CHARGE, COLOR_UNSHAPED, 12, (queue + 1) % QUEUES), accept_edge - 1));
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 12, queue), accept_edge));
        wait_drained(200);
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 12, queue)));
        wait_drained(200);
      end
    expect_counters();
  endtask

  // ----------------------------------------------------------------- order
  // A link with D = 0 that waits long in the event buffer still leaves ahead of the queues due
  // in the next slot. The probed port takes three events on consecutive edges, the first at
  // x - 1, and the other ports take one event each at x + 3 and x + 10. They come due together
  // and win three turns ahead of the probed port twice, so the third event waits 12 edges, and
  // 13 when a table read takes one more turn. Eight witness queues are due in the slots around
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
      void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 64, next_order_link(port)), x));
    else
      void'(offer(port, event_word(TYPE_CHARGE, COLOR_GREEN, 64, 131), x));
    target = next_order_link(port);
    void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, 64, target), x + 1));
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

    until_edge(x + 1 + DUPLICATE_WINDOW + 1);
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
        void'(offer(port, event_word(TYPE_LINK, COLOR_GREEN, int'(due_slot - now_for_accept(accept_edge)), 10 + index),
                    accept_edge));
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

  task automatic run_test(string name);
    case (name)
      "latency": test_latency();
      "workload": test_workload();
      "laps": test_laps();
      "credit_stall": test_credit_stall();
      "collisions": test_collisions();
      "order": test_order();
      "shaping": test_shaping();
      "registers": test_registers();
      "resets": test_resets();
      "apb_reset_sweep": test_apb_reset_sweep();
      "reset_random": test_reset_random();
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
    watchdog_ns = name == "laps" ? 6_000_000 : 2_000_000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: %s still running after %0d ns", name, watchdog_ns));
    finish_run();
  end

endmodule
