// Two-state random start with both resets low from time zero
`timescale 1ns/10ps

module reset_start_tb;

  localparam int RESET_CYCLES = 6;
  localparam int CLEAR_CYCLES = 256;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   errors = 0;

  always #3.733 clk = ~clk;
  always #10.0 pclk = ~pclk;

  draba_cqm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (12'd0),
    .pwdata      (32'd0),
    .pstrb       (4'd0),
    .pprot       (3'd0),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .evt0_valid  (1'b0),
    .evt0_data   (28'd0),
    .evt0_ready  (),
    .rel0_valid  (),
    .rel0_data   (),
    .rel0_credit (1'b0),
    .evt1_valid  (1'b0),
    .evt1_data   (28'd0),
    .evt1_ready  (),
    .rel1_valid  (),
    .rel1_data   (),
    .rel1_credit (1'b0),
    .evt2_valid  (1'b0),
    .evt2_data   (28'd0),
    .evt2_ready  (),
    .rel2_valid  (),
    .rel2_data   (),
    .rel2_credit (1'b0),
    .evt3_valid  (1'b0),
    .evt3_data   (28'd0),
    .evt3_ready  (),
    .rel3_valid  (),
    .rel3_data   (),
    .rel3_credit (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    ()
  );

  task automatic expect_value(string name, logic [255:0] value, logic [255:0] expected);
    if (value !== expected) begin
      $display("ERROR %s is %h, expected %h", name, value, expected);
      errors++;
    end
  endtask

  // registers with a reset, read while the reset is still asserted
  task automatic check_reset_values();
    expect_value("u_regs.slot_period", dut.u_regs.slot_period, 256'd64);
    expect_value("u_timebase.slot_time", dut.u_timebase.slot_time, 256'd0);
    expect_value("u_port0.u_shaper.linked", dut.u_port0.u_shaper.linked, '0);
    expect_value("u_port0.u_shaper.aged", dut.u_port0.u_shaper.aged, '1);
    expect_value("u_port0.u_shaper.init_index", dut.u_port0.u_shaper.init_index, '0);
    expect_value("u_port0.u_shaper.init_done", dut.u_port0.u_shaper.init_done, '0);
    expect_value("u_port0.u_shaper.scrub_index", dut.u_port0.u_shaper.scrub_index, '0);
    expect_value("u_port0.u_release.lane_data", dut.u_port0.u_release.lane_data, '0);
    expect_value("u_port0.u_bitmap.slot_time", dut.u_port0.u_bitmap.slot_time, '0);
    expect_value("u_port3.u_shaper.linked", dut.u_port3.u_shaper.linked, '0);
    expect_value("u_port3.u_shaper.aged", dut.u_port3.u_shaper.aged, '1);
    expect_value("u_port3.u_shaper.init_done", dut.u_port3.u_shaper.init_done, '0);
  endtask

  initial begin
    int cycles;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    check_reset_values();

    // the state clear takes 256 edges before ready
    rst_n = 1'b1;
    presetn = 1'b1;
    cycles = 0;
    while (!dut.u_port0.u_shaper.init_done && cycles < 2 * CLEAR_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles < CLEAR_CYCLES) begin
      $display("ERROR ready after %0d edges, before the state clear ended", cycles);
      errors++;
    end
    if (!dut.u_port0.u_shaper.init_done) begin
      $display("ERROR no ready after %0d edges", cycles);
      errors++;
    end

    if (errors == 0) begin
      $display("RESET START PASS");
    end else begin
      $display("RESET START FAIL");
    end
    $finish;
  end

endmodule
