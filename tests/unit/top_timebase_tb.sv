// Tick schedule of the time base after reset and after period changes
`timescale 1ns/1ps
module top_timebase_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n;
  logic [15:0] slot_period = 16'd64;
  logic        tick;
  logic [15:0] slot_time;
  int          cycle = 0;
  int          errors = 0;

  always #3.733 clk = ~clk;

  cqm_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  cqm_timebase dut (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .slot_period (slot_period),
    .tick        (tick),
    .slot_time   (slot_time)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected schedule: t(1) = r + 1 + 64, then each slot takes the period held
  // at the previous tick edge.
  int release_edge;
  int next_tick;
  int slot;
  int period_at_edge [int];

  always @(posedge clk) begin
    period_at_edge[cycle + 1] = slot_period;
  end

  task automatic check_schedule(input int ticks);
    repeat (ticks) begin
      @(negedge clk);
      while (!tick) begin
        if (cycle > next_tick) begin
          $error("tick for slot %0d missing at edge %0d", slot, next_tick);
          errors++;
          return;
        end
        @(negedge clk);
      end
      if (cycle != next_tick) begin
        $error("tick for slot %0d at edge %0d, expected %0d", slot, cycle, next_tick);
        errors++;
      end
      if (slot_time != 16'(slot)) begin
        $error("SLOT_TIME %0d after tick %0d", slot_time, slot);
        errors++;
      end
      @(negedge clk);
      if (tick) begin
        $error("tick longer than one cycle at slot %0d", slot);
        errors++;
      end
      next_tick = next_tick + period_at_edge[next_tick];
      slot++;
    end
  endtask

  initial begin
    #100;
    // Release rst_n between edges; the first edge after it is r.
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    release_edge = cycle + 1;
    next_tick = release_edge + 1 + 64;
    slot = 1;
    check_schedule(3);

    // Change the period in the middle of a slot, and again right at a tick
    // edge, where the old value must still govern the next slot.
    repeat (10) @(posedge clk);
    #1 slot_period = 16'd9;
    check_schedule(4);
    while (cycle != next_tick - 1) @(posedge clk);
    #1 slot_period = 16'd20;
    check_schedule(1);
    #1 slot_period = 16'd8;
    check_schedule(5);

    // a second reset restarts the schedule
    #1 rst_n = 1'b0;
    slot_period = 16'd64;
    repeat (3) @(posedge clk);
    #3 rst_n = 1'b1;
    release_edge = cycle + 1;
    next_tick = release_edge + 1 + 64;
    slot = 1;
    check_schedule(2);

    if (errors == 0) begin
      $display("top_timebase_tb: 1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("top_timebase_tb: 0 passed, 1 failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
