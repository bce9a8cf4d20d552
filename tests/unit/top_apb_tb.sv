// Register access, pslverr cases, table access and resets during APB transfers
`timescale 1ns/1ps
module top_apb_tb;

`include "top_common.svh"

  logic [31:0] data;
  int          refused = 0;
  int          taken = 0;
  int          abandoned = 0;
  logic [11:0] unmapped [7] = '{12'h024, 12'h028, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'hFFC};

  task automatic check_defaults();
    apb_check(ID, 32'h43514D01);
    apb_check(SLOT_PERIOD, 32'd64);
    apb_check(TABLE_CTRL, 32'd0);
    for (int word = 0; word < 4; word++) begin
      apb_check(TABLE_DATA0 + 12'(4 * word), 32'd0);
    end
    for (int index = 0; index < 16; index++) begin
      apb_check(EVENT_COUNT0 + 12'(4 * index), 32'd0);
    end
  endtask

  // Write SLOT_PERIOD and pulse rst_n for three clk cycles, offset from the
  // start of the transfer. The transfer must end with pslverr exactly when the
  // reset fell before its last edge, and the register must be back at 64.
  task automatic core_reset_during_write(input real offset);
    logic [31:0] unused;
    logic        error;
    real         start;
    real         fall;
    @(posedge pclk);
    start = $realtime + 1.0;
    fork
      apb_transfer(1'b1, SLOT_PERIOD, 32'h0000_0100, 4'hF, unused, error);
      begin
        #(1.0 + offset);
        fall = $realtime;
        rst_n = 1'b0;
        #(3 * 2 * clk_half + 0.5);
        rst_n = 1'b1;
      end
    join
    refused += int'(error);
    if (error !== (fall < last_edge)) begin
      $error("core reset %0.1f ns into a write: pslverr %b, reset at %0.1f, end at %0.1f", offset, error, fall, last_edge);
      errors++;
    end
    repeat (4) @(posedge pclk);
    apb_check(SLOT_PERIOD, 32'd64);
  endtask

  // Start a write of TABLE_DATA0, assert presetn for three pclk cycles during
  // it and write TABLE_DATA1 at once after. DATA0 must hold the old or the new
  // word, never a mix, and DATA1 must take exactly its own write.
  task automatic apb_reset_during_write(input real offset);
    logic [31:0] unused;
    logic        error;
    apb_write(TABLE_DATA0, 32'h1111_1111);
    apb_write(TABLE_DATA0 + 12'd4, 32'h2222_2222);
    @(posedge pclk);
    fork
      apb_transfer(1'b1, TABLE_DATA0, 32'hAAAA_AAAA, 4'hF, unused, error);
      begin
        #(1.0 + offset);
        presetn = 1'b0;
        #1;
        if (pready !== 1'b0 || pslverr !== 1'b0) begin
          $error("pready or pslverr high in presetn");
          errors++;
        end
        repeat (3) @(posedge pclk);
        #2 presetn = 1'b1;
      end
    join
    apb_write(TABLE_DATA0 + 12'd4, 32'h0000_5555, 4'b0011);
    apb_read(TABLE_DATA0, data);
    taken += int'(data === 32'hAAAA_AAAA);
    abandoned += int'(data === 32'h1111_1111);
    if (data !== 32'h1111_1111 && data !== 32'hAAAA_AAAA) begin
      $error("presetn %0.1f ns into a write left TABLE_DATA0 = 0x%08h", offset, data);
      errors++;
    end
    apb_check(TABLE_DATA0 + 12'd4, 32'h2222_5555);
  endtask

  initial begin
    // APB side quiet in presetn, even with psel high
    psel = 1'b1;
    penable = 1'b1;
    repeat (5) begin
      @(negedge pclk);
      if (pready !== 1'b0 || pslverr !== 1'b0) begin
        $error("pready or pslverr high in presetn");
        errors++;
      end
    end
    psel = 1'b0;
    penable = 1'b0;

    // access while the core is still in reset
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_read(ID, data, 1'b1);
    apb_write(SLOT_PERIOD, 32'd100, 4'hF, 1'b1);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    // reset values
    apb_check(STATUS, 32'd0);
    check_defaults();
    apb_read(SLOT_TIME, data);

    // unmapped addresses and read-only registers
    foreach (unmapped[index]) begin
      logic [11:0] address;
      address = unmapped[index];
      apb_read(address, data, 1'b1);
      if (data !== 32'd0) begin
        $error("unmapped read 0x%03h returned 0x%08h", address, data);
        errors++;
      end
      apb_write(address, 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    apb_write(ID, 32'd0, 4'hF, 1'b1);
    apb_write(SLOT_TIME, 32'hFFFF, 4'hF, 1'b1);
    apb_write(STATUS, 32'hF, 4'hF, 1'b1);
    for (int index = 0; index < 16; index++) begin
      apb_write(EVENT_COUNT0 + 12'(4 * index), 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    check_defaults();

    // SLOT_PERIOD: strobes, floor of 8, upper half not stored
    apb_write(SLOT_PERIOD, 32'hABCD_1234);
    apb_check(SLOT_PERIOD, 32'h0000_1234);
    apb_write(SLOT_PERIOD, 32'h0000_56FF, 4'b0001);
    apb_check(SLOT_PERIOD, 32'h0000_12FF);
    apb_write(SLOT_PERIOD, 32'h0000_5600, 4'b0010);
    apb_check(SLOT_PERIOD, 32'h0000_56FF);
    apb_write(SLOT_PERIOD, 32'd3);
    apb_check(SLOT_PERIOD, 32'd8);
    apb_write(SLOT_PERIOD, 32'd0, 4'b0001);
    apb_check(SLOT_PERIOD, 32'd8);
    apb_write(SLOT_PERIOD, 32'd9);
    apb_check(SLOT_PERIOD, 32'd9);
    apb_write(SLOT_PERIOD, 32'd64);

    // table data words with strobes
    for (int word = 0; word < 4; word++) begin
      apb_write(TABLE_DATA0 + 12'(4 * word), 32'h0101_0101 * (word + 1));
    end
    apb_write(TABLE_DATA0 + 12'd8, 32'hEEDD_CCBB, 4'b1010);
    apb_check(TABLE_DATA0, 32'h0101_0101);
    apb_check(TABLE_DATA0 + 12'd4, 32'h0202_0202);
    apb_check(TABLE_DATA0 + 12'd8, 32'hEE03_CC03);
    apb_check(TABLE_DATA0 + 12'd12, 32'h0404_0404);

    // TABLE_CTRL fields; the command reads back 0, command 3 does nothing
    apb_write(TABLE_CTRL, 32'h0000_015A);
    apb_check(TABLE_CTRL, 32'h0000_015A);
    apb_write(TABLE_CTRL, 32'h0003_00A5, 4'b0101);
    apb_check(TABLE_CTRL, 32'h0000_01A5);
    apb_write(TABLE_CTRL, 32'h0001_0000, 4'b0011);
    apb_check(TABLE_CTRL, 32'h0000_0000);

    // table write and read back, map and profile
    table_write_map(7, 32'hDEAD_BEEF);
    table_write_map(8, 32'h0102_0304);
    table_write_profile(200, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    table_write_profile(201, 128'hFFFF_0000_FFFF_0000_AAAA_5555_AAAA_5555);
    for (int word = 0; word < 4; word++) begin
      apb_write(TABLE_DATA0 + 12'(4 * word), 32'd0);
    end
    apb_write(TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b1, 8'd200});
    apb_check(TABLE_CTRL, 32'h0000_01C8);
    apb_check(TABLE_DATA0, 32'h7654_3210);
    apb_check(TABLE_DATA0 + 12'd4, 32'hFEDC_BA98);
    apb_check(TABLE_DATA0 + 12'd8, 32'h89AB_CDEF);
    apb_check(TABLE_DATA0 + 12'd12, 32'h0123_4567);
    apb_write(TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b0, 8'd7});
    apb_check(TABLE_DATA0, 32'hDEAD_BEEF);
    apb_check(TABLE_DATA0 + 12'd4, 32'hFEDC_BA98);
    apb_write(TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b0, 8'd8});
    apb_check(TABLE_DATA0, 32'h0102_0304);
    apb_write(TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b1, 8'd201});
    apb_check(TABLE_DATA0, 32'hAAAA_5555);
    apb_check(TABLE_DATA0 + 12'd12, 32'hFFFF_0000);

    // partitions report ready
    wait_ready();
    repeat (4) @(posedge pclk);
    apb_check(STATUS, 32'hF);

    // core reset at every point of a write, in half pclk cycles
    for (int step = 0; step < 24; step++) begin
      core_reset_during_write(step * pclk_half + 0.37 * step);
    end

    $display("core reset during a write: %0d of 24 ended with pslverr", refused);
    if (refused == 0 || refused == 24) begin
      $error("core reset offsets do not cover both outcomes");
      errors++;
    end

    // the tables survive a core reset
    apb_write(TABLE_CTRL, {14'd0, 2'd2, 7'd0, 1'b0, 8'd7});
    apb_check(TABLE_DATA0, 32'hDEAD_BEEF);

    // presetn at every point of a write
    for (int step = 0; step < 24; step++) begin
      apb_reset_during_write(step * pclk_half + 0.61 * step);
    end
    $display("presetn during a write: %0d taken whole, %0d not taken", taken, abandoned);
    if (taken == 0 || abandoned == 0) begin
      $error("presetn offsets do not cover both outcomes");
      errors++;
    end
    apb_check(SLOT_PERIOD, 32'd64);

    // both resets together during a write
    apb_write(SLOT_PERIOD, 32'd77);
    fork
      begin
        logic [31:0] unused;
        logic        error;
        apb_transfer(1'b1, SLOT_PERIOD, 32'd99, 4'hF, unused, error);
      end
      begin
        #(3 * pclk_half);
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    apb_check(SLOT_PERIOD, 32'd64);
    apb_check(TABLE_DATA0, 32'd0);

    finish_bench("top_apb_tb");
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
