// Taps on the northbound bus, feedthroughs and the southbound lane multiplexers
module cqm_port_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   port_id,

  input  logic         nb_in_event_valid,
  input  logic [1:0]   nb_in_event_port,
  input  logic [27:0]  nb_in_event_data,
  input  logic [3:0]   nb_in_event_delay,
  input  logic         nb_in_profile_valid,
  input  logic [1:0]   nb_in_profile_port,
  input  logic [127:0] nb_in_profile_data,
  input  logic         nb_in_tick,
  input  logic [3:0]   nb_in_credit,
  output logic         nb_out_event_valid,
  output logic [1:0]   nb_out_event_port,
  output logic [27:0]  nb_out_event_data,
  output logic [3:0]   nb_out_event_delay,
  output logic         nb_out_profile_valid,
  output logic [1:0]   nb_out_profile_port,
  output logic [127:0] nb_out_profile_data,
  output logic         nb_out_tick,
  output logic [3:0]   nb_out_credit,

  input  logic [3:0]   sb_in_release_valid,
  input  logic [39:0]  sb_in_release_data,
  input  logic [3:0]   sb_in_ready,
  input  logic [3:0]   sb_in_clamp,
  input  logic [3:0]   sb_in_drop,
  output logic [3:0]   sb_out_release_valid,
  output logic [39:0]  sb_out_release_data,
  output logic [3:0]   sb_out_ready,
  output logic [3:0]   sb_out_clamp,
  output logic [3:0]   sb_out_drop,

  output logic         event_valid,
  output logic [27:0]  event_data,
  output logic [3:0]   event_delay,
  output logic [127:0] profile_data,
  output logic         tick,
  output logic         credit_pulse,
  input  logic         lane_valid,
  input  logic [9:0]   lane_data,
  input  logic         lane_ready,
  input  logic         lane_clamp,
  input  logic         lane_drop
);

  // Feedthroughs
  assign nb_out_event_valid = nb_in_event_valid;
  assign nb_out_event_port = nb_in_event_port;
  assign nb_out_event_data = nb_in_event_data;
  assign nb_out_event_delay = nb_in_event_delay;
  assign nb_out_profile_valid = nb_in_profile_valid;
  assign nb_out_profile_port = nb_in_profile_port;
  assign nb_out_profile_data = nb_in_profile_data;
  assign nb_out_tick = nb_in_tick;
  assign nb_out_credit = nb_in_credit;

  // Taps
  logic event_match;
  logic profile_match;

  assign event_match = nb_in_event_valid && nb_in_event_port == port_id;
  assign profile_match = nb_in_profile_valid && nb_in_profile_port == port_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      tick <= 1'b0;
      credit_pulse <= 1'b0;
    end else begin
      event_valid <= event_match;
      tick <= nb_in_tick;
      credit_pulse <= nb_in_credit[port_id];
    end
  end

  logic event_clk;
  logic profile_clk;

  cqm_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_match),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  cqm_clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (profile_match),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data <= nb_in_event_data;
    event_delay <= nb_in_event_delay;
  end

  always_ff @(posedge profile_clk) begin
    profile_data <= nb_in_profile_data;
  end

  // Lanes: our own lane from our registers, the others passed on
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic own;

    assign own = port_id == 2'(lane);
    assign sb_out_release_valid[lane] = own ? lane_valid : sb_in_release_valid[lane];
    assign sb_out_release_data[10*lane +: 10] = own ? lane_data : sb_in_release_data[10*lane +: 10];
    assign sb_out_ready[lane] = own ? lane_ready : sb_in_ready[lane];
    assign sb_out_clamp[lane] = own ? lane_clamp : sb_in_clamp[lane];
    assign sb_out_drop[lane] = own ? lane_drop : sb_in_drop[lane];
  end

endmodule
