// Wheel search and slot pointers against a cycle model
`timescale 1ns/1ps

module port_bitmap_tb;
  import cqm_pkg::*;

  parameter int SLOTS = 256;
  parameter int SEED = 1;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  initial #1 rst_n = 1'b0;

  logic                      tick;
  logic                      state_clear;
  logic [15:0]               time_next;
  logic [15:0]               cur_time_next;
  logic [SLOT_BITS-1:0]      cur_next;
  logic                      set_valid;
  logic [SLOT_BITS-1:0]      set_slot;
  logic                      clear_valid;
  logic [SLOT_BITS-1:0]      clear_slot;
  logic [SLOT_BITS-1:0]      probe_slot;
  logic                      probe_set;
  logic [2:0]                hold_valid;
  logic [2:0][SLOT_BITS-1:0] hold_slot;
  logic                      pop_allowed;
  logic                      pop_start;
  logic [SLOT_BITS-1:0]      pop_slot;

  cqm_bitmap #(.SLOTS(SLOTS)) dut (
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

  // Model state
  bit          occupancy [SLOTS];
  int          slot_time;
  int          cur_time;
  int          cur;
  int          drain;
  int          cycles;
  int          pops;
  int          wraps;
  int          stalls;
  int          hold_stops;
  int          tick_rate;
  int          set_rate;
  bit          empties [3];
  int          emptied [3];

  task automatic stimulate();
    tick = $urandom_range(0, 99) < tick_rate;
    set_valid = $urandom_range(0, 99) < set_rate;
    set_slot = SLOT_BITS'((cur + $urandom_range(0, 40)) % SLOTS);
    clear_valid = empties[2] || $urandom_range(0, 99) < 5;
    clear_slot = empties[2] ? SLOT_BITS'(emptied[2]) : SLOT_BITS'($urandom_range(0, SLOTS - 1));
    probe_slot = SLOT_BITS'($urandom_range(0, SLOTS - 1));
    for (int h = 0; h < 3; h++) begin
      hold_valid[h] = $urandom_range(0, 5) == 0;
      hold_slot[h] = SLOT_BITS'((cur + $urandom_range(0, 3)) % SLOTS);
    end
    pop_allowed = $urandom_range(0, 99) < 70;
    state_clear = cycles % 10000 >= 9996;
  endtask

  // Expected outputs for the cycle, then the model's next state
  task automatic check_and_step();
    bit occupied [SLOTS];
    bit hit [SLOTS];
    int lag;
    bit advance;
    int last;
    int span;
    bit found;
    int slot;
    lag = (cur - drain + SLOTS) % SLOTS;
    advance = (slot_time != cur_time || tick) && lag < LAG_MAX;
    last = (cur + int'(advance)) % SLOTS;
    for (int i = 0; i < SLOTS; i++) begin
      occupied[i] = occupancy[i] && !(clear_valid && clear_slot == i);
      hit[i] = occupied[i];
    end
    for (int h = 0; h < 3; h++) begin
      if (hold_valid[h]) begin
        hit[hold_slot[h]] = 1'b1;
      end
    end
    span = (last - drain + SLOTS) % SLOTS;
    found = 1'b0;
    slot = last;
    for (int i = 0; i <= span && !found; i++) begin
      if (hit[(drain + i) % SLOTS]) begin
        found = 1'b1;
        slot = (drain + i) % SLOTS;
      end
    end
    if (cur_next != SLOT_BITS'(last) || cur_time_next != 16'(cur_time + int'(advance)) || time_next != 16'(slot_time + int'(tick))) begin
      $fatal(1, "cycle %0d: pointers %0d %0d %0d, expected %0d %0d %0d", cycles, cur_next, cur_time_next, time_next, last, 16'(cur_time + int'(advance)), 16'(slot_time + int'(tick)));
    end
    if (probe_set != occupied[probe_slot]) begin
      $fatal(1, "cycle %0d: probe of slot %0d gave %b", cycles, probe_slot, probe_set);
    end
    if (pop_start != (found && occupied[slot] && pop_allowed)) begin
      $fatal(1, "cycle %0d: pop %b, expected %b at slot %0d from drain %0d to %0d", cycles, pop_start, found && occupied[slot] && pop_allowed, slot, drain, last);
    end
    if (found && pop_slot != SLOT_BITS'(slot)) begin
      $fatal(1, "cycle %0d: search gave slot %0d, expected %0d", cycles, pop_slot, slot);
    end
    pops += int'(pop_start);
    empties[2] = empties[1];
    emptied[2] = emptied[1];
    empties[1] = empties[0];
    emptied[1] = emptied[0];
    empties[0] = pop_start && $urandom_range(0, 1) == 0;
    emptied[0] = slot;
    wraps += int'(found && slot < drain);
    stalls += int'(!advance && (slot_time != cur_time || tick));
    hold_stops += int'(found && !occupied[slot]);
    for (int i = 0; i < SLOTS; i++) begin
      occupancy[i] = !state_clear && (occupied[i] || (set_valid && set_slot == i));
    end
    drain = slot;
    cur = last;
    cur_time = (cur_time + int'(advance)) % 65536;
    slot_time = (slot_time + int'(tick)) % 65536;
  endtask

  initial begin
    int seed;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < SLOTS; i++) begin
      occupancy[i] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      empties[i] = 1'b0;
      emptied[i] = 0;
    end
    slot_time = 0;
    cur_time = 0;
    cur = 0;
    drain = 0;
    pops = 0;
    wraps = 0;
    stalls = 0;
    hold_stops = 0;
    tick = 1'b0;
    state_clear = 1'b0;
    set_valid = 1'b0;
    clear_valid = 1'b0;
    hold_valid = '0;
    pop_allowed = 1'b0;
    probe_slot = '0;
    set_slot = '0;
    clear_slot = '0;
    hold_slot = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (cycles = 0; cycles < 40000; cycles++) begin
      tick_rate = (cycles % 8000 < 2000) ? 90 : 12;
      set_rate = (cycles % 5000 < 1000) ? 60 : 20;
      stimulate();
      #1;
      check_and_step();
      @(posedge clk);
      #1;
    end
    $display("port_bitmap SLOTS=%0d seed %0d: %0d pops, %0d searches across the wrap, %0d owed cycles, %0d stops at a held slot", SLOTS, seed, pops, wraps, stalls, hold_stops);
    if (wraps == 0 || stalls == 0 || hold_stops == 0) begin
      $fatal(1, "a case was never exercised");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
