// Relink engine: one linked list of queues per wheel bucket, kept in the head, tail and next-link
// tables. Insertion appends at a bucket tail on port A of each table and release takes the bucket
// head on port B, each pipeline starting at most every second cycle. A popped head with laps left
// goes back through the lap buffer to the bucket one lap ahead. When both pipelines work on one
// bucket or one table address, the pop takes the tail or successor from the insertion in flight,
// and while a bucket is drained its current head is kept in registers.
module cqm_relink
  import cqm_pkg::*;
#(
  parameter int SLOTS = 256,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    event_valid,
  input  logic [SLOT_BITS-1:0]    event_bucket,
  input  logic [QUEUE_WIDTH-1:0]  event_queue,
  input  logic [LAPS_WIDTH-1:0]   event_laps,
  input  logic                    event_soon,
  output logic                    set_valid,
  output logic [SLOT_BITS-1:0]    set_slot,
  output logic                    clear_valid,
  output logic [SLOT_BITS-1:0]    clear_slot,
  output logic [SLOT_BITS-1:0]    probe_slot,
  input  logic                    probe_set,
  output logic                    hold_valid,
  output logic [SLOT_BITS-1:0]    hold_slot,
  input  logic                    pop_start,
  input  logic [SLOT_BITS-1:0]    pop_slot,
  output logic                    pop_allowed,
  input  logic [CREDIT_WIDTH-1:0] credit_count,
  output logic                    release_load,
  output logic [QUEUE_WIDTH-1:0]  release_queue
);

  localparam int LAP_LENGTH = SLOTS - 1 - LAG_MAX;
  localparam int LAP_INDEX_BITS = $clog2(LAP_DEPTH);

  typedef struct packed {
    logic [QUEUE_WIDTH-1:0] queue;
    logic [LAPS_WIDTH-1:0]  laps;
  } entry_t;

  typedef struct packed {
    entry_t                entry;
    logic [SLOT_BITS-1:0] bucket;
  } lap_move_t;

  // Table ports
  logic        head_a_enable;
  logic [7:0]  head_a_address;
  entry_t      head_a_write_data;
  logic [15:0] head_a_read_data;
  logic        head_b_enable;
  logic [7:0]  head_b_address;
  entry_t      head_b_read_data;

  logic        tail_a_enable;
  logic        tail_a_write;
  logic [7:0]  tail_a_address;
  logic [15:0] tail_a_write_data;
  logic [15:0] tail_a_read_data;
  logic        tail_b_enable;
  logic [7:0]  tail_b_address;
  logic [15:0] tail_b_read_data;

  logic        next_a_enable;
  logic [7:0]  next_a_address;
  entry_t      next_a_write_data;
  logic [15:0] next_a_read_data;
  logic        next_b_enable;
  logic [7:0]  next_b_address;
  entry_t      next_b_read_data;

  cqm_sram_2p_256x16 u_head (
    .clk          (clk),
    .a_enable     (head_a_enable),
    .a_write      (1'b1),
    .a_address    (head_a_address),
    .a_write_data (head_a_write_data),
    .a_read_data  (head_a_read_data),
    .b_enable     (head_b_enable),
    .b_write      (1'b0),
    .b_address    (head_b_address),
    .b_write_data (16'd0),
    .b_read_data  (head_b_read_data)
  );

  cqm_sram_2p_256x16 u_tail (
    .clk          (clk),
    .a_enable     (tail_a_enable),
    .a_write      (tail_a_write),
    .a_address    (tail_a_address),
    .a_write_data (tail_a_write_data),
    .a_read_data  (tail_a_read_data),
    .b_enable     (tail_b_enable),
    .b_write      (1'b0),
    .b_address    (tail_b_address),
    .b_write_data (16'd0),
    .b_read_data  (tail_b_read_data)
  );

  cqm_sram_2p_256x16 u_next (
    .clk          (clk),
    .a_enable     (next_a_enable),
    .a_write      (1'b1),
    .a_address    (next_a_address),
    .a_write_data (next_a_write_data),
    .a_read_data  (next_a_read_data),
    .b_enable     (next_b_enable),
    .b_write      (1'b0),
    .b_address    (next_b_address),
    .b_write_data (16'd0),
    .b_read_data  (next_b_read_data)
  );

  // Lap buffer
  lap_move_t [LAP_DEPTH-1:0] lap_moves;
  logic [LAP_INDEX_BITS-1:0] lap_write_index;
  logic [LAP_INDEX_BITS-1:0] lap_read_index;
  logic [LAP_INDEX_BITS:0] lap_count;
  logic lap_push;
  logic lap_take;
  lap_move_t lap_pushed;

  // Insertion pipeline
  logic                   insert_valid;
  logic [SLOT_BITS-1:0]   insert_bucket;
  entry_t                 insert_entry;
  logic                   insert_empty;
  logic                   append_valid;
  logic [SLOT_BITS-1:0]   append_bucket;
  entry_t                 append_entry;

  // Pop pipeline, stages a to d
  logic                   pop_a_valid;
  logic [SLOT_BITS-1:0]   pop_a_bucket;
  logic                   pop_a_kill;
  logic                   pop_a_live;
  logic                   pop_a_same_c;
  logic                   pop_a_same_d;

  logic                   pop_b_valid;
  logic [SLOT_BITS-1:0]   pop_b_bucket;
  logic                   pop_b_from_next;
  logic                   pop_b_from_forward;
  entry_t                 pop_b_forward;
  logic                   pop_b_tail_forward;
  logic [QUEUE_WIDTH-1:0] pop_b_tail_queue;
  entry_t                 pop_b_head;
  logic [QUEUE_WIDTH-1:0] pop_b_tail;
  logic                   pop_b_raw_last;
  logic                   pop_b_appended;
  entry_t                 pop_b_appended_entry;

  logic                   pop_c_valid;
  logic [SLOT_BITS-1:0]   pop_c_bucket;
  entry_t                 pop_c_head;
  logic                   pop_c_last;
  logic                   pop_c_override;
  logic                   pop_c_pending;
  entry_t                 pop_c_successor;

  logic                   pop_d_valid;
  logic [SLOT_BITS-1:0]   pop_d_bucket;
  logic                   pop_d_last;
  logic                   pop_d_override;
  entry_t                 pop_d_forward;
  entry_t                 pop_d_successor;

  logic                   context_valid;
  logic [SLOT_BITS-1:0]   context_bucket;
  entry_t                 context_head;

  // Insertion: load events first, lap moves only where no event can collide
  assign lap_take = lap_count != '0 && !insert_valid && !event_valid && !event_soon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= event_valid || lap_take;
    end
  end

  logic insert_clk;

  cqm_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (event_valid || lap_take),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    if (event_valid) begin
      insert_bucket <= event_bucket;
      insert_entry <= '{queue: event_queue, laps: event_laps};
    end else begin
      insert_bucket <= lap_moves[lap_read_index].bucket;
      insert_entry <= lap_moves[lap_read_index].entry;
    end
  end

  assign probe_slot = insert_bucket;
  assign insert_empty = !probe_set;
  assign hold_valid = insert_valid;
  assign hold_slot = insert_bucket;
  assign set_valid = insert_valid && insert_empty;
  assign set_slot = insert_bucket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= insert_valid && !insert_empty;
    end
  end

  logic append_clk;

  cqm_clock_gate u_append_gate (
    .clk         (clk),
    .enable      (insert_valid),
    .test_enable (scan_en),
    .gated_clk   (append_clk)
  );

  always_ff @(posedge append_clk) begin
    append_bucket <= insert_bucket;
    append_entry <= insert_entry;
  end

  // Empty bucket: head and tail written at once
  assign head_a_enable = set_valid;
  assign head_a_address = 8'(insert_bucket);
  assign head_a_write_data = insert_entry;

  // Nonempty bucket: tail read, then the old tail addresses the next-link write
  assign tail_a_enable = insert_valid || append_valid;
  assign tail_a_write = append_valid || set_valid;
  assign tail_a_address = append_valid ? 8'(append_bucket) : 8'(insert_bucket);
  assign tail_a_write_data = 16'(append_valid ? append_entry.queue : insert_entry.queue);

  assign next_a_enable = append_valid;
  assign next_a_address = tail_a_read_data[7:0];
  assign next_a_write_data = append_entry;

  // Pop stage a: table reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_a_valid <= 1'b0;
    end else begin
      pop_a_valid <= pop_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_start) begin
      pop_a_bucket <= pop_slot;
    end
  end

  // A pop of the bucket whose last queue left in stage c was started on a stale bitmap bit. A pop
  // of a successor that is still being linked waits one cycle, so that no queue leaves sooner
  // than through an empty bucket.
  assign pop_a_kill = pop_c_valid && (pop_c_last || pop_c_pending) && pop_c_bucket == pop_a_bucket;
  assign pop_a_live = pop_a_valid && !pop_a_kill;
  assign pop_a_same_c = pop_c_valid && pop_c_bucket == pop_a_bucket;
  assign pop_a_same_d = pop_d_valid && pop_d_bucket == pop_a_bucket;

  assign head_b_enable = pop_a_live;
  assign head_b_address = 8'(pop_a_bucket);
  assign tail_b_enable = pop_a_live;
  assign tail_b_address = 8'(pop_a_bucket);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_b_valid <= 1'b0;
    end else begin
      pop_b_valid <= pop_a_live;
    end
  end

  logic pop_b_clk;

  cqm_clock_gate u_pop_b_gate (
    .clk         (clk),
    .enable      (pop_a_live),
    .test_enable (scan_en),
    .gated_clk   (pop_b_clk)
  );

  // The head of a bucket being drained comes from the pop ahead, not from the head table
  always_ff @(posedge pop_b_clk) begin
    pop_b_bucket <= pop_a_bucket;
    pop_b_from_next <= pop_a_same_c && !pop_c_override;
    pop_b_from_forward <= pop_a_same_c ? pop_c_override : pop_a_same_d ? !pop_d_last : context_valid && context_bucket == pop_a_bucket;
    pop_b_forward <= pop_a_same_c ? pop_c_successor : pop_a_same_d ? pop_d_successor : context_head;
    pop_b_tail_forward <= tail_a_write && tail_a_address == 8'(pop_a_bucket);
    pop_b_tail_queue <= tail_a_write_data[7:0];
  end

  // Pop stage b: head and tail compared
  assign pop_b_head = pop_b_from_next ? next_b_read_data : pop_b_from_forward ? pop_b_forward : head_b_read_data;
  assign pop_b_tail = pop_b_tail_forward ? pop_b_tail_queue : tail_b_read_data[7:0];
  assign pop_b_raw_last = pop_b_head.queue == pop_b_tail;
  assign pop_b_appended = (insert_valid && insert_bucket == pop_b_bucket) || (append_valid && append_bucket == pop_b_bucket);
  assign pop_b_appended_entry = append_valid ? append_entry : insert_entry;

  assign release_load = pop_b_valid && pop_b_head.laps == '0;
  assign release_queue = pop_b_head.queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_c_valid <= 1'b0;
    end else begin
      pop_c_valid <= pop_b_valid;
    end
  end

  logic pop_c_clk;

  cqm_clock_gate u_pop_c_gate (
    .clk         (clk),
    .enable      (pop_b_valid),
    .test_enable (scan_en),
    .gated_clk   (pop_c_clk)
  );

  // An insertion that appends behind the popped tail becomes its successor
  always_ff @(posedge pop_c_clk) begin
    pop_c_bucket <= pop_b_bucket;
    pop_c_head <= pop_b_head;
    pop_c_last <= pop_b_raw_last && !pop_b_appended;
    pop_c_override <= pop_b_raw_last && pop_b_appended;
    pop_c_pending <= pop_b_raw_last && insert_valid && insert_bucket == pop_b_bucket;
    pop_c_successor <= pop_b_appended_entry;
  end

  // Pop stage c: successor read, bitmap clear, lap move
  assign next_b_enable = pop_c_valid && !pop_c_last && !pop_c_override;
  assign next_b_address = pop_c_head.queue;
  assign clear_valid = pop_c_valid && pop_c_last;
  assign clear_slot = pop_c_bucket;

  assign lap_push = pop_c_valid && pop_c_head.laps != '0;
  assign lap_pushed.entry = '{queue: pop_c_head.queue, laps: pop_c_head.laps - 1'b1};
  assign lap_pushed.bucket = (pop_c_bucket >= SLOT_BITS'(SLOTS - LAP_LENGTH)) ? pop_c_bucket - SLOT_BITS'(SLOTS - LAP_LENGTH) : pop_c_bucket + SLOT_BITS'(LAP_LENGTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_d_valid <= 1'b0;
    end else begin
      pop_d_valid <= pop_c_valid;
    end
  end

  logic pop_d_clk;

  cqm_clock_gate u_pop_d_gate (
    .clk         (clk),
    .enable      (pop_c_valid),
    .test_enable (scan_en),
    .gated_clk   (pop_d_clk)
  );

  always_ff @(posedge pop_d_clk) begin
    pop_d_bucket <= pop_c_bucket;
    pop_d_last <= pop_c_last;
    pop_d_override <= pop_c_override;
    pop_d_forward <= pop_c_successor;
  end

  // Pop stage d: successor known, kept as the bucket head
  assign pop_d_successor = pop_d_override ? pop_d_forward : next_b_read_data;

  logic context_clk;

  cqm_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (pop_d_valid),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else if (pop_d_valid) begin
      context_valid <= !pop_d_last;
    end
  end

  always_ff @(posedge context_clk) begin
    context_bucket <= pop_d_bucket;
    context_head <= pop_d_successor;
  end

  // Lap buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lap_write_index <= '0;
      lap_read_index <= '0;
      lap_count <= '0;
    end else begin
      lap_write_index <= lap_write_index + LAP_INDEX_BITS'(lap_push);
      lap_read_index <= lap_read_index + LAP_INDEX_BITS'(lap_take);
      lap_count <= lap_count + (LAP_INDEX_BITS + 1)'(lap_push) - (LAP_INDEX_BITS + 1)'(lap_take);
    end
  end

  // Lap buffer entries, each on its own gate
  for (genvar index = 0; index < LAP_DEPTH; index++) begin : gen_lap
    logic move_clk;

    cqm_clock_gate u_move_gate (
      .clk         (clk),
      .enable      (lap_push && lap_write_index == LAP_INDEX_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (move_clk)
    );

    always_ff @(posedge move_clk) begin
      lap_moves[index] <= lap_pushed;
    end
  end

  // Pop admission: one start every second cycle, a credit and a lap buffer entry for each pop in flight
  logic [LAP_INDEX_BITS+1:0] lap_reserved;

  assign lap_reserved = (LAP_INDEX_BITS + 2)'(lap_count) + (LAP_INDEX_BITS + 2)'(pop_b_valid) + (LAP_INDEX_BITS + 2)'(lap_push);
  assign pop_allowed = !pop_a_live && credit_count > CREDIT_WIDTH'(pop_b_valid) && lap_reserved < (LAP_INDEX_BITS + 2)'(LAP_DEPTH);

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

  // Ordering the forwarding relies on
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) event_valid |-> !insert_valid);
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) pop_b_valid && insert_valid && insert_bucket == pop_b_bucket |-> !insert_empty);
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) !(next_b_enable && next_a_enable && next_a_address == next_b_address));
  assert property (@(posedge clk) disable iff (!checks_armed || !rst_n) !(head_b_enable && head_a_enable && head_a_address == head_b_address));

endmodule
