// Dual token-bucket shaper: per event we read the queue state, refill and charge the committed and
// excess buckets, and turn the wait of the chosen bucket into a departure slot and a bucket of the
// wheel. The state table is single-port and is shared, in priority order, by event reads, the
// write-back of the last update, the clear after reset and the scrub that sets the aged flags.
// The last update is also kept in registers and bypasses the table for a later event on the same
// queue, because its write-back can land after that event's read.
module cqm_shaper
  import cqm_pkg::*;
#(
  parameter int SLOTS = 256,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          event_valid,
  input  logic [27:0]                   event_data,
  input  logic [3:0]                    event_delay,
  input  logic [127:0]                  profile_data,
  input  logic                          tick,
  input  logic [TIME_WIDTH-1:0]         time_next,
  input  logic [TIME_WIDTH-1:0]         cur_time_next,
  input  logic [SLOT_BITS-1:0]          cur_next,
  input  logic [TIME_WIDTH-1:0]         wheel_time,
  input  logic [SLOT_BITS-1:0]          wheel_slot,
  input  logic [SLOT_BITS-1:0]          wheel_lag,
  input  logic                          wheel_advance,
  input  logic                          release_valid,
  input  logic [QUEUE_WIDTH-1:0]        release_queue,
  output logic [1:0]                    release_grade,
  output logic                          insert_soon,
  output logic                          insert_valid,
  output logic [SLOT_BITS-1:0]          insert_bucket,
  output logic [QUEUE_WIDTH-1:0]        insert_queue,
  output logic [LAPS_WIDTH-1:0]         insert_laps,
  output logic [3:0]                    hold_valid,
  output logic [3:0][SLOT_BITS-1:0]     hold_slot,
  output logic                          ready,
  output logic                          clamp,
  output logic                          drop
);

  localparam int LAP_LENGTH = SLOTS - 1 - LAG_MAX;
  localparam int HORIZON = 255 * LAP_LENGTH;
  localparam int DELTA_MAX = 256 * LAP_LENGTH - 1;
  localparam int RECIPROCAL = (2 ** RECIPROCAL_SHIFT + LAP_LENGTH - 1) / LAP_LENGTH;
  localparam int CREDIT_BITS = 24;
  localparam int WAIT_BITS = 26;
  localparam logic signed [CREDIT_BITS-1:0] CREDIT_FLOOR = {1'b1, {(CREDIT_BITS - 1){1'b0}}};
  localparam logic [TIME_WIDTH-1:0] ELAPSED_MAX = 16'd32768;
  localparam int DELAY_SPAN = 15;

  typedef struct packed {
    logic [1:0]             kind;
    logic [1:0]             color;
    logic [15:0]            length;
    logic [QUEUE_WIDTH-1:0] queue;
  } event_t;

  typedef struct packed {
    logic signed [CREDIT_BITS-1:0] committed;
    logic signed [CREDIT_BITS-1:0] excess;
    logic [TIME_WIDTH-1:0]         last;
  } state_t;

  // Profile entry
  logic [19:0] cir;
  logic [19:0] eir;
  logic [21:0] cbs;
  logic [20:0] inv_cir;
  logic [20:0] inv_eir;
  logic [21:0] ebs;

  assign cir = profile_data[19:0];
  assign eir = profile_data[39:20];
  assign cbs = profile_data[61:40];
  assign inv_cir = profile_data[84:64];
  assign inv_eir = profile_data[105:85];
  assign ebs = profile_data[127:106];

  // State table
  logic   state_enable;
  logic   state_write;
  logic [7:0] state_address;
  state_t state_write_data;
  state_t state_read_data;

  cqm_sram_1p_256x64 u_state (
    .clk        (clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // Flag arrays, each group of 16 queues on its own gates
  localparam int FLAG_GROUPS = 16;
  localparam int FLAG_WIDTH = 256 / FLAG_GROUPS;

  logic [255:0] linked;
  logic [255:0] aged;
  logic [255:0][1:0] grades;

  // Pipeline registers, named by the step that loads them
  logic   read_valid;

  logic   state_valid;
  state_t state_word;

  logic   elapse_valid;
  logic [TIME_WIDTH-1:0] elapse_now;
  logic [TIME_WIDTH-1:0] elapse_slots;
  logic   elapse_bypass;
  logic signed [CREDIT_BITS-1:0] elapse_committed;
  logic signed [CREDIT_BITS-1:0] elapse_excess;

  logic   product_valid;
  event_t product_event;
  logic [3:0] product_delay;
  logic       product_later;
  logic [TIME_WIDTH-1:0] product_now;
  logic signed [CREDIT_BITS-1:0] product_committed;
  logic signed [CREDIT_BITS-1:0] product_excess;
  logic [24:0] product_committed_add;
  logic [24:0] product_excess_add;

  logic   refill_valid;
  logic [3:0] refill_delay;
  logic [1:0] refill_color;
  logic [QUEUE_WIDTH-1:0] refill_queue;
  logic [TIME_WIDTH-1:0] refill_now;
  logic   refill_writes;
  logic   refill_insert;
  logic   refill_later;
  logic [19:0] refill_length16;
  logic signed [CREDIT_BITS-1:0] refill_committed;
  logic signed [CREDIT_BITS-1:0] refill_excess;
  logic   refill_committed_ok;
  logic   refill_excess_ok;
  logic [23:0] refill_committed_need;
  logic [23:0] refill_excess_need;

  logic   wait_valid;
  logic [3:0] wait_delay;
  logic [1:0] wait_color;
  logic [QUEUE_WIDTH-1:0] wait_queue;
  logic [TIME_WIDTH-1:0] wait_now;
  logic   wait_writes;
  logic   wait_insert;
  logic   wait_later;
  logic   wait_committed_ok;
  logic   wait_excess_ok;
  logic [WAIT_BITS:0] wait_committed;
  logic [WAIT_BITS:0] wait_excess;
  logic signed [CREDIT_BITS-1:0] wait_committed_refilled;
  logic signed [CREDIT_BITS-1:0] wait_excess_refilled;
  logic signed [CREDIT_BITS-1:0] wait_committed_charged;
  logic signed [CREDIT_BITS-1:0] wait_excess_charged;

  logic   depart_valid;
  logic [QUEUE_WIDTH-1:0] depart_queue;
  logic [1:0] depart_grade;
  logic [15:0] depart_delta;
  logic   depart_ahead;
  logic [SLOT_BITS-1:0] depart_snap;
  logic [SLOT_BITS-1:0] depart_floor;
  logic   depart_beyond;

  logic   divide_valid;
  logic [QUEUE_WIDTH-1:0] divide_queue;
  logic [15:0] divide_delta;
  logic [LAPS_WIDTH-1:0] divide_laps;
  logic [SLOT_BITS-1:0] divide_snap;

  // Last update, also the write-back buffer
  logic   record_writes;
  logic [QUEUE_WIDTH-1:0] record_queue;
  logic [TIME_WIDTH-1:0] record_now;
  logic signed [CREDIT_BITS-1:0] record_committed;
  logic signed [CREDIT_BITS-1:0] record_excess;
  logic   writeback_pending;

  // State clear and scrub
  logic   init_done;
  logic [7:0] init_index;
  logic   scrub_due;
  logic [7:0] scrub_index;
  logic   scrub_read;
  logic   scrub_blocked;
  logic   scrub_read_valid;
  logic   scrub_read_blocked;
  logic [QUEUE_WIDTH-1:0] scrub_read_queue;
  logic   scrub_check_valid;
  logic [QUEUE_WIDTH-1:0] scrub_check_queue;
  logic [TIME_WIDTH-1:0] scrub_check_last;
  logic   scrub_age;

  // The top issues at most one event every four cycles, so the tap holds an event until its
  // refill step and the profile until its wait step. Those steps read the taps directly.
  event_t tap_event;

  assign tap_event = event_data;

  // Ticks and releases of the last edges. An event that waited in the top's buffer is taken as of
  // its acceptance. The ticks of its delay do not count towards its slot time, and a release of its
  // queue during the delay leaves the queue still linked for it.
  logic [DELAY_SPAN-2:0] tick_history;
  logic [DELAY_SPAN-2:0] release_history_valid;
  logic [DELAY_SPAN-2:0][QUEUE_WIDTH-1:0] release_history_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_history <= '0;
      release_history_valid <= '0;
    end else begin
      tick_history <= {tick_history[DELAY_SPAN-3:0], tick};
      release_history_valid <= {release_history_valid[DELAY_SPAN-3:0], release_valid};
    end
  end

  always_ff @(posedge clk) begin
    release_history_queue <= {release_history_queue[DELAY_SPAN-3:0], release_queue};
  end

  // Slot periods of 8 cycles or more leave at most two ticks in a delay
  logic [DELAY_SPAN-1:0] recent_ticks;
  logic [1:0] delay_ticks;
  logic [TIME_WIDTH-1:0] event_now;

  assign recent_ticks = {tick_history, tick};

  always_comb begin
    delay_ticks = '0;
    for (int k = 0; k < DELAY_SPAN; k++) begin
      if (4'(k) < event_delay && recent_ticks[k]) begin
        delay_ticks = delay_ticks + 1'b1;
      end
    end
  end

  assign event_now = time_next - TIME_WIDTH'(delay_ticks);

  // State table port: event reads first, then the write-back, the clear and the scrub
  assign scrub_read = scrub_due && !event_valid && !writeback_pending && init_done;

  always_comb begin
    state_enable = event_valid || writeback_pending || !init_done || scrub_read;
    state_write = 1'b0;
    state_address = scrub_index;
    state_write_data = '{committed: record_committed, excess: record_excess, last: record_now};
    if (event_valid) begin
      state_address = tap_event.queue;
    end else if (writeback_pending) begin
      state_write = 1'b1;
      state_address = record_queue;
    end else if (!init_done) begin
      state_write = 1'b1;
      state_address = init_index;
      state_write_data = '0;
    end
  end

  // Read address applied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      read_valid <= event_valid;
      state_valid <= read_valid;
    end
  end

  logic state_clk;

  cqm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_word <= state_read_data;
  end

  // Elapsed slots since the last update
  logic   elapse_hit;
  logic [TIME_WIDTH-1:0] elapse_last;
  logic [TIME_WIDTH-1:0] elapse_age;

  assign elapse_hit = record_writes && record_queue == tap_event.queue;
  assign elapse_last = elapse_hit ? record_now : state_word.last;
  assign elapse_age = event_now - elapse_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapse_valid <= 1'b0;
    end else begin
      elapse_valid <= state_valid;
    end
  end

  logic elapse_clk;

  cqm_clock_gate u_elapse_gate (
    .clk         (clk),
    .enable      (state_valid),
    .test_enable (scan_en),
    .gated_clk   (elapse_clk)
  );

  always_ff @(posedge elapse_clk) begin
    elapse_now <= event_now;
    elapse_slots <= (aged[tap_event.queue] || elapse_age[TIME_WIDTH-1]) ? ELAPSED_MAX : elapse_age;
    elapse_bypass <= elapse_hit;
    elapse_committed <= state_word.committed;
    elapse_excess <= state_word.excess;
  end

  // Refill products, saturated where the sum must exceed any burst size
  logic [35:0] committed_product;
  logic [35:0] excess_product;

  assign committed_product = cir * elapse_slots;
  assign excess_product = eir * elapse_slots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= elapse_valid;
    end
  end

  logic product_clk;

  cqm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (elapse_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_event <= tap_event;
    product_delay <= event_delay;
    product_now <= elapse_now;
    product_committed <= elapse_bypass ? record_committed : elapse_committed;
    product_excess <= elapse_bypass ? record_excess : elapse_excess;
    product_committed_add <= (|committed_product[35:24]) ? 25'h1000000 : {1'b0, committed_product[23:0]};
    product_excess_add <= (|excess_product[35:24]) ? 25'h1000000 : {1'b0, excess_product[23:0]};
  end

  // Refill, duplicate check and the need of each bucket
  logic signed [25:0] committed_sum;
  logic signed [25:0] excess_sum;
  logic signed [CREDIT_BITS-1:0] committed_refilled;
  logic signed [CREDIT_BITS-1:0] excess_refilled;
  logic signed [CREDIT_BITS:0] length16;
  logic signed [CREDIT_BITS:0] committed_need;
  logic signed [CREDIT_BITS:0] excess_need;
  logic   duplicate;
  logic   reserved;
  logic   is_link;
  logic   is_charge;
  logic   unshaped;
  logic   product_writes;

  assign committed_sum = 26'(product_committed) + $signed({1'b0, product_committed_add});
  assign excess_sum = 26'(product_excess) + $signed({1'b0, product_excess_add});
  assign committed_refilled = (committed_sum > $signed({4'b0, cbs})) ? CREDIT_BITS'(cbs) : committed_sum[CREDIT_BITS-1:0];
  assign excess_refilled = (excess_sum > $signed({4'b0, ebs})) ? CREDIT_BITS'(ebs) : excess_sum[CREDIT_BITS-1:0];
  assign length16 = $signed({5'b0, product_event.length, 4'b0});
  assign committed_need = length16 - 25'(committed_refilled);
  assign excess_need = length16 - 25'(excess_refilled);

  assign is_link = product_event.kind == TYPE_LINK;
  assign is_charge = product_event.kind == TYPE_CHARGE;
  assign reserved = !is_link && !is_charge;
  assign unshaped = product_event.color == COLOR_UNSHAPED;

  logic released_now;
  logic released_in_delay;

  assign released_now = release_valid && release_queue == product_event.queue;

  always_comb begin
    released_in_delay = released_now && product_delay != '0;
    for (int k = 1; k < DELAY_SPAN; k++) begin
      if (4'(k) < product_delay && release_history_valid[k-1] && release_history_queue[k-1] == product_event.queue) begin
        released_in_delay = 1'b1;
      end
    end
  end

  assign duplicate = is_link && ((linked[product_event.queue] && !released_now) || released_in_delay);
  assign product_writes = (is_charge || (is_link && !duplicate)) && !unshaped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      refill_valid <= product_valid;
      drop <= product_valid && (reserved || duplicate);
    end
  end

  logic refill_clk;

  cqm_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_delay <= product_delay;
    refill_color <= product_event.color;
    refill_queue <= product_event.queue;
    refill_now <= product_now;
    refill_writes <= (is_charge || (is_link && !duplicate)) && !unshaped;
    refill_insert <= is_link && !duplicate;
    refill_later <= product_later;
    refill_length16 <= {product_event.length, 4'b0};
    refill_committed <= committed_refilled;
    refill_excess <= excess_refilled;
    refill_committed_ok <= (committed_need <= 0);
    refill_excess_ok <= (excess_need <= 0);
    refill_committed_need <= (committed_need <= 0) ? '0 : committed_need[23:0];
    refill_excess_need <= (excess_need <= 0) ? '0 : excess_need[23:0];
  end

  // Last update: queue and time now, credits after the charge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_writes <= 1'b0;
    end else if (product_valid) begin
      record_writes <= (is_charge || (is_link && !duplicate)) && !unshaped;
    end
  end

  always_ff @(posedge refill_clk) begin
    record_queue <= product_event.queue;
    record_now <= product_now;
  end

  // Wait products, rounded up to whole slots, and the charged credits
  logic [45:0] committed_wait_product;
  logic [45:0] excess_wait_product;
  logic signed [CREDIT_BITS:0] committed_charged;
  logic signed [CREDIT_BITS:0] excess_charged;

  assign committed_wait_product = refill_committed_need * inv_cir + 46'hFFFFF;
  assign excess_wait_product = refill_excess_need * inv_eir + 46'hFFFFF;
  assign committed_charged = 25'(refill_committed) - $signed({5'b0, refill_length16});
  assign excess_charged = 25'(refill_excess) - $signed({5'b0, refill_length16});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= refill_valid;
    end
  end

  logic wait_clk;

  cqm_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (refill_valid),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  // A bucket with no rate never refills: its wait is the infinite bit above the count
  always_ff @(posedge wait_clk) begin
    wait_delay <= refill_delay;
    wait_color <= refill_color;
    wait_queue <= refill_queue;
    wait_now <= refill_now;
    wait_writes <= refill_writes;
    wait_insert <= refill_insert;
    wait_later <= refill_later;
    wait_committed_ok <= refill_committed_ok;
    wait_excess_ok <= refill_excess_ok;
    wait_committed <= {!refill_committed_ok && cir == '0, committed_wait_product[45:20]};
    wait_excess <= {!refill_excess_ok && eir == '0, excess_wait_product[45:20]};
    wait_committed_refilled <= refill_committed;
    wait_excess_refilled <= refill_excess;
    wait_committed_charged <= (committed_charged < 25'(CREDIT_FLOOR)) ? CREDIT_FLOOR : committed_charged[CREDIT_BITS-1:0];
    wait_excess_charged <= (excess_charged < 25'(CREDIT_FLOOR)) ? CREDIT_FLOOR : excess_charged[CREDIT_BITS-1:0];
  end

  // Wheel slot of the bucket choice. An event without delay is measured against the wheel's slot
  // after its departure step. A delayed event reaches that step later, so we step back over the
  // wheel's advances of its delay.
  logic [5:0] advance_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_history <= '0;
    end else begin
      advance_history <= {advance_history[4:0], wheel_advance};
    end
  end

  logic   tap_link;

  assign tap_link = event_valid && tap_event.kind == TYPE_LINK;

  // Drain holds of a delayed link, one lane from the tap to the elapse step and one from the
  // product step to the wait step. Until its bucket is known, the link holds the drain at its
  // choice slot from the edge at which the wheel stands there. A lane loads that slot from cur_next
  // one edge before, counting down the edges to it from the tap, so the hold is never behind the
  // drain. A link that waited six edges, the longest wait of the top's buffer, takes its slot at
  // the tap.
  logic   early_delayed;
  logic   early_armed;
  logic [2:0] early_count;
  logic [SLOT_BITS-1:0] early_slot;
  logic   late_delayed;
  logic   late_armed;
  logic [2:0] late_count;
  logic [SLOT_BITS-1:0] late_slot;
  logic   early_step;
  logic   early_load;
  logic   late_step;
  logic   late_load;

  assign early_step = early_delayed && !early_armed && (read_valid || state_valid);
  assign early_load = early_step && early_count == '0;
  assign late_step = late_delayed && !late_armed && (product_valid || refill_valid);
  assign late_load = late_step && late_count == '0;

  // The refill tells whether a link can leave in its choice slot. One that cannot moves the late
  // lane's hold from the refill step to the slot after its slot time, so that a slot that comes
  // due meanwhile is popped at once.
  logic   late_shift;

  always_comb begin
    case (product_event.color)
      COLOR_GREEN: product_later = committed_need > 0 && excess_need > 0;
      COLOR_YELLOW: product_later = excess_need > 0;
      COLOR_COMMITTED: product_later = committed_need > 0;
      default: product_later = 1'b0;
    endcase
    if (!is_link || duplicate) begin
      product_later = 1'b0;
    end
  end

  assign late_shift = product_valid && late_armed && product_later;

  // A duplicate links nothing, so its product step ends both its lane and its hold
  logic   late_drop;

  assign late_drop = product_valid && is_link && duplicate;

  // Such a link departs at least one slot after its slot time, which lies at the choice slot or,
  // by the edge between a tick and the wheel's advance, one slot before it. In the first case its
  // bucket lies after the choice slot, and the hold moves there.
  logic [SLOT_BITS-1:0] later_slot;
  logic [SLOT_BITS-1:0] late_base;
  logic   late_move;

  assign later_slot = SLOT_BITS'((product_valid ? product_now : refill_now) + 1'b1);
  assign late_base = late_load ? cur_next : late_slot;
  assign late_move = product_valid ? product_later : refill_later;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_delayed <= 1'b0;
      early_armed <= 1'b0;
      late_delayed <= 1'b0;
      late_armed <= 1'b0;
    end else begin
      if (event_valid) begin
        early_delayed <= tap_link && event_delay != '0;
        early_armed <= tap_link && event_delay >= 4'd6;
      end else if (early_load) begin
        early_armed <= 1'b1;
      end
      if (elapse_valid) begin
        late_delayed <= early_delayed;
        late_armed <= early_armed || (early_delayed && early_count == '0);
      end else if (late_drop) begin
        late_delayed <= 1'b0;
        late_armed <= 1'b0;
      end else if (late_load) begin
        late_armed <= 1'b1;
      end
    end
  end

  logic early_clk;
  logic early_slot_clk;
  logic late_clk;
  logic late_slot_clk;

  cqm_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (event_valid || early_step),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  cqm_clock_gate u_early_slot_gate (
    .clk         (clk),
    .enable      (event_valid || early_load),
    .test_enable (scan_en),
    .gated_clk   (early_slot_clk)
  );

  cqm_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (elapse_valid || late_step),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  cqm_clock_gate u_late_slot_gate (
    .clk         (clk),
    .enable      (elapse_valid || late_load || late_shift),
    .test_enable (scan_en),
    .gated_clk   (late_slot_clk)
  );

  always_ff @(posedge early_clk) begin
    if (event_valid) begin
      early_count <= 3'(4'd5 - event_delay);
    end else begin
      early_count <= early_count - 1'b1;
    end
  end

  always_ff @(posedge early_slot_clk) begin
    early_slot <= cur_next;
  end

  always_ff @(posedge late_clk) begin
    if (elapse_valid) begin
      late_count <= early_count - 1'b1;
    end else begin
      late_count <= late_count - 1'b1;
    end
  end

  always_ff @(posedge late_slot_clk) begin
    if (elapse_valid) begin
      late_slot <= (early_armed || !early_delayed) ? early_slot : cur_next;
    end else begin
      late_slot <= late_base + SLOT_BITS'(late_move && later_slot != late_base);
    end
  end

  logic [2:0] choice_advances;
  logic [3:0] choice_back;
  logic [TIME_WIDTH-1:0] choice_time;
  logic [SLOT_BITS-1:0] choice_slot;

  always_comb begin
    choice_advances = '0;
    for (int j = 0; j < 6; j++) begin
      if (4'(j + 1) < wait_delay && advance_history[j]) begin
        choice_advances = choice_advances + 1'b1;
      end
    end
  end

  assign choice_back = {1'b0, choice_advances};
  assign choice_time = (wait_delay == '0) ? cur_time_next : wheel_time - TIME_WIDTH'(choice_back);
  assign choice_slot = (wait_delay == '0) ? cur_next
                     : (wheel_slot >= SLOT_BITS'(choice_back)) ? wheel_slot - SLOT_BITS'(choice_back)
                     : wheel_slot + SLOT_BITS'(SLOTS) - SLOT_BITS'(choice_back);

  // Bucket choice, departure and distance from the next current slot
  logic   use_excess;
  logic   shaped;
  logic [WAIT_BITS:0] chosen_wait;
  logic   clamped;
  logic [15:0] departure;
  logic [15:0] behind;
  logic signed [17:0] distance;
  logic [15:0] delta;

  always_comb begin
    case (wait_color)
      COLOR_GREEN: use_excess = !wait_committed_ok && (wait_excess_ok || wait_excess < wait_committed);
      COLOR_YELLOW: use_excess = 1'b1;
      COLOR_COMMITTED: use_excess = 1'b0;
      default: use_excess = 1'b0;
    endcase
  end

  assign shaped = wait_color != COLOR_UNSHAPED;
  assign chosen_wait = use_excess ? wait_excess : wait_committed;
  assign clamped = shaped && chosen_wait > (WAIT_BITS + 1)'(HORIZON);
  assign departure = !shaped ? '0 : clamped ? 16'(HORIZON) : chosen_wait[15:0];

  // A slot time up to 16 behind the current slot is a departure already due, not one far ahead
  assign behind = wait_now - choice_time;
  assign distance = $signed({2'b0, departure}) + ((&behind[15:4]) ? $signed({2'b11, behind}) : $signed({2'b00, behind}));
  assign delta = (distance < 0) ? '0 : (distance > 18'(DELTA_MAX)) ? 16'(DELTA_MAX) : distance[15:0];

  // Drain hold from the departure step on. Within a lap the bucket is the departure slot's own,
  // since the wheel's slot is its slot time modulo SLOTS. A lapped bucket is known only after
  // the division and lies 1 to LAP_LENGTH slots after the choice slot, so the slot after the choice
  // slot stands in for it. A departure already due takes the choice slot itself.
  logic [SLOT_BITS-1:0] target_slot;
  logic   beyond_lap;

  assign target_slot = SLOT_BITS'(wait_now + departure);
  assign beyond_lap = distance < 0 || distance >= 18'(LAP_LENGTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depart_valid <= 1'b0;
      writeback_pending <= 1'b0;
      clamp <= 1'b0;
    end else begin
      depart_valid <= wait_valid && wait_insert;
      clamp <= wait_valid && wait_insert && clamped;
      if (wait_valid && wait_writes) begin
        writeback_pending <= 1'b1;
      end else if (!event_valid) begin
        writeback_pending <= 1'b0;
      end
    end
  end

  logic depart_clk;
  logic record_clk;

  cqm_clock_gate u_depart_gate (
    .clk         (clk),
    .enable      (wait_valid),
    .test_enable (scan_en),
    .gated_clk   (depart_clk)
  );

  cqm_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (wait_valid && wait_writes),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge depart_clk) begin
    depart_queue <= wait_queue;
    depart_grade <= !shaped ? GRADE_UNSHAPED : clamped ? GRADE_CLAMPED : use_excess ? GRADE_EXCESS : GRADE_COMMITTED;
    depart_delta <= delta - 16'(delta != '0);
    depart_ahead <= delta != '0;
    depart_snap <= choice_slot;
    depart_floor <= (delta != '0) ? choice_slot + 1'b1 : choice_slot;
    depart_beyond <= beyond_lap;
  end

  always_ff @(posedge record_clk) begin
    record_committed <= use_excess ? wait_committed_refilled : wait_committed_charged;
    record_excess <= use_excess ? wait_excess_charged : wait_excess_refilled;
  end

  assign insert_soon = depart_valid;

  // Division by the lap length: reciprocal multiply, then the remainder. A departure after the
  // choice slot takes a bucket 1 to LAP_LENGTH slots after it, never the choice slot itself, so
  // that its hold can move on once the refill shows that it is not due there.
  logic   divide_ahead;
  logic [33:0] quotient_product;

  assign quotient_product = depart_delta * 18'(RECIPROCAL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= depart_valid;
    end
  end

  logic divide_clk;

  cqm_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (depart_valid),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    divide_queue <= depart_queue;
    divide_delta <= depart_delta;
    divide_ahead <= depart_ahead;
    divide_laps <= quotient_product[RECIPROCAL_SHIFT +: LAPS_WIDTH];
    divide_snap <= depart_snap;
  end

  logic [15:0] offset;
  logic [SLOT_BITS:0] bucket_sum;

  assign offset = divide_delta - divide_laps * 16'(LAP_LENGTH);
  assign bucket_sum = (SLOT_BITS + 1)'(divide_snap) + (SLOT_BITS + 1)'(offset) + (SLOT_BITS + 1)'(divide_ahead);
  assign insert_valid = divide_valid;
  assign insert_queue = divide_queue;
  assign insert_laps = divide_laps;
  assign insert_bucket = (bucket_sum >= (SLOT_BITS + 1)'(SLOTS)) ? SLOT_BITS'(bucket_sum - (SLOT_BITS + 1)'(SLOTS)) : SLOT_BITS'(bucket_sum);

  // Bucket hold of the departure and division steps. The register takes the departure slot's
  // bucket at the wait step and the stand-in of a lapped bucket at the departure step, so that
  // every hold slot comes straight from a register.
  logic [SLOT_BITS-1:0] bucket_hold;
  logic bucket_clk;

  cqm_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (wait_valid || (depart_valid && depart_beyond)),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket_hold <= wait_valid ? target_slot : depart_floor;
  end

  // Drain holds: the bucket of an insertion in flight, or its choice slot until that is known
  assign hold_valid[0] = (depart_valid && !depart_beyond) || divide_valid;
  assign hold_slot[0] = bucket_hold;
  assign hold_valid[1] = depart_valid && depart_beyond;
  assign hold_slot[1] = depart_floor;
  assign hold_valid[2] = early_armed && (read_valid || state_valid || elapse_valid);
  assign hold_slot[2] = early_slot;
  assign hold_valid[3] = late_armed && (product_valid || refill_valid || wait_valid);
  assign hold_slot[3] = late_slot;

  // The checks start with the first reset, because the state before it is unknown or random.
  // Nothing else reads this flag, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else begin
      checks_armed <= checks_armed;
    end
  end

  // The top's buffer holds an event for six edges at most (tests/formal), and no lane covers more
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) event_valid |-> event_delay <= 4'd6);
  // A delayed link holds the drain at its choice slot before the choice is made
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) wait_valid && wait_insert && wait_delay != '0 |-> late_armed && late_slot == choice_slot + SLOT_BITS'(wait_later && SLOT_BITS'(wait_now + 1'b1) != choice_slot));
  // A link whose hold moved on takes a bucket after its choice slot. Its slot time is at most one
  // behind the wheel's at the choice, and not one behind once the hold has moved.
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) wait_valid && wait_delay != '0 && wait_later |-> !(&behind[15:4]) || behind == 16'hFFFF);
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) wait_valid && wait_delay != '0 && wait_insert && wait_later && SLOT_BITS'(wait_now + 1'b1) != choice_slot |-> delta != '0);

  // Flag arrays: a new link wins over a release clear, an update wins over the scrub. Each group
  // of 16 queues has its own gates, opened for any operation on a queue of the group, and every
  // flag keeps its own condition inside. Gates of registers with a reset are also open during
  // reset, because a reset that is already low when simulation starts has no edge.
  logic link_set;

  assign link_set = product_valid && is_link && !duplicate;

  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : gen_flags
    localparam logic [3:0] GROUP = 4'(g);

    logic linked_load;
    logic aged_load;
    logic grades_load;
    logic linked_clk;
    logic aged_clk;
    logic grades_clk;

    assign linked_load = (product_valid && product_event.queue[7:4] == GROUP) || (release_valid && release_queue[7:4] == GROUP) || !rst_n;
    assign aged_load = (refill_valid && refill_queue[7:4] == GROUP) || (scrub_check_valid && scrub_check_queue[7:4] == GROUP) || !rst_n;
    assign grades_load = depart_valid && depart_queue[7:4] == GROUP;

    cqm_clock_gate u_linked_gate (
      .clk         (clk),
      .enable      (linked_load),
      .test_enable (scan_en),
      .gated_clk   (linked_clk)
    );

    cqm_clock_gate u_aged_gate (
      .clk         (clk),
      .enable      (aged_load),
      .test_enable (scan_en),
      .gated_clk   (aged_clk)
    );

    cqm_clock_gate u_grades_gate (
      .clk         (clk),
      .enable      (grades_load),
      .test_enable (scan_en),
      .gated_clk   (grades_clk)
    );

    for (genvar k = 0; k < FLAG_WIDTH; k++) begin : gen_queue
      localparam logic [QUEUE_WIDTH-1:0] QUEUE = QUEUE_WIDTH'(g * FLAG_WIDTH + k);

      always_ff @(posedge linked_clk or negedge rst_n) begin
        if (!rst_n) begin
          linked[QUEUE] <= 1'b0;
        end else if (link_set && product_event.queue == QUEUE) begin
          linked[QUEUE] <= 1'b1;
        end else if (release_valid && release_queue == QUEUE) begin
          linked[QUEUE] <= 1'b0;
        end
      end

      always_ff @(posedge aged_clk or negedge rst_n) begin
        if (!rst_n) begin
          aged[QUEUE] <= 1'b1;
        end else if (refill_valid && refill_writes && refill_queue == QUEUE) begin
          aged[QUEUE] <= 1'b0;
        end else if (scrub_age && scrub_check_queue == QUEUE) begin
          aged[QUEUE] <= 1'b1;
        end
      end

      always_ff @(posedge grades_clk) begin
        if (depart_queue[3:0] == QUEUE[3:0]) begin
          grades[QUEUE] <= depart_grade;
        end
      end
    end
  end

  assign release_grade = grades[release_queue];

  // State clear after reset
  logic init_clk;

  cqm_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (!init_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_index <= '0;
      init_done <= 1'b0;
    end else begin
      init_index <= init_index + 1'b1;
      init_done <= init_index == 8'hFF;
    end
  end

  assign ready = init_done;

  // Scrub, one queue per slot. The visit is skipped only for an update whose aged clear comes
  // before the scrub's check while its write-back is still to land: a writing event in its
  // product, refill or wait step, or a pending write-back. An earlier update clears the flag on or
  // after the check's edge and wins, and an event that writes no state never holds the scrub off.
  assign scrub_blocked = (product_valid && product_writes && product_event.queue == scrub_index)
                      || (refill_valid && refill_writes && refill_queue == scrub_index)
                      || (wait_valid && wait_writes && wait_queue == scrub_index)
                      || (writeback_pending && record_queue == scrub_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_due <= 1'b0;
      scrub_read_valid <= 1'b0;
      scrub_check_valid <= 1'b0;
    end else begin
      scrub_due <= tick || (scrub_due && !scrub_read);
      scrub_read_valid <= scrub_read;
      scrub_check_valid <= scrub_read_valid && !scrub_read_blocked;
    end
  end

  logic scrub_index_clk;
  logic scrub_read_clk;
  logic scrub_check_clk;

  cqm_clock_gate u_scrub_index_gate (
    .clk         (clk),
    .enable      (scrub_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scrub_index_clk)
  );

  cqm_clock_gate u_scrub_read_gate (
    .clk         (clk),
    .enable      (scrub_read),
    .test_enable (scan_en),
    .gated_clk   (scrub_read_clk)
  );

  cqm_clock_gate u_scrub_check_gate (
    .clk         (clk),
    .enable      (scrub_read_valid),
    .test_enable (scan_en),
    .gated_clk   (scrub_check_clk)
  );

  always_ff @(posedge scrub_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_index <= '0;
    end else begin
      scrub_index <= scrub_index + 1'b1;
    end
  end

  always_ff @(posedge scrub_read_clk) begin
    scrub_read_queue <= scrub_index;
    scrub_read_blocked <= scrub_blocked;
  end

  always_ff @(posedge scrub_check_clk) begin
    scrub_check_queue <= scrub_read_queue;
    scrub_check_last <= state_read_data.last;
  end

  logic [TIME_WIDTH-1:0] scrub_elapsed;

  assign scrub_elapsed = time_next - scrub_check_last;
  assign scrub_age = scrub_check_valid && scrub_elapsed[TIME_WIDTH-1];

endmodule
