// Register map on clk: configuration, status, counters and table access.
// One access arrives per APB transfer and is decoded here. A TABLE_CTRL write
// with a command hands the table access to the lookup, and the access is done
// only when the lookup reports the table access done. The table control and
// data drive the macros, so they take the table reset, which changes only at a
// clk edge.
module cqm_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         table_rst_n,
  input  logic         scan_en,

  input  logic         access,
  input  logic         access_write,
  input  logic [9:0]   access_address,
  input  logic [31:0]  access_write_data,
  input  logic [3:0]   access_strobe,
  output logic [31:0]  access_read_data,
  output logic         access_error,
  output logic         access_done,

  output logic [15:0]  slot_period,
  input  logic [15:0]  slot_time,
  input  logic [3:0]   partition_ready,
  input  logic [3:0]   event_accepted,
  input  logic [3:0]   release_sent,
  input  logic [3:0]   departure_clamped,
  input  logic [3:0]   event_dropped,

  output logic         table_request,
  output logic         table_profile,
  output logic         table_write,
  output logic [7:0]   table_index,
  output logic [127:0] table_write_data,
  input  logic         table_done,
  input  logic         table_capture_map,
  input  logic         table_capture_profile,
  input  logic [31:0]  map_read_data,
  input  logic [127:0] profile_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h43514D01;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_SLOT_PERIOD = 10'd1;
  localparam logic [9:0] WORD_SLOT_TIME = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_TABLE_CTRL = 10'd4;
  localparam logic [9:0] WORD_TABLE_DATA0 = 10'd5;
  localparam logic [9:0] WORD_TABLE_DATA3 = 10'd8;

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;

  logic [31:0] write_mask;
  logic        write_access;

  assign write_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign write_access = access & access_write;

  // decode
  logic        counter_word;
  logic        data_word;
  logic [1:0]  data_index;
  logic [3:0][31:0]  table_data;
  logic [15:0][31:0] counter;

  assign counter_word = access_address[9:4] == 6'd1;
  assign data_word = (access_address >= WORD_TABLE_DATA0) & (access_address <= WORD_TABLE_DATA3);
  assign data_index = 2'(access_address - WORD_TABLE_DATA0);

  always_comb begin
    logic mapped;
    logic writable;
    mapped = 1'b1;
    writable = 1'b0;
    access_read_data = 32'd0;
    if (counter_word) begin
      access_read_data = counter[access_address[3:0]];
    end else if (data_word) begin
      writable = 1'b1;
      access_read_data = table_data[data_index];
    end else begin
      case (access_address)
        WORD_ID: begin
          access_read_data = BLOCK_ID;
        end
        WORD_SLOT_PERIOD: begin
          writable = 1'b1;
          access_read_data = {16'd0, slot_period};
        end
        WORD_SLOT_TIME: begin
          access_read_data = {16'd0, slot_time};
        end
        WORD_STATUS: begin
          access_read_data = {28'd0, partition_ready};
        end
        WORD_TABLE_CTRL: begin
          writable = 1'b1;
          access_read_data = {23'd0, table_profile, table_index};
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
    access_error = !mapped | (access_write & !writable);
  end

  // slot period, never below 8
  logic [15:0] period_written;

  assign period_written = (slot_period & ~write_mask[15:0]) | (access_write_data[15:0] & write_mask[15:0]);

  logic period_clk;

  cqm_clock_gate u_period_gate (
    .clk         (clk),
    .enable      ((write_access & (access_address == WORD_SLOT_PERIOD)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_period <= 16'd64;
    end else begin
      slot_period <= (period_written < 16'd8) ? 16'd8 : period_written;
    end
  end

  // table control
  logic       control_write;
  logic [1:0] command;
  logic       table_start;

  assign control_write = write_access & (access_address == WORD_TABLE_CTRL);
  assign command = access_write_data[17:16];
  assign table_start = control_write & access_strobe[2] & ((command == COMMAND_WRITE) | (command == COMMAND_READ));
  assign access_done = (access & !table_start) | table_done;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_index <= 8'd0;
      table_profile <= 1'b0;
      table_write <= 1'b0;
      table_request <= 1'b0;
    end else begin
      if (control_write & access_strobe[0]) begin
        table_index <= access_write_data[7:0];
      end
      if (control_write & access_strobe[1]) begin
        table_profile <= access_write_data[8];
      end
      if (table_start) begin
        table_write <= command == COMMAND_WRITE;
      end
      if (table_start) begin
        table_request <= 1'b1;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
    end
  end

  // Table data words load rarely, so each word is clock gated. A table read
  // loads them straight from the macros.
  logic [3:0]  data_clock;
  logic [3:0]  data_load;
  logic [31:0] data_next [4];

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      data_load[word] = write_access & data_word & (data_index == 2'(word));
      data_next[word] = (table_data[word] & ~write_mask) | (access_write_data & write_mask);
      if (table_capture_profile) begin
        data_load[word] = 1'b1;
        data_next[word] = profile_read_data[32 * word +: 32];
      end
    end
    if (table_capture_map) begin
      data_load[0] = 1'b1;
      data_next[0] = map_read_data;
    end
  end

  // The gates of the reset banks stay open during reset. A simulation that
  // starts with the reset already low has no reset edge, so these banks must
  // also take their reset on a clock edge.
  for (genvar word = 0; word < 4; word++) begin : g_table_data
    cqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_load[word] | !table_rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clock[word])
    );

    logic [31:0] value;

    always_ff @(posedge data_clock[word] or negedge table_rst_n) begin
      if (!table_rst_n) begin
        value <= 32'd0;
      end else begin
        value <= data_next[word];
      end
    end

    assign table_data[word] = value;
  end

  assign table_write_data = table_data;

  // Counters in register order: events, releases, clamps, drops, each by
  // port. Every counter has its own clock gate and counts on each enabled
  // edge.
  logic [15:0] count_enable;
  logic [15:0] counter_clock;

  assign count_enable = {event_dropped, departure_clamped, release_sent, event_accepted};

  for (genvar index = 0; index < 16; index++) begin : g_counter
    cqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable[index] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock[index])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[index] = value;
  end

endmodule
