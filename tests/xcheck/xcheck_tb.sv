// Four-state run of the routed netlists from X: no control output may be unknown after reset
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CLK_HALF = 3.733;
  localparam real PCLK_HALF = 10.0;
  localparam int RESET_CYCLES = 5;
  localparam int READY_TIMEOUT = 1000;
  localparam int RELEASE_TIMEOUT = 200;
  localparam int TAIL_CYCLES = 100;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_CTRL = 12'h010;
  localparam logic [11:0] ADDR_TABLE_DATA0 = 12'h014;
  localparam logic [11:0] ADDR_EVENT_COUNT0 = 12'h040;
  localparam logic [11:0] ADDR_RELEASE_COUNT1 = 12'h054;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic [3:0]  evt_valid = '0;
  logic [27:0] evt_data [4] = '{default: '0};
  wire  [3:0]  evt_ready;
  wire  [3:0]  rel_valid;
  wire  [9:0]  rel_data [4];
  logic [3:0]  rel_credit = '0;
  wire  [9:0]  scan_out;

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
    .pprot       (3'd0),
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
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

`ifdef XCHECK_CASE
  xcheck_case spoil ();
`endif

  always #(CLK_HALF * 1ns) clk = ~clk;
  always #(PCLK_HALF * 1ns) pclk = ~pclk;

  // output checks, from the release of both resets
  bit checking = 1'b0;
  int unknowns = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int releases [4] = '{default: 0};
  logic [9:0] last_release [4];

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= 10)
      $error("%t: %s is %s after reset", $realtime, name, value);
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      clk_checks++;
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(evt_ready[port])) unknown($sformatf("evt%0d_ready", port), $sformatf("%b", evt_ready[port]));
        if ($isunknown(rel_valid[port])) unknown($sformatf("rel%0d_valid", port), $sformatf("%b", rel_valid[port]));
        if (rel_valid[port] === 1'b1) begin
          if ($isunknown(rel_data[port])) unknown($sformatf("rel%0d_data", port), $sformatf("%b", rel_data[port]));
          releases[port]++;
          last_release[port] = rel_data[port];
        end
      end
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      pclk_checks++;
      if ($isunknown(pready)) unknown("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) unknown("pslverr", $sformatf("%b", pslverr));
      if (psel && penable && pready === 1'b1 && $isunknown(prdata)) unknown("prdata", $sformatf("%b", prdata));
    end
  end

  // APB: inputs change half a period after the edge that samples them
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] value, output logic error);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 100) $fatal(1, "APB access to 0x%03h got no pready", address);
    end while (pready !== 1'b1);
    value = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    apb(1'b1, address, data, value, error);
    if (error !== 1'b0) $error("APB write of 0x%03h ends with pslverr %b", address, error);
  endtask

  task automatic reg_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    apb(1'b0, address, '0, value, error);
    $display("%t: APB read 0x%03h = 0x%08h, pslverr %b", $realtime, address, value, error);
    if (error !== 1'b0 || value !== expected)
      $error("APB read of 0x%03h gave 0x%08h (pslverr %b), expected 0x%08h", address, value, error, expected);
  endtask

  task automatic table_write(input bit profile, input int index, input logic [127:0] word);
    for (int part = 0; part < 4; part++)
      reg_write(ADDR_TABLE_DATA0 + 12'(4 * part), word[32 * part +: 32]);
    reg_write(ADDR_TABLE_CTRL, {14'd0, 2'd1, 7'd0, profile, 8'(index)});
  endtask

  task automatic send_event(input int port, input logic [27:0] data);
    @(negedge clk);
    evt_data[port] = data;
    evt_valid[port] = 1'b1;
    do @(posedge clk); while (evt_ready[port] !== 1'b1);
    @(negedge clk);
    evt_valid[port] = 1'b0;
    evt_data[port] = '0;
  endtask

  task automatic pulse_credits(input int port, input int count);
    repeat (count) begin
      @(negedge clk);
      rel_credit[port] = 1'b1;
      @(negedge clk);
      rel_credit[port] = 1'b0;
    end
  endtask

  // A green frame of 64 bytes against a committed burst of 2^20, so the queue departs at once.
  localparam logic [63:0] PROFILE_LOW = {2'b00, 22'd1048576, 20'd16, 20'd16};
  localparam logic [63:0] PROFILE_HIGH = {22'd1048576, 21'd65536, 21'd65536};
  localparam logic [27:0] EVENT_UNSHAPED = {2'd0, 2'd3, 16'd64, 8'd5};
  localparam logic [27:0] EVENT_GREEN = {2'd0, 2'd0, 16'd64, 8'd6};

  initial begin
    int waited;
    $timeformat(-9, 1, " ns", 1);

    // both resets from time 0, checks from their release
    repeat (RESET_CYCLES) @(negedge pclk);
    if (!$isunknown(dut.\u_apb.held_write_data[0] ))
      $fatal(1, "the APB holding register, which has no reset, is not X: the run did not start from X");
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    waited = 0;
    while (evt_ready[1:0] !== 2'b11) begin
      @(posedge clk);
      waited++;
      if (waited > READY_TIMEOUT) $fatal(1, "evt0_ready and evt1_ready still %b after %0d cycles", evt_ready[1:0], waited);
    end
    $display("%t: ports 0 and 1 ready %0d cycles after reset", $realtime, waited);

    // map words 1 and 65 (queues 4 to 7 of ports 0 and 1) name profile 1
    table_write(1'b0, 1, {96'd0, 32'h01010101});
    table_write(1'b0, 65, {96'd0, 32'h01010101});
    table_write(1'b1, 1, {PROFILE_HIGH, PROFILE_LOW});

    // credits, then one event on each port
    fork
      pulse_credits(0, 2);
      pulse_credits(1, 2);
    join
    fork
      send_event(0, EVENT_UNSHAPED);
      send_event(1, EVENT_GREEN);
    join

    // both releases
    waited = 0;
    while (releases[0] == 0 || releases[1] == 0) begin
      @(posedge clk);
      waited++;
      if (waited > RELEASE_TIMEOUT) $fatal(1, "releases seen on ports 0 and 1: %0d and %0d", releases[0], releases[1]);
    end
    $display("%t: releases rel0_data 0x%03h, rel1_data 0x%03h", $realtime, last_release[0], last_release[1]);
    if (last_release[0] !== {2'd3, 8'd5}) $error("rel0_data 0x%03h, expected queue 5 with grade 3", last_release[0]);
    if (last_release[1] !== {2'd0, 8'd6}) $error("rel1_data 0x%03h, expected queue 6 with grade 0", last_release[1]);

    // register reads
    reg_read(ADDR_ID, 32'h43514D01);
    reg_read(ADDR_STATUS, 32'h0000000F);
    reg_read(ADDR_EVENT_COUNT0, 32'd1);
    reg_read(ADDR_RELEASE_COUNT1, 32'd1);

    repeat (TAIL_CYCLES) @(posedge clk);
    $display("xcheck: %0d clk and %0d pclk edges checked, %0d releases, %0d unknown outputs",
             clk_checks, pclk_checks, releases.sum(), unknowns);
    if (unknowns == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
