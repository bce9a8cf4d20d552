// Clocks, pins and APB master shared by the top-level unit testbenches

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [3:0]  pstrb = 4'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [3:0]       evt_valid = 4'd0;
  logic [3:0][27:0] evt_data = '0;
  logic [3:0]       evt_ready;
  logic [3:0]       rel_valid;
  logic [3:0][9:0]  rel_data;
  logic [3:0]       rel_credit = 4'd0;
  logic [9:0]       scan_out;
  int               errors = 0;
  int               cycle = 0;

  real clk_half = 3.733;
  real pclk_half = 10.0;

  always #(clk_half) clk = ~clk;

  initial begin
    #(3.1);
    forever #(pclk_half) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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
    .rel0_valid  (rel_valid[0]),
    .rel0_data   (rel_data[0]),
    .rel0_credit (rel_credit[0]),
    .evt1_valid  (evt_valid[1]),
    .evt1_data   (evt_data[1]),
    .evt1_ready  (evt_ready[1]),
    .rel1_valid  (rel_valid[1]),
    .rel1_data   (rel_data[1]),
    .rel1_credit (rel_credit[1]),
    .evt2_valid  (evt_valid[2]),
    .evt2_data   (evt_data[2]),
    .evt2_ready  (evt_ready[2]),
    .rel2_valid  (rel_valid[2]),
    .rel2_data   (rel_data[2]),
    .rel2_credit (rel_credit[2]),
    .evt3_valid  (evt_valid[3]),
    .evt3_data   (evt_data[3]),
    .evt3_ready  (evt_ready[3]),
    .rel3_valid  (rel_valid[3]),
    .rel3_data   (rel_data[3]),
    .rel3_credit (rel_credit[3]),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SLOT_PERIOD = 12'h004;
  localparam logic [11:0] SLOT_TIME = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] TABLE_CTRL = 12'h010;
  localparam logic [11:0] TABLE_DATA0 = 12'h014;
  localparam logic [11:0] EVENT_COUNT0 = 12'h040;
  localparam logic [11:0] RELEASE_COUNT0 = 12'h050;
  localparam logic [11:0] CLAMP_COUNT0 = 12'h060;
  localparam logic [11:0] DROP_COUNT0 = 12'h070;

  // One APB transfer. Inputs change 1 ns after a pclk edge, and the outputs
  // are sampled at the edge, as the bus master would.
  // A transfer is abandoned when presetn falls. last_edge is the time of the
  // edge that ended the last completed transfer.
  bit  completed;
  real last_edge;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'd0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn || pready) break;
    end
    read_data = prdata;
    error = pslverr;
    completed = presetn;
    last_edge = $realtime;
    if (presetn) begin
      #1;
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, strobe, unused, error);
    if (error !== expect_error) begin
      $error("write 0x%03h: pslverr %b, expected %b", address, error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_transfer(1'b0, address, 32'd0, 4'd0, data, error);
    if (error !== expect_error) begin
      $error("read 0x%03h: pslverr %b, expected %b", address, error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      $error("read 0x%03h: 0x%08h, expected 0x%08h", address, data, expected);
      errors++;
    end
  endtask

  // resets
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic wait_ready(input logic [3:0] ports = 4'hF);
    int limit;
    limit = cycle + 2000;
    while ((evt_ready & ports) != ports) begin
      @(posedge clk);
      if (cycle > limit) begin
        $error("evt_ready stays 0");
        errors++;
        return;
      end
    end
  endtask

  // table access through the registers
  task automatic table_write_map(input int index, input logic [31:0] word);
    apb_write(TABLE_DATA0, word);
    apb_write(TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b0, 8'(index)});
  endtask

  task automatic table_write_profile(input int index, input logic [127:0] entry);
    for (int word = 0; word < 4; word++) begin
      apb_write(TABLE_DATA0 + 12'(4 * word), entry[32 * word +: 32]);
    end
    apb_write(TABLE_CTRL, {14'd0, 2'd1, 7'd0, 1'b1, 8'(index)});
  endtask

  task automatic finish_bench(input string name);
    if (errors == 0) begin
      $display("%s: 1 passed, 0 failed", name);
      $display("BENCH PASS");
    end else begin
      $display("%s: 0 passed, 1 failed (%0d errors)", name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask
