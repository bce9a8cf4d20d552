// Round-robin issue, profile lookup and the northbound station.
// Each cycle one buffered event is issued: it goes north at once as the event
// message while its map word is read, and the profile table entry named by the
// map byte follows on the bus three cycles later. A table access from the
// registers takes one issue slot, so the map is free at that edge and the
// profile tables two edges later. Everything that drives the macros takes the
// table reset, and only the northbound station takes the core reset.
module cqm_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             table_rst_n,
  input  logic             scan_en,

  input  logic [3:0]       head_valid,
  input  logic [3:0][27:0] head_data,
  input  logic [3:0][3:0]  head_delay,
  output logic [3:0]       issue,
  input  logic             tick,
  input  logic [3:0]       credit,

  input  logic             table_request,
  input  logic             table_profile,
  input  logic             table_write,
  input  logic [7:0]       table_index,
  output logic             table_done,
  output logic             table_capture_map,
  output logic             table_capture_profile,

  output logic             map_enable,
  output logic             map_write,
  output logic [7:0]       map_address,
  input  logic [31:0]      map_read_data,
  output logic             profile_enable,
  output logic             profile_write,
  output logic [7:0]       profile_address,
  input  logic [127:0]     profile_read_data,

  output logic             nb_event_valid,
  output logic [1:0]       nb_event_port,
  output logic [27:0]      nb_event_data,
  output logic [3:0]       nb_event_delay,
  output logic             nb_profile_valid,
  output logic [1:0]       nb_profile_port,
  output logic [127:0]     nb_profile_data,
  output logic             nb_tick,
  output logic [3:0]       nb_credit
);

  // Issue spacing: a port that issues waits three cycles before it may issue
  // again, because each partition takes one event every four cycles.
  logic [3:0][1:0] holdoff;
  logic [3:0]      eligible;
  logic [1:0]      last_port;
  logic [1:0]      grant_port;
  logic            issue_any;
  logic [2:0]      table_step;
  logic            table_slot;

  assign table_slot = table_request & (table_step == 3'd0);

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      eligible[port] = head_valid[port] & (holdoff[port] == 2'd0);
    end
  end

  // rotating priority, starting after the last port issued
  always_comb begin
    logic [1:0] candidate;
    issue_any = 1'b0;
    grant_port = 2'd0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_port + 2'(offset);
      if (!issue_any && eligible[candidate]) begin
        issue_any = 1'b1;
        grant_port = candidate;
      end
    end
    if (table_slot) begin
      issue_any = 1'b0;
    end
  end

  always_comb begin
    issue = 4'd0;
    issue[grant_port] = issue_any;
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      holdoff <= '0;
      last_port <= 2'd3;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (issue[port]) begin
          holdoff[port] <= 2'd3;
        end else if (holdoff[port] != 2'd0) begin
          holdoff[port] <= holdoff[port] - 2'd1;
        end
      end
      if (issue_any) begin
        last_port <= grant_port;
      end
    end
  end

  // Table access steps: 0 map access done, 1 profile access applied, 2
  // profile access done.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_step <= 3'd0;
    end else begin
      table_step <= {table_step[1:0], table_slot};
    end
  end

  assign table_done = table_profile ? table_step[2] : table_step[0];
  assign table_capture_map = table_step[0] & !table_profile & !table_write;
  assign table_capture_profile = table_step[2] & table_profile & !table_write;

  // map read at issue
  logic [27:0] issue_data;

  assign issue_data = head_data[grant_port];
  assign map_enable = issue_any | (table_slot & !table_profile);
  assign map_write = table_slot & !table_profile & table_write;
  assign map_address = table_slot ? table_index : {grant_port, issue_data[7:2]};

  // lookup pipeline
  logic        stage1_valid;
  logic [1:0]  stage1_port;
  logic [1:0]  stage1_select;
  logic        stage2_valid;
  logic [1:0]  stage2_port;
  logic [1:0]  stage2_select;
  logic        stage3_valid;
  logic [1:0]  stage3_port;
  logic [31:0] map_word;
  logic        map_clock;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_any;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_port <= grant_port;
    stage1_select <= issue_data[1:0];
    stage2_port <= stage1_port;
    stage2_select <= stage1_select;
    stage3_port <= stage2_port;
  end

  // The map word loads straight from the macro, so the bank is gated rather
  // than given a hold multiplexer.
  cqm_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (map_clock)
  );

  always_ff @(posedge map_clock) begin
    map_word <= map_read_data;
  end

  // profile read two cycles after issue
  logic [7:0] profile_number;

  assign profile_number = map_word[8 * stage2_select +: 8];
  assign profile_enable = stage2_valid | (table_step[1] & table_profile);
  assign profile_write = table_step[1] & table_profile & table_write;
  assign profile_address = table_step[1] ? table_index : profile_number;

  // northbound station
  logic event_clock;
  logic profile_clock;

  cqm_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  cqm_clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (profile_clock)
  );

  always_ff @(posedge event_clock) begin
    nb_event_port <= grant_port;
    nb_event_data <= issue_data;
    nb_event_delay <= head_delay[grant_port];
  end

  always_ff @(posedge profile_clock) begin
    nb_profile_port <= stage3_port;
    nb_profile_data <= profile_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_event_valid <= 1'b0;
      nb_profile_valid <= 1'b0;
      nb_tick <= 1'b0;
      nb_credit <= 4'd0;
    end else begin
      nb_event_valid <= issue_any;
      nb_profile_valid <= stage3_valid;
      nb_tick <= tick;
      nb_credit <= credit;
    end
  end

endmodule
